Both revisions on the mended configuration crossing
===================================================

The configuration and status crossings were changed after the RTL freeze for three faults that directed tests at the ports found (specification, section "RTL freeze"). A block now takes a waiting word in the cycle in which its first snapshot commits, a ring-side reset synchronizer of ``rst_n`` drops the ring side's request during a main reset, and the ring-side status copy is cleared while ``rst_n`` is low. The change touches both revisions, so the base was laid out again from an empty build folder (run f18), and the late change was run again on its final database. Trial f19 gave the boundary unit's diagonal loop the clock-tree skew that the internal unit's term loop has.

Run f18: the base
-----------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` from an empty build folder at commit ``23c21c5``. The checkout was moved to ``4c8daec`` during detailed routing, so that sign-off's bench, coverage, mutant and gate-level checks ran the folded cases of ``config_midblock`` and ``ring_handshake``; that commit changes no file that a layout stage reads (every stage's stamp hashes its inputs). The base sign-off ran apart from the ECO half, which was started by hand beside it.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - hold WNS (fast)
     - term loop
     - diagonal loop
   * - placement (ideal clocks)
     - +0.142 ns
     -
     -
     - +0.727 ns (estimate)
   * - clock tree
     - -0.002 ns
     - +0.100 ns
     - +0.329 ns
     - +0.550 ns (estimate)
   * - global route
     - -0.093 ns, overflow 0
     - +0.050 ns
     - -0.000 ns
     - +0.17 ns (estimate)
   * - detailed route
     - -0.119 ns, 0 violations after 2 antenna rounds
     - +0.029 ns
     -
     -
   * - ECO round 1, round 2
     - +0.060 ns, +0.068 ns
     - +0.052 ns
     -
     -
   * - sign-off (func, extracted)
     - +0.068 ns
     - +0.035 ns
     - +0.206 ns
     - +0.507 ns

The loop figures at sign-off come from an OpenROAD session on sign-off's final database with its extracted slow SPEF, whose worst slack (+0.07 ns) is sign-off's. The diagonal loop's estimates come from the same kind of session on each stage's database. Sign-off's last line::

    SIGNOFF PASS abf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The floorplan check passed 9 of 9, and the scan shift simulation of the final netlist passed on all 9 chains (11,881 flops). Sign-off's figures: 114.64 mW on the workload, port skew 0.416 ns against 0.5 ns, clock slew 82.0 ps, capacitance 297.2 fF worst against 300 fF, IR drop 0.088% (VDD), LVS on 251,567 instances, 93,891 nets and 305 ports, DRC clean on the 590 rules run (the kit's extra rules and density not run, as sign-off notes), mutants 28 of 30 and 20 of 20, lines 99.88%.

The late change on f18
----------------------

The late stage of commit ``4c8daec`` stopped with ``Empty command name ""`` in ``move_pin``. The boundary unit's ``forget_enable`` takes 46 loads of the rounding correction, which the stage feeds in groups. In groups of eight, every group after the net was full split in two, each half took a buffer and handed it one of the net's own six loads, and the sixth group found none left. Commit ``21fa4d7`` feeds groups of seven, so that one buffer takes a group and the handed load. With it the stage ran through on f18's final database:

- 561 cells added, 0 moved, 1 removed (the gate that held ``round_active`` at 0), 668 nets routed again, 0 routing or antenna violations;
- setup +0.138 ns on the placement's estimate after sizing, -0.272 ns extracted (f17's stage: -0.649 ns).

The worst path after the stage runs from ``held_value[25]`` through the rounding correction into ``storage[3].term_diagonal[21]``. Two of the correction's cells drive long wires from the smallest drive (the placement estimate saw neither)::

    core.boundary.diagonal_round.gate_626/Y (sg13g2_o21ai_1)    0.08 pF   1.04 ns
    core.boundary.diagonal_round.gate_752/Y (sg13g2_nand3b_1)   0.11 pF   1.41 ns

The ECO rounds on the late database size cells and swap pins only. Round 1 took the stage to -0.034 ns extracted: it sized up the held value's flop, the stage's fanout buffer and a nor2, but left both gates as they were, since the kit has one drive of ``sg13g2_o21ai`` and of ``sg13g2_nand3b``. Round 2 found nothing to change. The path after round 1::

    core.boundary.held_value[25]/Q (sg13g2_sdfrbpq_2)              0.489   3.547
    late_fanout_buffer_54/X (sg13g2_buf_4)                         0.323   3.870
    core.boundary.diagonal_round.gate_626/Y (sg13g2_o21ai_1)       1.060   5.035   0.083 pF
    core.boundary.diagonal_round.gate_752/Y (sg13g2_nand3b_1)      1.402   8.133   0.112 pF
    core.boundary.diagonal_round.round_buffer_21/X (sg13g2_buf_4)  0.309   9.119
    core.boundary.storage[3].term_diagonal[21]/D                           9.630
    capture clock 2.766 ns, launch 3.058 ns                        -0.034   slack (VIOLATED)

The 2.46 ns of those two gates was what was left to take. Both drive nets whose routes detour: the nand3b_1's two-pin net, 97 um between its pins (half perimeter), routed 508 um on Metal4 and Metal5, and 9 of the 546 nets that the stage names routed over twice their half perimeter (an OpenROAD session that walks each net's wires in the round-1 database).

The late change on f18: second late stage (e2)
----------------------------------------------

Commit ``bce564a`` adds a last sizing pass to the late stage: the changed nets are routed globally before their old wires are removed, the new cells are sized and their new nets buffered on that route's estimate to a 0.15 ns margin, the new cells are legalized and moved among themselves once more, and the nets that moved are routed globally again before the detailed route. ``make signoff-eco SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran it in f18's checkout, moved to ``bce564a``, on f18's final database (the base's stage stamps equal f18's, so no base stage ran), and went on through the ECO rounds, fill, GDS, the floorplan check, the scan shift simulation, the reset X-check and sign-off with signoff/abf_eco.toml.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (slow, extracted)
     - term loop
     - diagonal loop
   * - base sign-off (f18)
     - +0.068 ns
     - +0.206 ns
     - +0.507 ns
   * - late stage (561 cells added, 0 moved, 1 removed; 668 nets routed again, 0 violations)
     - -0.116 ns (placement's estimate +0.138 ns, global route's +0.906 ns)
     - +0.097 ns
     - +0.072 ns
   * - ECO round 1 (8 cells sized, 4 pin swaps, 28 nets routed again)
     - +0.124 ns
     - +0.147 ns
     - +0.260 ns
   * - ECO round 2 (1 cell sized, 3 nets routed again)
     - +0.101 ns
     - +0.165 ns
     - +0.260 ns
   * - ECO sign-off (func, slow)
     - +0.101 ns
     - +0.165 ns
     - +0.260 ns

The loop figures of the stage and the rounds come from an OpenROAD session on each database with its extracted slow SPEF; at sign-off they are the worst of sign-off's own endpoint slacks (its timing table, func, slow) over the term registers' and the diagonal registers' data pins. The global route's estimate read +0.906 ns where the extraction of the same database read -0.116 ns, so the pass's repair found no violation and sized nothing. What changed against the first late stage is the route: no net that the stage names routed over 1.75 times its half perimeter (9 over twice before), and the nand3b_1's net (``core.boundary.diagonal_round.net_337``) routed 116 um between the same two pins, where the first stage's route took 508 um. The stage's worst path after routing ran from ``held_value[11]`` through the base's sum, the bit's XOR and buffer and the base's saturation logic into ``core.boundary.saturation`` (-0.116 ns), whose last buffer, a base ``buf_2`` at 0.13 pF, the first ECO round could size. The second round lost 0.023 ns against the first and still met setup, so it stands, as the flow keeps the later round unless it fails.

Sign-off with signoff/abf_eco.toml passed every check and every timing item: setup +0.101 ns (func, slow, ``snapshot_buffer.scan_subband[0]`` to ``snapshot_buffer.half_a_0.macro``, the base's own path), hold +0.035 ns (fast), 114.91 mW, equivalence of the late netlist to the ECO synthesis, the frozen pins, outline and clock tree (with the one new sink), LVS and DRC, and the goals ``cells_added`` 561 and ``cells_moved`` 5 (566 of the 934 allowed). Its last line was::

    SIGNOFF FAIL abf_eco (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

since signoff/pending still held the row ``abf_eco:slack``, under which nothing failed any more (``nothing fails under the pending row abf_eco:slack: remove the row``). The run recorded the ECO revision's figures in runs/signoff.csv, and the row was removed. The floorplan check passed 9 of 9 on the ECO database, the scan shift simulation passed on all 9 chains (chain 3, which takes ``round_enable``, 1,468 flops against the base's 1,467), and the reset X-check passed on the ECO RTL. ``make views-eco ECO_FLOW_DIR=build/flow_eco`` built the ECO revision's views and their check passed 18 of 18.

Release runs
------------

With the row removed and the ECO configuration's bound set to f18's count (934 of 93,426 instances, commit ``6c8f716``), ``signoff run --release`` ran on f18's build folder for both configurations side by side (7 jobs each)::

    SIGNOFF PASS abf_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS abf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The base's release run started at ``e77ca7f`` and its checkout moved to ``6c8f716`` during it; an earlier release run of the base at ``bce564a`` ended with the same line. Both compared their figures with runs/signoff.csv (record 20 of 20 and 21 of 21). The ECO release's figures: IR drop 0.090% on the worst rail (1.08 mV), mutants 28 of 30 and 20 of 20 in control, lines 99.88%, port skew 0.416 ns, clock slew 82.0 ps.

Trial f19: skew for the diagonal loop
-------------------------------------

At f18's tree the boundary unit's storage clock gates arrived ahead of the register mean, and the loop's worst paths started at the forgetting-shift selects (``shift_copy[0].select_register``), 0.33 ns behind those from the held value. The selects' input is the block configuration, which changes only while the array is empty. Trial f19 changed flow/cts.tcl of ``4c8daec`` in two places: the boundary unit's term clock gates (``*.boundary.storage*.gate.gate``) join the internal unit's in the term capture step, which hangs them at the term capture lag, and the six select flops join the term launch step as one group, as the internal unit's control copies do. The change is not on main. Its stages up to placement were taken from f18's build folder, whose stamps equal its own.

.. list-table::
   :header-rows: 1

   * - diagonal loop (estimate)
     - f18
     - f19
   * - clock tree
     - +0.550 ns (from the selects)
     - +0.94 ns (from the held value; selects +1.36 ns)
   * - global route
     - +0.17 ns (from the selects)
     - +0.43 ns (from the held value; selects +0.83 ns)

The rest of the design paid for it: the tree's WNS went from -0.002 to -0.019 ns and the term loop from +0.329 to +0.301 ns. Routed, f19 read -0.209 ns, its first ECO round, which claimed +0.164 ns on its own estimate, read -0.267 ns extracted, and its second -0.405 ns, so the trial was stopped there. Since f18's sign-off already gives the diagonal loop +0.507 ns, the trial stays on its branch and f18 is the base.

Not run or open
---------------

- Why the first late stage's global route detoured where e2's did not: the two differ in the pass's order (e2 routes the changed nets globally before their old wires are removed, and once more after its last legalization), and no trial split the two.
- Why f19's ECO rounds lost slack where f18's gained it (the worst paths after each round were not read).
- The kit's extra DRC rules and the density check (sign-off's note).
