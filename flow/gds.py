import argparse
import os
import re
import sys

import klayout.db as kdb

TOP = "abf"
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]
# The SRAM layouts hold empty placeholder cells of the bit-cell kit.
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")


def main():
    parser = argparse.ArgumentParser(description="Streams the routed abf DEF with the kit's cell and SRAM layouts.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(platform, "lef", name) for name in ["sg13g2_tech.lef", "sg13g2_stdcell.lef"] + [f"{sram}.lef" for sram in SRAMS]]
    layouts = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    layouts += [os.path.join(kit, "sg13g2_sram", "gds", f"{sram}.gds") for sram in SRAMS]
    for path in lefs + layouts + [arguments.def_file]:
        if not os.path.isfile(path):
            sys.exit(f"gds: {path} is missing")

    # DEF
    # LEF paths are given whole, because KLayout takes relative ones from the DEF's folder
    # and then loses the vias with a warning only.
    technology = kdb.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = kdb.Layout()
    layout.read(arguments.def_file, options)
    if layout.cell(TOP) is None:
        sys.exit(f"gds: {arguments.def_file} has no cell {TOP}")

    # CELL LAYOUTS
    # Every cell but the top and the vias is emptied and then filled from the kit's GDS.
    top_index = layout.cell(TOP).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in layouts:
        layout.read(path)

    merged = kdb.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(TOP)
    top.copy_tree(layout.cell(TOP))

    # CHECKS
    errors = []
    for cell in merged.each_cell():
        if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
            errors.append(f"cell {cell.name} has no layout")
        if cell.name != TOP and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is not placed")
    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
    if not vias:
        errors.append("the layout has no vias")
    for sram in SRAMS:
        if merged.cell(sram) is None or merged.cell(sram).is_empty():
            errors.append(f"{sram} has no layout")
    if errors:
        for error in errors:
            print(f"gds: {error}", file=sys.stderr)
        sys.exit(1)

    merged.write(arguments.gds_file)
    print(f"gds: wrote {arguments.gds_file}, {sum(1 for _ in merged.each_cell())} cells, {vias} via cells")


if __name__ == "__main__":
    main()
