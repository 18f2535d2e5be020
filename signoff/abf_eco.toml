include = ["signoff/abf.limits.toml", "signoff/coverage.toml"]
design = "$eco/design.json"

# The late change's function side is a patched copy of the tree, and its design file names
# that copy's RTL, bench and cases (make eco-signoff-function writes it first). The layout
# entries of signoff/abf.toml stay out until the late change has a routed database.
[vars]
revision = "eco"
eco = "build/eco/signoff"

[[mode]]
name = "func"
sdc = ["constraints/abf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abf_shift.sdc"]

# The kit's SRAM Liberty in place of the flow platform's copy, which limits the outputs to 6.4e-14 pF.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL only declares the scan ports and ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through abf_reset_sync; the ring reset also reaches clk through abf_sync as a level"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both resets during shift"

[[crossing]]
scheme = "synchroniser"
from = ["config_sync.config_request", "config_sync.config_ack", "config_sync.capture_request", "config_sync.status_request", "config_sync.status_ack"]
reason = "request and acknowledge levels of the four-phase handshakes, each through abf_sync"

[[crossing]]
scheme = "qualified"
from = ["ring.shadow", "config_sync.status_hold"]
reason = "held configuration and status words, captured only on a synchronized request"

[[crossing]]
scheme = "other"
from = ["config_sync.shadow_clear"]
reason = "the clk-side clear of the shadow and the request asserts while captures are blocked, and releases while the ring side is still in reset and holds its reset values"
