Eleventh and twelfth full passes, on the quarter-notch outline
==============================================================

Both runs took the frozen RTL from an empty build folder through ``make signoff`` (``SIGNOFF_FLAGS=--record``, 8 sign-off jobs), every stage rebuilt from committed files and none copied by its stamp, on the outline whose notch takes a quarter of the box (1,179.84 x 1,179.36 um notch, 2,359.68 x 2,358.72 um box, specification section "RTL freeze"). Placement, tree, routing and ECO ran on 8 threads, global routing on 6. Timing figures are at the slow corner unless named otherwise.

Before the first run, the new floorplan was read against the requirements and the specification by a reviewer who had no part in it (design review S24 to S26). The one serious finding was that the outputs, kept on the north arm's stretch of the east edge, left the east arm a quarter full and the north arm over the placed ceiling; the outputs now straddle the notch's top, and the floorplan check holds each arm to the ceiling.

Run full-11 (commit ``1946775``): the first pass on the quarter-notch outline
-----------------------------------------------------------------------------

``make signoff`` from an empty build folder. Synthesis gave 64,497 cells without buffers and 11,942 flops, the floorplan check read 51.97% of the L core and a notch of 25.00% of the box, and placement ended at WNS +0.115 ns with ideal clocks, 76,285 cells and 1,556,058 um2 of cell area. The arms came out at 52.9% (east) and 58.6% (north), with the outputs centred on the notch's top (design review S24). The units' registers settled where the floorplan means them to be:

.. list-table::
   :header-rows: 1

   * - unit
     - centre of its named cells (um)
     - in the east arm
   * - internal unit
     - 1,515.7, 1,866.0
     - 0.2%
   * - boundary unit
     - 990.5, 1,600.8
     - 4.6%
   * - combiner
     - 1,982.4, 1,249.0
     - 40.3%
   * - tracker
     - 2,139.4, 942.9
     - 75.4%
   * - input stage
     - 1,207.1, 592.2
     - 100%
   * - factor store
     - 1,475.6, 2,185.6
     - 0%

The tree took 16 minutes: register mean 2.923 ns, SRAM leads 0.83 to 1.03 ns, WNS -0.096 ns, hold +0.098 ns at the fast corner. Global routing then stopped on 2,290 overflow after its 30 extra iterations::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Every overflowed edge but two lay over and around half B (runs/congestion_full11.png), 1,515 of them vertical and 2,063 on edges of no capacity, over the macros. The nets with the most overflowed edges were the snapshot write bus from the input stage in the east arm (``in_data[160]``, ``in_data[166]``, ``in_data[169]`` and the buffers after them, about 1,000 um west and 400 um north to half B's pin buffers in the B channel) and the boundary unit's row-file enables, whose gated registers global placement had put inside the B channel (``core.boundary.recursion.row_file[5].reciprocal_entry``, flops at x 498 to 524 um, y 1,383 to 1,414 um). The channel then carried the boundary unit's own wiring on top of its two macros' pins, and the write bus, entering at the mouth, found the mouth's neighbourhood filled by the boundary unit. The router took the rest over the macros and along the 7.56 um margin between B2 and the notch.

Trial mouth-1 and run full-12 (commit ``db0fb24``)
--------------------------------------------------

Two fixes went side by side, each as a full run from an empty build folder on its own branch of the same parent. Trial mouth-1 made the mouth blockages 200 um deep and global placement routability-driven. Run full-12 soft-blocks each closed channel over its whole length (design review S27). Both routed globally with no overflow after the first route and every repair. Full-12 ended global routing better on every figure, so mouth-1's detailed routing was stopped after four minutes to free its cores.

.. list-table::
   :header-rows: 1

   * - figure
     - full-11
     - mouth-1
     - full-12
   * - flops in the B channel after placement
     - 338 (37% of its area)
     - 127 (19%)
     - 15 (8%)
   * - placement WNS (ideal clocks)
     - +0.115 ns
     - +0.011 ns
     - -0.350 ns
   * - tree: register mean, WNS
     - 2.923 ns, -0.096 ns
     - 2.843 ns, -0.110 ns
     - 2.834 ns, -0.444 ns
   * - global route overflow
     - 2,290 (stopped)
     - 0
     - 0
   * - global route WNS, TNS
     -
     - -0.180 ns, -2.135 ns
     - -0.126 ns, -0.298 ns
   * - term loop at global route
     -
     - -0.122 ns
     - +0.108 ns
   * - hold at global route (fast)
     -
     - +0.050 ns
     - +0.050 ns

Full-12's placement reads worse with ideal clocks, since the capture registers of both halves now sit outside their channels, just beyond the mouths; the tree's SRAM taps and the repairs take that back, and the run passed global routing at -0.126 ns against full-10's -0.351 ns. The tree took 17 minutes (12 split buffers, 11 repeaters through channel mouths, 23 on long leaves, 660 hold buffers), with SRAM leads of 0.85 to 1.02 ns and the term launch buffers 0.64 to 0.70 ns ahead. Global routing took 5 minutes (151 setup buffers, 124 resizes, 33 hold buffers).

Detailed routing went from 26,636 violations after the first pass to none in 24.7 minutes (full-10: 50 minutes), and two antenna rounds (25 nets, then 1) left none, 43 minutes in all (full-10: 66). The channels that carry no logic leave the router fewer crossings to mend.

Extracted as sign-off extracts, the routed database read -0.094 ns at ``snapshot_buffer.dup_event``, 71 endpoints (full-10: -0.415 ns). ECO round 1 buffered 8 nets, resized 6 cells and swapped 6 pins, to +0.156 ns by its estimate: 20 cells and 49 nets to route again.
Once routed, with one antenna round (no net left), round 1 read +0.156 ns and hold +0.051 ns at the fast corner, with no capacitance, routing or antenna miss, so the stage stopped after one round (24 minutes). Fill, GDS and the checks followed. The floorplan check passed 9 of 9 on the final database (60.85% of the L core, east arm 54.3%, north arm 64.1%), and the scan shift simulation of the final netlist passed on all 9 chains (1,465 to 1,469 flops on ``clk``, 158 on ``ring_clk``, 1,725 shifts at 40 ns). ``signoff run --record`` on 8 jobs took 18 minutes::

    SIGNOFF PASS abf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The whole ``make signoff`` took 2 hours (03:56 to 05:56 on this machine's clock).

Violations by class
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - class
     - tree
     - global route
     - routed, extracted
     - sign-off
     - cause and fix
   * - setup (slow)
     - -0.444 ns
     - -0.126 ns
     - -0.094 ns, 71 endpoints
     - +0.156 ns
     - The capture registers now sit beyond the channel mouths, so the SRAM reads and writes carry longer wires; the tree's SRAM taps and the repairs at the tree and at global routing took most of it back, and ECO round 1 the rest (8 buffers, 6 resizes, 6 pin swaps).
   * - hold (fast)
     - +0.099 ns
     - +0.050 ns
     - +0.037 ns
     - +0.051 ns
     - 660 hold buffers at the tree, 33 at global routing, and the ECO's hold pass after routing.
   * - slew, capacitance, fanout
     -
     - repaired on global routes
     - none over
     - none over; 288.2 fF worst against 300 fF (``snapshot_buffer.capture_b[68]/Q``), fanout 8 at most
     - Design repair on the global routes with 25% capacitance margin.
   * - clock-pin slew, port skew
     -
     -
     -
     - 86.0 ps worst against 150 ps (typical); port skew 0.358 ns against 0.5 ns (slow)
     - None needed.
   * - routing, antennas
     -
     - overflow 0
     - 26,636 after the first pass, 0 after 24.7 minutes; antennas 25, 1, 0
     - 0 and 0
     - Two antenna rounds in the routing stage, one in the ECO; the gate-diode step was not needed.
   * - DRC, LVS
     -
     -
     -
     - clean (590 rules; the kit's extra rules and density not run, as sign-off notes)
     - None needed.
   * - static IR drop
     -
     -
     -
     - 0.099% VDD, 0.086% VSS against 3%
     - None needed.

Against run full-10
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - figure
     - full-10 (earlier outline)
     - full-12 (quarter-notch outline)
   * - box, notch, notch share
     - 2,050.56 x 2,468.34 um, 1,050.24 x 831.60 um, 17.3%
     - 2,359.68 x 2,358.72 um, 1,179.84 x 1,179.36 um, 25.0%
   * - starting and final utilization
     - 51.7% (full-5), 60.7%
     - 51.97%, 60.85%
   * - build
     - synthesis and placement copied from full-8
     - every stage from an empty build folder
   * - tree time, register mean
     - 47 min, 2.793 ns
     - 17 min, 2.834 ns
   * - global route WNS, TNS
     - -0.351 ns, -3.907 ns
     - -0.126 ns, -0.298 ns
   * - detailed route
     - 66 min, 27,251 after the first pass
     - 43 min, 26,636 after the first pass
   * - extracted before the ECO
     - -0.415 ns
     - -0.094 ns
   * - ECO rounds
     - two, 73 min
     - one, 24 min
   * - setup at sign-off (slow)
     - +0.028 ns
     - +0.156 ns
   * - hold at sign-off (fast)
     - +0.053 ns
     - +0.051 ns
   * - term loop at sign-off
     - +0.453 ns
     - +0.170 ns
   * - clock-pin slew, port skew
     - 79.7 ps, 0.449 ns
     - 86.0 ps, 0.358 ns
   * - worst capacitance
     - 294.9 fF
     - 288.2 fF
   * - IR drop VDD
     - 0.258%
     - 0.099%
   * - power
     - 114.9 mW
     - 114.7 mW

The term loop keeps +0.170 ns in sign-off, from ``core.internal_0.last_imag[15]`` to ``storage[25].term_imag[22]`` (func, slow, extracted, from sign-off's timing table), above the 0.15 ns kept for the late change but 0.28 ns less than full-10's. Its worst paths start at the last written value (``last_imag``, ``last_real``), which launches at the register mean, where full-10's started at the held values, which launch 0.6 ns early. We have not yet traced why the last-value paths lost the margin on this placement; the late change's carry paths join the same adders, so the ECO revision's stage must be judged against this +0.170 ns.

Trial tracks-1 (design review S25)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The floorplan had made the platform's track pattern and then ours on each of Metal1 to Metal5. Trial tracks-1 ran full-12's commit with one pattern per layer from an empty build folder. Global routing ended on full-12's figures, and detailed routing met full-12's violation count at every iteration (26,636, 6,687, 5,699, 133, 2, 2, 0 in the first passes, then 316, 21, 7, 0 in the first antenna round), so the second pattern never reached the router. The trial was stopped there, and the floorplan keeps the single pattern.

Run full-13 (commit ``15aa2f4``): the trimmed RTL, stopped in the ECO stage
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make signoff`` from an empty build folder on the RTL without the 101 cells of no function. The floorplan check read 51.93% of the L core, placement -0.180 ns with ideal clocks (arms 50.9% and 59.5%), the tree a register mean of 2.767 ns and WNS -0.269 ns, global routing no overflow, -0.214 ns and hold +0.050 ns at the fast corner, and detailed routing reached no violation in 19.9 minutes with two antenna rounds. The term loop read +0.064 ns at the tree and +0.024 ns at global routing (full-12: +0.088 and +0.108 ns). Extracted, the routed database read -0.376 ns at ``core.boundary.recursion.unit_b_code[0][15]``, 24 endpoints, and ECO round 1 stopped in its setup repair::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The repair's buffering and cloning moves read the routed nets' segments, and one of them met a pin with no segment at its position after the design-repair buffers of the same round. No ECO database was written, so full-13 has no sign-off; its ECO stage is to be fixed and the run repeated.

What failed or went unchecked
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- Run full-11 stopped in global routing, and run full-13 in the ECO stage (above).
- Trial mouth-1's detailed routing was stopped by choice, so its routed figures are unknown.
- The kit's extra DRC rules and the density check were not run, as sign-off notes at this size.
- The clock-tree derivation in the floorplan notes expected a register mean of about 2.3 to 2.5 ns; the tree gave 2.834 ns, for the reasons given there (balancing buffers behind the nested gates).
