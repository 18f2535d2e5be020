abf floorplan and clocking plan
===============================

``abf`` is one flat hardened level on an L-shaped outline. The channelizer, which is not ours, takes the south-west corner, so our die is the L around it. The snapshot bus enters on the notch's east side, turns the inner corner once and feeds the rotation array, which sits just north of the corner between the read channels of the two snapshot halves and under the factor store. The combiner and the tracker sit east of the array, by the output pins. Nine kit SRAMs line the outline edges in strips, each with its pin edge facing a channel.

All sizes are in um on the die's coordinates, with the origin at the notch's south-west corner, which is the bounding box's corner. The numbers below are the settings of the flow (``flow/settings.tcl``), and the floorplan check (``scripts/check_floorplan.py``) holds every placed database to them.

Outline
-------

The outline is sized from the frozen netlist at two targets of the specification: the channelizer's notch takes a quarter of the bounding box, and the netlist fills 52% of the L core at the floorplan. We put the notch at half the box in each direction, so the box is about square and the clock pin, at the inner corner, sits at its centre. The three far corners of the L are then the same distance from the clock pin (about 2,360 um along the routes), where the earlier outline, with its notch held at 1,050.24 x 831.60 um, had the north-west corner 2,718 um away. The east arm comes out 180 um wider than its floor, and that width goes to the bus lane at the inner corner, where the snapshot bus turns.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - rule
   * - notch (channelizer)
     - 1,179.84 x 1,179.36
     - from the synthesized area, on the site and row grid
   * - east arm width
     - 1,179.84
     - equal to the notch width, over its floor of 1,000.32
   * - north arm height
     - 1,179.36
     - equal to the notch height
   * - die
     - 2,359.68 x 2,358.72 (5,565,824 um2)
     - notch plus arms, under the specification's 5,600,000 um2
   * - notch share
     - 25.0% of the box
     - 25 +/- 1%
   * - core margin
     - 7.68 in x, 7.56 in y
     - 16 sites and 2 rows, on every edge of the L
   * - site, row
     - 0.48 x 3.78
     - ``CoreSite``

With ``A`` the standard-cell area after scan replacement, ``M`` the macro area and the notch ``s`` by ``s``, the L core is the box less the margins and less the notch:

    (2s - 2 x 7.68) x (2s - 2 x 7.56) - s^2 = (A + M) / 0.52

The frozen netlist gives ``A`` = 1,363,055 um2 and ``M`` = 771,633 um2, so the L core must be 4,105,169 um2 and ``s`` = 1,179.95 um. Rounded to 2,458 sites and 312 rows, the notch is 1,179.84 x 1,179.36 um, the box 2,359.68 x 2,358.72 um, and the netlist fills 52.03% of the L core by this estimate. ``scripts/synth_report.py`` prints ``s`` after every synthesis.

The east arm's width has a floor. It must hold the bus lane of 200.16 um beside the notch edge, half A's 784.48 um macros flush with the east edge, and a core margin at each side:

    7.68 + 200.16 + 784.48 + 7.68 = 1000.00, which rounds up to 1000.32 on the 0.48 um site grid.

At 1,179.84 um the lane between the notch edge and half A is 379.84 um wide. The north arm must hold half B's stack (three macros and a 140 um channel, 496.34 um) and the factor store (118.78 um) with at least 120 um of logic between them, 735.12 um in all, and has 1,179.36 um. The remaining 549.12 um between B0 and F0 is logic.

.. list-table::
   :header-rows: 1

   * - frozen netlist
     - value
   * - cells, buffers aside
     - 64,497
   * - flops
     - 11,942
   * - standard-cell area after scan replacement (``A``)
     - 1,363,055 um2
   * - macro area (``M``)
     - 771,633 um2
   * - L core at 52%
     - 4,105,169 um2

Utilization is always taken on the L core with the notch excluded. Tie cells are split after placement, one per tied pin, and repair buffers come on top, so the placed figure lies a point or two above the synthesized one. Most ties hold the reset pins of flops that have no reset, and the rest the SRAMs' test and mask inputs.

Macros
------

Instances are found by master (``RM_IHPSG13_1P_256x64_c2_bm_bist`` and ``RM_IHPSG13_1P_256x48_c2_bm_bist``) and sorted by name, so the instances whose names contain ``half_a``, ``half_b`` and ``factor`` come in index order. All signal pins of both macros lie on one long edge, the bottom edge in R0, so R0 faces the pins south and MX faces them north. No other orientation is allowed.

.. list-table::
   :header-rows: 1

   * - macro
     - lower-left corner
     - orientation
     - pins face
   * - A0
     - (core right - 784.48, 7.56)
     - MX
     - north, into the A channel
   * - A1
     - (core right - 784.48, A0 top + 140)
     - R0
     - south, into the A channel
   * - A2
     - (core right - 784.48, A1 top)
     - MX
     - north, into the logic above
   * - B2
     - (7.68, 1186.92)
     - MX
     - north, into the B channel
   * - B1
     - (7.68, B2 top + 140)
     - R0
     - south, into the B channel
   * - B0
     - (7.68, B1 top)
     - MX
     - north, into the logic below F0
   * - F0
     - (7.68, core top - 118.78)
     - R0
     - south, into the logic above B0
   * - F1
     - (F2 left - 596.48, core top - 118.78)
     - R0
     - south, onto the array
   * - F2
     - (core right - 596.48, core top - 118.78)
     - R0
     - south, onto the array

Every macro is flush with a core edge or back to back with another one, so no sliver of rows is left beside a macro. The rules for the space in front of a pin edge are:

- A pin edge faces a channel at least 80 um deep.
- Where two pin edges face each other the channel is at least 120 um, which is A0 to A1 and B2 to B1. Both are 140 um, since at 120 um the routes out of the B channel overflowed global routing at its mouth in run full-1.
- The north arm's height above B0 is logic, at least 120 um deep, with B0's and F0's pins facing it from either side.
- Half A leaves the bus lane free of macros between the notch edge and its west side, and at least 80 um of logic above A2.

Rows are cut 2 um around every macro. A row whose n-well side faces a macro edge closer than 2.5 um also gives up its sites along that macro, because the kit's NW.b1 rule (1.8 um of p-well between wells of different nets) fails against the SRAM's own well otherwise. On this outline the first row under the factor store faces the macros with its p-well, so no row gives up sites.

The channels carry the macros' pin buffers, tie cells and later hold cells. A soft blockage covers each closed channel over its whole length (the A channel and the B channel), so that global placement puts no logic there and leaves the channel and its open end to the routes into it. With a blockage 100 um deep at the mouth alone, the first pass on the quarter-notch outline (run full-11) placed the boundary unit's row-file registers inside the B channel (338 flops, 37% of its area) and global routing overflowed by 2,290 over and around half B, where the snapshot write bus enters that channel (design review S27). Run full-12 blocks the whole channel: 15 flops stay there, the capture registers sit just outside the mouths, and global routing has no overflow. With 30 um the placer had filled the B channel's mouth on the earlier outline as well (record "Placement timing after the first placements", Mapping). A third soft blockage, 60 um deep, covers the corner where the bus lane meets A2's pin edge, from the notch edge to 100 um past A2's west end. Every route between the A channel and the array turns there, and in run full-1 most of the global routing overflow sat in that corner. A gap under 280 um (twice the pin channel) between B0 and F0 would count as a channel and get a blockage too.

Every SRAM signal pin that is not tied gets a buffer (``sg13g2_buf_4``) 4 um in front of it before design repair, 1,155 in all. The placement estimate draws each net straight through the macros, but a net that reaches a pin edge facing away from its driver must go round the whole stack, and in run full-1 such detours gave 1.8 ns of slew on SRAM inputs and 312 fF on SRAM outputs, none of which showed before routing. With the buffer in front of the pin, the detour always ends at a standard cell, whose limits are four times wider, and design repair on the global routes takes care of its length.

The late change adds its gates beside the term adders of the internal and boundary units (specification, section "Late change"), so those adders need free sites around them in the routed database. ``scripts/free_sites.py`` finds each unit's adder by walking three levels back from the data pins of its term registers, and counts the sites within 50 um of the adder's centre that no cell other than fill covers. The late change needs about 8 cells in the internal unit and up to about 110 in the boundary unit, mostly away from the loop; the script asks for at least 100 sites around each adder and fails on a database whose adders are not placed. Run full-12 gives:

.. list-table::
   :header-rows: 1

   * - unit
     - adder centre (um)
     - free sites within 50 um, placed
     - free sites within 50 um, final
   * - internal unit
     - 1,448.4, 2,013.6
     - 1,269
     - 410
   * - boundary unit
     - 906.0, 2,237.0
     - 1,865
     - 1,700

The notch has no rows, since it lies outside the die polygon. A hard placement blockage and a routing obstruction on every routing layer cover it as well, so no tool puts anything there.

Pins
----

Pins are placed by script, spread evenly along a stretch of their edge and centred on a routing track. Vertical edges take Metal3 pins, the north edge Metal2 pins, all 1 um deep.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - stretch
   * - clock and reset
     - ``clk``, ``rst_n``
     - notch edge (x = 1179.84, facing west)
     - the 40 um next to the inner corner
   * - snapshot
     - ``snap_*`` (199)
     - notch edge
     - y from 20 to 1119.36
   * - beam and phase
     - ``beam_*``, ``phase_*`` (76)
     - east edge
     - y from 583.90 (80 um above A2) to 1,774.82, centred on the notch's top
   * - ring and test
     - ``ring_*``, ``scan_*`` (26)
     - north edge
     - between F0 and F1, 20 um clear of each

Power grid
----------

The block's supply pins are its TopMetal1 straps. TopMetal2 belongs to the chip and no signal runs above Metal5.

- Metal1 rails, 0.44 um wide, follow every row and join the TopMetal1 straps through stacked vias.
- TopMetal1 straps, 3.2 um wide, run north to south over the whole L at a pitch of 75.6 um (one VDD and one VSS in each pitch), offset 13.6 um. They are the VDD and VSS pins of the block.
- Each SRAM has its supplies on upright Metal4 pins: ``VDD!`` below the array (y 0 to 38.8 in R0), ``VDDARRAY!`` over it (y 45.5 to 118.8) and ``VSS!`` full height. Metal5 straps 2 um wide at a 20 um pitch run east to west over every macro, so that each of the three pins is crossed several times, and join the TopMetal1 straps above. ``VDD!`` and ``VDDARRAY!`` are both on VDD.

The chip's TopMetal2 straps are expected at a 75.6 um pitch, the same as ours, so the static IR analysis feeds our grid where a TopMetal2 strap of the same net would cross a TopMetal1 strap. The specification's limit is 3% of the supply on each rail.

Clock plan
----------

The SRAMs' Liberty binds the clock plan. At the slow corner (``slow_1p08V_125C``):

.. list-table::
   :header-rows: 1

   * - figure
     - 256x64
     - 256x48
   * - clock to ``A_DOUT``
     - 5.04 to 5.46 ns
     - 5.15 to 5.57 ns
   * - ``A_DIN`` and ``A_BM`` hold
     - 1.05 ns (0.41 to 1.22)
     - 1.08 ns (0.50 to 1.25)
   * - ``A_ADDR`` hold
     - 0.85 ns
     - 0.85 ns
   * - ``A_DIN`` setup
     - -0.94 to -0.31 ns
     - -0.96 to -0.39 ns
   * - ``A_MEN``, ``A_WEN`` setup
     - 0.31 to 0.97 ns
     - 0.31 to 0.97 ns

The first figure of each hold is at sharp edges, the range covers the Liberty's slews. At the fast corner (``fast_1p32V_m55C``) the read takes 1.85 to 2.05 ns and the data hold is 0.41 ns.

If the macro clock pins arrive with the register tree, the read path and the data hold both fail or nearly fail. We derive the offset ``d`` by which the macro pins lead the register tree's mean arrival, with 0.22 ns setup and 0.05 ns hold uncertainty and the 5% derates:

- Read: the 48-bit read is 5.57 x 1.05 = 5.85 ns late. With 0.15 ns of setup at the capture flop the slack is 7.272 - 0.22 - 0.15 - 5.85 - wire + ``d`` = 1.05 - wire + ``d``. A capture register in the channel has under 0.3 ns of wire, so the read closes at ``d`` = 0 but with little left for the late change.
- Data hold: a launch flop's clock to output is about 0.34 ns, or 0.32 ns early-derated. The slack is 0.32 + wire - 1.05 - 0.05 + ``d`` = ``d`` - 0.78 + wire, so without an offset every data and mask input (528 of them) needs about 0.8 ns of delay cells.
- Write setup: ``A_MEN`` and ``A_WEN`` need up to 0.97 ns, so the slack is 7.272 - 0.22 - 0.97 - 0.34 - logic - ``d`` = 5.74 - logic - ``d``. The address and enables come straight from registers, so this leaves several ns at any offset we consider.

We take ``d`` = 0.9 ns. Data hold then keeps about 0.1 ns at the slow corner without delay cells. The read gains 0.9 ns, and the write paths keep over 4 ns. At the fast corner the offset shrinks with the buffer delays to about 0.45 ns, against 0.41 ns of hold and about 0.15 ns of clock to output, so hold keeps about 0.15 ns there too.

The offset is built after clock tree synthesis by taking the macro clock pins off the register tree and driving them from a branch tapped 0.9 ns before the leaves, then checked at both corners. Each round of the taps reads the mean from a fresh placement estimate, since a mean read on stale parasitics after legalization came out 0.24 ns early and left the snapshot SRAMs 1.3 ns ahead in run full-7 (design review S20). A tap once tried is judged by the arrival measured on it, the last round keeps each SRAM's best, and the taps are settled a second time once the term and port rounds have moved the mean, since the term capture gates raised it by about 0.09 ns after the first settling and left half B up to 1.09 ns ahead in run full-8 (design review S23). The SRAMs' own clock wires are never taps for other buffers. Until then the flow times the macros with ideal clocks like the registers.

Insertion delay. The tree builder balances every register of a clock net to its farthest, and most registers sit behind two clock gates in series: the core gate, which clocks the whole rotation array and factor store, and a storage or unit gate below it. Each gated clock net gets a tree of its own. From the clock pin, at the inner corner and so at the centre of the box, the farthest sinks lie in the three far corners of the L, about 2,380 um away along the routes (2,713 um on the earlier outline). At the slow corner we expect:

.. list-table::
   :header-rows: 1

   * - stage
     - derivation
     - ns
   * - root and trunk to the core gate
     - ``sg13g2_buf_16`` at the pin and one or two more, the core gate lying within 500 um of the pin
     - 0.30
   * - core gate
     - ``sg13g2_slgcp_1`` driving the root of a tree of 3,623 registers and 129 gates
     - 0.39
   * - the core gate's tree
     - about 3,750 sinks in clusters of 8 over the north arm, four levels of ``sg13g2_buf_16`` at 0.10 ns, and up to two more that balance it
     - 0.60
   * - storage gate and its tree
     - ``sg13g2_slgcp_1`` (0.19 ns) and three levels of ``sg13g2_buf_16`` for its 48 registers
     - 0.53
   * - a register behind both gates
     -
     - 1.82

For the registers of ungated nets the trunk replaces the gates: 2,380 um in 250 um steps, 9.5 ``sg13g2_buf_16`` at 0.145 ns each (41.6 fF of Metal4 and the next input of 15.9 fF), 1.38 ns, with three levels of branches (0.5 ns) and a leaf (0.2 ns) after it, about 2.1 ns. The tree builder then balances both kinds to the latest, and the term loop's capture gates hang 0.25 ns later still, so we expect a register mean of about 2.3 to 2.5 ns.

Run full-12's tree came out at 2.834 ns (full-10: 2.793 ns on the earlier outline). Read on one term register (``core.internal_0.storage[10].term_real[5]``, placement estimate), the path is: pin 0.04, root and one trunk buffer 0.22, a leaf repeater 0.09, core gate 0.39, six buffers of the core gate's tree 0.73 (two of them balancing buffers, ``delaybuf_12_clk`` and ``delaybuf_13_clk``), the storage gate 0.19 and three buffers 0.35 ns, 2.10 ns in all. The difference from the sum above lies in the balancing buffers, which the tree builder adds to every branch that would arrive before the slowest, and in the slowest branches themselves, which run to the snapshot capture registers at the far end of the north arm (3.41 ns, ``snapshot_buffer.capture_b[135]``). A shorter trunk therefore did not lower the mean: the nested gates set it, and the balancing carries it to every register. The SRAM taps stay 0.9 ns ahead of whatever mean the tree gives, so the read and hold budgets above do not depend on it. What a lower mean would gain is on the derates, which take 5% of the clock paths that part before the common point.

Term loop clocking. The internal unit's one-cycle term loop launches from the operand-control copies and the held values and ends on the gated term flops, and the tree joins the two sides only at the core gate. The tree stage hangs each control copy and each group of eight held values on a buffer of its own, moved to the tap where its flops arrive ``term_launch_lead`` (0.6 ns) before the register mean, and moves each of the unit's 36 term clock gates to the tap where its earliest flop arrives ``term_capture_lag`` (0.25 ns) after it. Both sides' other paths have slack to spare: 2.72 ns into the copies, 3.27 ns into the held values and 3.52 ns out of the term flops in run full-5's sign-off. The cost is hold on the loop's short paths: in run full-6 the tree reached leads of 0.47 to 0.68 ns and lags of 0.14 to 0.39 ns, and its hold repair put 632 buffers on the term flops' inputs (56 in full-5). The tree stage also gives every register or gate clock pin more than 300 um of routed length from its clock driver a repeater of its own at the pins' centre (27 in full-6), since a 520 um leaf broke the clock-pin slew limit in full-5. No clock net drives more than 8 loads, the kit's fanout limit: the tree builder, with a buffer every 250 um of trunk, hung 16 or 32 cluster buffers on the root buffers of four small domains in run full-7 (design review S21), so the tree stage splits every clock net over 8 into parts of at most 8 under a buffer each, and stops on any left over.

``ring_clk`` is asynchronous to ``clk`` at 40 ns in both modes. Its tree is small (the ring, the shadow and the handshake flops) and needs no offset. In shift mode both clocks run at 40 ns and every clock gate is open.

Flow
----

Each stage is one script under ``flow/``, reads the database of the stage before it and writes its own into ``build/flow/`` (``FLOW_DIR``). The settings, by stage, are in ``flow/settings.tcl``.

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - writes
     - work
   * - ``synth``
     - ``flow/synth.tcl`` (Yosys)
     - ``synth.v``
     - RTL from ``design.json``, units and kit-cell wrappers kept apart until mapping, mapping at the slow corner with Yosys's own ABC script, flops named after their registers, counts by unit before flattening
   * - ``floorplan``
     - ``flow/floorplan.tcl``, ``flow/pdn.tcl``
     - ``floorplan.odb``, ``pdn.odb``
     - synthesis buffers removed, L outline and rows, notch blockages, macros, channel mouths, pins, scan replacement, power grid
   * - ``place``
     - ``flow/global_place.tcl``, ``flow/place.tcl``
     - ``global_place.odb``, ``place.odb``
     - checks, global placement, tie split, scan stitching, then in a new session design repair, legalization and reports

Scan chains are stitched by placement after global placement. The clk flops are cut into 8 chains of equal length, which leaves the ring_clk flops a chain of their own, and that chain is moved to ``scan_in[8]`` and ``scan_out[8]``. The stitcher knows nothing of synchronizers, so each second stage is then moved right behind its first stage (``*.meta``), and no first stage feeds anything but its second stage.

A stage reruns only when the hash of its inputs changes (``*.stamp`` files). Global placement stops before it places anything on a supply pin that is not connected, a macro that is not fixed, not R0 or MX, off the grid, outside the core, in the notch or overlapping another, and on any unconstrained or unclocked endpoint. It stops again after scan stitching if any endpoint is left unconstrained. Every stage that reads the SDC stops on any warning while reading it, such as a name that matches nothing.

The floorplan check is run on the placed database::

    python3 scripts/check_floorplan.py build/flow/place.odb

It checks the L outline, the utilization on the L core (52 +/- 4% on the floorplanned database, at most 65% once placed, since placement, the trees and repair add buffers), that the notch has no cell, row or pin and carries the hard blockages, the channel in front of every pin edge, a soft blockage at every channel mouth, the bus lane, the edge of every port by interface with the clock pins near the inner corner, and the signal layers Metal1 to Metal5. ``tests/check_floorplan_bad_input.sh`` moves ``beam_valid`` to the north edge of a copy of the database and expects the check to fail.
