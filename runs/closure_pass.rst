Closure of the trimmed RTL: runs full-14, f15 and f16, and the late change's trials
====================================================================================

The three runs took the trimmed RTL (section "RTL freeze" of the specification) from an empty build folder through ``make signoff`` on 8 threads (global routing 6), every stage rebuilt from committed files and none copied by its stamp, on the quarter-notch outline of run full-12. Timing figures are at the slow corner unless named otherwise; "extracted" means the kit's OpenRCX rules scaled by 1.12 (slow) and 0.88 (fast), as sign-off extracts.

Run full-14 (commit ``af3d857``): two sign-off misses
-----------------------------------------------------

Full-14 followed full-13 exactly through detailed routing, and its ECO stage, whose first round no longer removes buffers, went from -0.376 ns extracted to +0.092 ns in round 1 and +0.164 ns in round 2. The scan shift simulation passed on all 9 chains. Sign-off ended::

    SIGNOFF FAIL abf (not signed off): 27 passed; failed: parasitics, clocks

- parasitics: pin ``_067498_/A`` of net ``_008100_`` was unannotated at all three corners, though the database holds the net's 94 um of wire.
- clocks: ``port_skew/func/slow_1p08V_125C/clk`` 0.5216 ns against 0.5 ns, ``snapshot_buffer.capture_b[129]/CLK`` at 3.340 ns against a register mean of 2.818 ns (1 of 335 port registers over; typical 0.350 ns and fast 0.254 ns passed).

Run f15 (commit ``2e75b60``, the same flow as full-14) repeated full-14 to the figure (sign-off: the same two misses, setup +0.164 ns, hold +0.051 ns, 114.27 mW) and gave the databases that located both causes.

Port skew
^^^^^^^^^

The tree stage settles the leaves of late port registers once, at 0.3 ns after the register mean, before it settles the SRAM taps again. In f15 that step found no late leaf (``cts: 0 leaves of late port registers moved to earlier taps``), and the stage still ended with a port register 0.412 ns after the mean (``port_register_offset_clk_slow_ns -0.254 0.412``): the second SRAM step moves SRAM clock drivers onto taps (9, 6, 5, 4, 3 and 3 in its rounds), and each one slows the leaves that its tap already drives. Routing took the offset to 0.522 ns. The tree stage now settles the port leaves once more on the finished tree, at 0.25 ns after the mean, which leaves routing 0.15 ns (commit ``16e7c11``). In f16 that step moved one leaf, in three rounds::

    cts: port leaves again round 0 moved 1 buffers
    cts: port leaves again round 1 moved 1 buffers
    cts: port leaves again round 2 moved 1 buffers
    cts: port leaves again round 3 moved 0 buffers

and the tree ended at ``port_register_offset_clk_slow_ns -0.254 0.190``, with the register mean (2.767 ns), WNS (-0.269 ns) and term loop (+0.064 ns) unchanged. Sign-off read 0.286 ns (``tracker.loop.phase_value[10]``, early).

Parasitic island
^^^^^^^^^^^^^^^^

Extracted from f15's routed database, net ``_008100_`` (``_067479_/Y``, an xnor2 with five loads) came out as two networks::

    *RES
    1 *107771:Y *8101:10 23.696
    2 *8101:10 *108407:A 20
    3 *8101:10 *8101:17 1.5664
    4 *8101:17 *8101:23 41.9888
    5 *8101:23 *107775:A_N 20
    6 *8101:17 *107779:A1 20
    7 *8101:17 *107791:A1 20.7216
    8 *107790:A *8101:48 22.3584

The last branch, a Metal2 wire from (1,120.80, 1,302.00) to the nand2's pin, starts at a point that already carries three Metal2 segments, a Metal1 via and a Metal2 via, and OpenRCX's ordering of the router's segments into a tree leaves it out, so the timer sees ``_067498_/A`` without parasitics. The database's wire is connected, and the routing check passes. The ECO rounds now read ``report_parasitic_annotation`` on their own extraction, route such a net again, and count the islands of their result; the rounds go on until none is left (commit ``1304e1e``). Trial eco-f15 routed the net again as it stood and it came back with the same branch (``after_parasitic_islands 1``); trial eco-f15b, the committed step, traded the nand2's inputs (``eco: _067498_/A swapped with its gate's B``) and ended with ``after_parasitic_islands 0`` and the same round figures as f15's (+0.092 ns, hold +0.051 ns fast, no routing or antenna violation). f16's routing has no such net: extracted from its routed database, ``Found 0 partially unannotated drivers``.

Run f16 (commit ``16e7c11``): SIGNOFF PASS
------------------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` in a clean checkout with an empty build folder, from 14:58 to 18:00 on this machine's clock beside other runs (synthesis to GDS 2 h 42 min, sign-off 24 min). The floorplan check passed 9 of 9 on the final database, and the scan shift simulation of the final netlist passed on all 9 chains (1,466 and 1,467 flops on ``clk``, 146 on ``ring_clk``). Sign-off::

    SIGNOFF PASS abf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its recorded figures. The run then went on to the ECO revision's half of ``make signoff``, which was stopped in its synthesis: the late stage of that commit was already replaced (below).

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 64,482 cells without buffers and ties (sign-off's count), 68,149 with them, 11,882 flops
   * - floorplan
     - 51.93% of the L core (cells 1,358,726 um2 with scan flops, macros 771,633 um2), notch 25.00% of the box
   * - placement
     - WNS -0.180 ns with ideal clocks, 76,351 cells, 10,250 buffers, 1,552,689 um2; term loop +0.16 ns
   * - tree (29 min)
     - register mean 2.767 ns, SRAM leads 0.82 to 0.95 ns, WNS -0.269 ns, hold +0.100 ns fast, term loop +0.064 ns, port registers -0.254 to +0.190 ns of the mean
   * - global route (10 min)
     - overflow 0 after the first route and each repair, WNS -0.214 ns, TNS -0.992 ns, hold +0.050 ns fast, term loop +0.011 ns
   * - detailed route (67 min)
     - 14,728 violations after the first pass, 0 after the eighth; two antenna rounds
   * - ECO (33 min)
     - round 1: -0.439 to +0.048 ns extracted, one capacitance miss; round 2 (sizing and pin swaps): +0.102 ns, hold +0.052 ns fast, no capacitance, routing or antenna miss
   * - sign-off
     - setup +0.102 ns (``core.boundary.recursion.unit_b_code[0][0]`` to ``unit_b_result[0][11]``), hold +0.052 ns fast; term loop +0.151 ns

Violations by class
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - class
     - full-14 sign-off
     - f16 sign-off
     - cause and fix
   * - setup (slow)
     - +0.164 ns
     - +0.102 ns
     - The routed database read -0.439 ns extracted; ECO round 1 buffered and sized, round 2 sized and swapped pins. The worst path is the boundary unit's reciprocal Booth code into its result register, not a loop.
   * - hold (fast)
     - +0.051 ns
     - +0.052 ns
     - Hold repair at the tree and global route and in each ECO round.
   * - slew, capacitance, fanout
     - none over
     - none over; 271.6 fF worst against 300 fF, fanout 8 at most
     - Round 1 left one driver over its capacitance limit, which round 2 resized.
   * - clock-pin slew, port skew
     - 84.0 ps; port skew 0.522 ns (miss)
     - 82.3 ps; port skew 0.286 ns
     - The port leaves are settled again after the SRAM taps (above).
   * - parasitics
     - one pin unannotated (miss)
     - every loaded net annotated
     - f16's routing has no island; the ECO rounds now route any island again (above).
   * - routing, antennas
     - 0 and 0
     - 0 and 0
     - Two antenna rounds at routing; the gate-diode step was not needed.
   * - DRC, LVS
     - clean
     - clean (590 rules; 251,524 instances, 94,196 nets, 305 ports)
     - None needed. The kit's extra rules and the density check were not run, as sign-off notes at this size.
   * - static IR drop
     - 0.103% VDD
     - 0.104% VDD, 0.101% VSS against 3%
     - None needed.

Against run full-10
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - figure
     - full-10 (earlier outline, RTL before the trim)
     - f16 (quarter-notch outline, trimmed RTL)
   * - box, notch, notch share
     - 2,050.56 x 2,468.34 um, 1,050.24 x 831.60 um, 17.3%
     - 2,359.68 x 2,358.72 um (5,565,824 um2), 1,179.84 x 1,179.36 um, 25.00%
   * - starting and final utilization of the L core
     - 51.7% (full-5), 60.7%
     - 51.93%, 60.92% (east arm 54.5%, north arm 64.1%)
   * - build
     - synthesis and placement copied from full-8
     - every stage from an empty build folder
   * - cells at sign-off
     - 64,414 without buffers and ties (full-12's count, of the same RTL)
     - 64,482 without buffers and ties, 93,700 placed
   * - register mean latency (slow)
     - 2.875 ns
     - 2.822 ns
   * - setup, hold
     - +0.028 ns, +0.053 ns
     - +0.102 ns, +0.052 ns
   * - term loop at sign-off
     - +0.453 ns
     - +0.151 ns
   * - clock-pin slew, port skew
     - 79.7 ps, 0.449 ns
     - 82.3 ps, 0.286 ns
   * - worst capacitance
     - 294.9 fF
     - 271.6 fF
   * - IR drop VDD
     - 0.258%
     - 0.104%
   * - power on the workload
     - 114.9 mW
     - 114.2 mW

The term loop (into the internal unit's term registers) keeps +0.151 ns in f16's sign-off, from ``core.internal_0.last_imag[7]`` to ``storage[29].term_imag[21]`` (func, slow, extracted, from sign-off's timing table), just above the 0.15 ns kept for the late change. The boundary unit's diagonal loop (``held_value`` into ``storage[N].term_diagonal``) keeps +0.178 ns (``held_value[11]`` to ``storage[1].term_diagonal[18]``).

The late change on the routed base
----------------------------------

The late stage (flow/late_change.tcl) edits the internal unit's two loop adders in place. The boundary unit's carry-in cannot be edited so: in the trimmed netlist the diagonal sum's bit 0 comes from an a21oi and update path 0's bit-0 carry is recomputed from the compressor's inputs, on no one net (trial late-2). A 405-cell rounded sum beside the loop, muxed onto the diagonal sum, read -9.698 ns extracted (trial late-3). The stage now removes the base's cone of the diagonal sum and copies the ECO synthesis's cone of the same 26 bits, cell for cell (scripts/late_cone.py, removed at commit ``676e62f``), then places the new cells with every base cell held, sizes them, and routes the changed nets.

.. list-table::
   :header-rows: 1

   * - trial
     - start
     - result
   * - late-4
     - f15's tree database, no routing
     - 699 cone cells, 285 base cells removed, 0 moved; the cone read -5.50 ns before sizing with the legalizer's placement and -2.40 ns with the detailed placement optimizer run on the new cells; after sizing -0.88 ns, worst path ``held_value[6]`` to ``storage[1].term_diagonal[24]`` (the base's own cone: -0.001 ns at the same stage)
   * - late-5
     - f15's final database
     - sizing -1.116 ns by the placement's estimate; stopped after routing, since the stage's script was edited while it ran (STA-0341), so no result
   * - late-6
     - f16's final database (commit ``1304e1e``)
     - 810 cells added (772 of the edit, 54 of them fanout buffers, and 38 of the repair after 135 chained rebuffer cells of the repair removed), 285 removed, 0 moved; -1.155 ns by the placement's estimate after sizing; 1,033 nets routed again in 20.6 min with no routing or antenna violation after one antenna round; extracted: setup -1.409 ns (TNS -104.7 ns), hold +0.053 ns fast, round_enable's path -0.339 ns; ECO round 1 reached -1.311 ns (TNS -91.6 ns) with 43 cells new, resized or moved and no routing violation or island, and round 2 was stopped

Late-6's worst path runs from the boundary unit's shift select (``shift_copy[0].select_register.q[1]``) through three of the stage's fanout buffers in a chain (1.0 ns before the first cone gate), 20 cone gates and the base's two buffers to the far term register (``storage[1].term_diagonal[24]``, 0.9 ns), with the capture clock 0.56 ns ahead of the launch. The chain came from the stage's fanout feed, which handed a full net's farthest load, one of its own earlier buffers, to the next buffer; the feed now never hands on one of its own cells. On f15's tree database the cone then read -0.712 ns after sizing, its worst path now from ``held_value[6]`` through the cone's unit-drive gates (a nand3 and an a221oi at 0.41 and 0.63 ns on slews of 0.44 and 0.51 ns). The copied cone is deeper than the base's by the rounding's selection and carry-in (about two gates), and its cells land up to 227 um from their targets, since the free sites near the loop are few. The boundary loop keeps +0.178 ns in the base, so the late change does not yet close there; it stays open.

Since commit ``676e62f`` the stage no longer copies a cone: the ECO revision's diagonal sum is the base's sum minus ``r = !carry_in``, and subtracting ``r`` flips bit ``i`` when ``r`` is set and the compressor's half sums below ``i`` are all ones, so the stage keeps the base's cone and XORs a flip term (flow/late_rounding.sv, 426 cells after synthesis's buffers) onto each of the 26 bits, at the end of the bit's logic ahead of its inverters and buffers. Trials late-7 to late-15 (runs/runs.csv) took that from -1.639 ns to -0.592 ns extracted after the stage, with 564 to 596 cells added and none moved; the record "The term loop from placement to sign-off, in both revisions" follows the loops through them and through run f17.

What failed or went unchecked
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- Runs full-14 and f15 failed sign-off on the two items above. Run f16's ECO half was stopped, and the ECO revision has no sign-off yet.
- Trial late-5 was lost to an edit of the running script.
- The island step has met one island (f15's), not one that a pin swap cannot reach; such a net is routed again as it stands, which did not help in trial eco-f15, and the rounds then end with the island counted and sign-off's parasitics check failing.
- The kit's extra DRC rules and the density check were not run, as sign-off notes at this size.
