Fourth full pass and the ECO on its routed database
===================================================

Run full-4 took the frozen RTL (``24da64e``) through the synthesis of ``f957734`` and the back end of commit ``e602a6e``: the tree changes of ``3c8ecda`` (term-loop launch buffers, port registers pulled to earlier taps), global routing on 6 threads of its own, and a capacitance margin of 25% in the design repair on global routes. It ran from a clean build folder with ``make signoff ECO=0`` (8 threads for placement, the tree, repair and detailed routing, 6 for global routing, ``-j 4`` for sign-off). Trials eco-1 to eco-4 then ran the ECO stage on its routed database, the last with commit ``c58fe6a`` and a whole sign-off. Timing figures are at the slow corner unless named otherwise.

Stages
------

Synthesis and placement repeated full-3 exactly (68,040 cells, placement WNS +0.104 ns with ideal clocks, 76,192 cells), and so did the tree (tree-1's figures: WNS -0.089 ns, term loop +0.165 ns, launch leads 0.42 to 0.51 ns, port registers -0.120 to +0.224 ns from the mean). Global routing took 16 minutes with no overflow after the first route or after any repair::

   global_route: global route, overflow 0 after 5.3 min
   [INFO RSZ-0038] Inserted 17 buffers in 18 nets.
       final |       0 |     176 |      204 |      0 |   200 |    +0.1% |   -0.204 |       -1.2 |       -1.0 |     29 |
   [INFO RSZ-0032] Inserted 27 hold buffers.
   overflow_after_hold_repair 0

The stage ended at WNS -0.144 ns, TNS -1.77 ns, hold +0.100 ns (fast), with the term loop at +0.033 ns. Detailed routing took 76 minutes (27,193 violations after the first pass, 111 after the fourth, none at the end). Antenna checking found 27 nets over the ratio, and two rounds of repair left none. Flow extraction at the finish stage read setup +0.152 ns and hold +0.093 ns (slow) and +0.012 ns (fast).

Sign-off
--------

The whole sign-off took 46 minutes and ended SIGNOFF FAIL on a single check, clocks, whose only failure was the pending row for port skew that no longer fails. Everything else passed or failed under its pending row:

.. list-table::
   :header-rows: 1

   * - figure
     - full-2
     - full-4
   * - setup, func, slow
     - -0.194 ns, 48 endpoints, all on the term loop
     - -0.132 ns, 8 endpoints (TNS -0.478 ns), boundary unit and the snapshot read address
   * - term loop, slow (sign-off parasitics)
     - -0.194 ns
     - +0.011 ns
   * - hold, worst mode and corner
     - +0.004 ns
     - +0.009 ns (fast)
   * - port skew, ``clk``, slow
     - 0.603 ns
     - 0.230 ns (``capture_a[50]``)
   * - pins over 300 fF, slow
     - 5, worst 345.9 fF
     - 1, ``capture_a[18]/Q`` 319.8 fF
   * - DRC, LVS, antenna, routing
     - clean
     - clean
   * - IR drop, VDD and VSS
     - passes
     - 0.094% and 0.081%
   * - power on the workload (typical)
     - 116.9 mW
     - 118.6 mW
   * - RTL check
     - 610 and 426 registers unpaired
     - 120 and 9 unpaired, 462 next states not proved

The worst setup paths run from ``core.boundary.recursion.energy_adder.b[2]`` to ``core.boundary.increment[21]`` (-0.132 ns) and from ``snapshot_buffer.read_address[4]`` to ``half_a_0`` (-0.128 ns). The term loop now comes within 0.011 ns of its own limit and no longer binds, but it keeps less than the 0.15 ns the late change needs. At global route its worst paths start at 755 endpoints' ``held_lanes``, 622 at the control copies, and a few hundred each at ``last_real``, ``last_imag``, ``held_imag`` and ``factor_store.load_real``, all within 0.2 ns. The held and last values launch from the late ``clk_regs`` branch (3.55 ns against 3.03 ns at the term flops), but the last values also close the loop on themselves, so skew alone cannot give the loop 0.15 ns.

The RTL check's cause was found afterwards on this netlist. ``opt_clean -purge`` leaves each flop the alias of its net that sorts first (``term_write_place[4]`` for ``unit_stream[0].place_stage[4][4]``), and the check then cannot pair the register. Commit ``1906f79`` tags each flop with its register before the purge and renames it after flattening, with the same gates. The check passes on the synthesized netlist of that commit and on full-4's placement with its flops so renamed. No routed run has that synthesis yet.

ECO on the routed database
--------------------------

The ECO stage used to read the routed DEF, because the routed database had stopped its incremental detailed route with DRT-1010 in run full-1. On full-4 the DEF read carried no route guides, so the incremental route laid every net again and stood at 889,726 violations after its first pass (trial eco-1, stopped). A probe that read the routed database and routed it incrementally with no change ended with no violation. The first ECO from the database (eco-2) still stopped with DRT-1010 on 54 nets at SRAM and port pins::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1927.06, 503.79) end=(1927.68, 504.42), layer Metal2 on net net38404

The only difference from the probe was the extraction at the start of the stage, which rewrites the routed wires in its own order (the finish stage already writes its database before extracting for the same reason). Commit ``d2a7e87`` runs each extraction of the ECO in a session of its own and writes the result before it is extracted.

The strip of wires with a bend before an extended point (commit ``1e6dacc``, after a reader fault described for the router) flagged 1,919 nets on full-4, and eco-1 routed them again from the DEF. Since the database without extraction read clean, the strip was taken out again.

The next ECO from the database (eco-3) routed clean, but it repaired nothing. Its extraction, with the platform's rules at nominal, read setup +0.152 ns where sign-off read -0.132 ns, because sign-off extracts with the kit's OpenRCX rules and scales the capacitance by 1.12 at the slow corner and 0.88 at the fast one. Extracted that way, full-4's database reads -0.132 ns, as in sign-off. Commit ``c58fe6a`` makes the ECO extract so for each corner.

.. list-table:: ECO trials on full-4's routed database (8 threads)
   :header-rows: 1

   * - trial
     - ECO stage
     - result
   * - eco-1
     - reads the DEF, strips 1,919 nets with bent, extended wires
     - 889,726 violations after the first pass, stopped
   * - probe
     - reads the database, no change, incremental route
     - 0 violations after the first pass
   * - eco-2
     - reads the database, extraction in the same session
     - DRT-1010 on 54 nets
   * - eco-3
     - extraction in its own session, platform rules at nominal
     - 22 cells changed, routed clean in 4 passes (20 min); setup unchanged at +0.152 ns by its own extraction
   * - eco-4
     - sign-off's extraction, per corner
     - setup -0.132 to +0.059 ns by 10 resizes, 2 capacitance misses by 1 buffer, hold +0.009 to +0.050 ns (fast) by 16 buffers; routed clean in 4 passes (316, 32, 25, 0 violations), 21 minutes; after the route -0.027 ns (TNS -0.029 ns) and hold +0.050 ns (fast)

The route moved the setup slack by 0.086 ns, so a second round is needed. It has not run yet.

Sign-off after the ECO
----------------------

``signoff run --record`` on eco-4's finished database took 50 minutes on 4 jobs and wrote its figures to runs/signoff.csv. It ended SIGNOFF FAIL with 25 checks passed:

- slack (pending): -0.027 ns on 2 endpoints, ``core.boundary.recursion.unit_b[0].tree.a[2]`` to ``gain_queue[0].queue_entry[0].gain_entry.d[39]``. Hold +0.050 ns (fast), +0.184 ns (slow).
- electrical: ``snapshot_buffer.capture_a[18]/Q`` at 318.6 fF against 300 fF. The flop at (1482, 135) drives a mux 870 um away over 0.31 pF of wire, and the ECO's design repair counted 2 capacitance misses but left this net unbuffered.
- antenna: one net that the ECO's rerouting broke (``net20726`` on Metal3, ratio 303.3 against 200). The ECO stage had no antenna step. It now runs the routing stage's rounds of diodes and rerouting, and one such round on eco-4's database (trial ant-1, 4 threads) left no routing or antenna violation.
- rtl (pending): as in full-4.

DRC, LVS, routing, clocks (port skew 0.230 ns), IR drop (0.094% and 0.081%), power (118.6 mW), bench, gate simulation, coverage and mutants passed. Not run yet: a second ECO round for the last 0.027 ns, the capacitance miss, and a full run with the synthesis of ``1906f79`` and the ECO stage of this pass in the make chain.
