Release 1.2: a second configuration race, and the status after quick ring resets
================================================================================

Release 1.2 keeps run f18's layout and the late change's layout e2. Against release 1.1 (tag ``v1.1``) it changes the bench, its cases and the interface specification, and no file that a layout stage reads.

- The bench plays a second race case after ``config_midblock/race``, ``config_midblock/race_late``. It races a word pair that changes ``forget_shift``, ``ki_shift`` and ``corr_threshold`` (the first race changes ``input_shift`` and ``kp_shift``) against block 3 rather than block 1, from a main reset released after ring_clk edge 20 rather than 33, with the traffic 100 cycles after the release and the waiting word's update on edge 950. Its snapshots are offered 48 idle cycles apart, so each block's first read waits for the frame start that completes its half at ``P = 1`` and ``P = 2`` alike. Each race case's timing now comes from a file of the case (``race.hex``).
- Every race is now checked against the window that the interface specification fixes (section "Register ring"). A racing word that reaches ``clk`` before the raced block's earliest boundary must apply from that block, one that reaches it 126 cycles (143 at ``P = 2``) or less before the block's first beam sample must wait, and every offset of the final sweep must keep the outcome of its side. The bench before this release accepted any change of outcome between its first two races.
- The generator fails unless a raced block that takes some of the changed fields from each word gives outputs that match neither set (2 splits for ``race``, 6 for ``race_late``), so a block run on mixed fields fails the bench.
- The interface specification (section "Resets", row "ring_rst_n rises") names the fall whose status a capture returns when ``ring_rst_n`` falls again before ``clk`` has seen the status acknowledge of the fifth ring_clk edge after the previous rise. The block is unchanged.

Races
-----

From ``make bench`` and ``make bench-p2`` at ``569f448``. The pairs give the last offset at which the racing word applied from the raced block and the first at which it waited a block.

.. list-table::
   :header-rows: 1

   * - case
     - ``P``
     - races
     - change of outcome (offset)
     - reached ``clk``, cycles before the first beam sample
     - reached ``clk``, cycles after the earliest boundary
   * - ``race``
     - 1
     - 15
     - 1416 / 1417
     - 132 / 131
     - 2 / 3
   * - ``race``
     - 2
     - 13
     - 842 / 843
     - 147 / 146
     - 2 / 3
   * - ``race_late``
     - 1
     - 14
     - 6225 / 6226
     - 146 / 145
     - 4 / 5
   * - ``race_late``
     - 2
     - 14
     - 6225 / 6226
     - 145 / 144
     - 4 / 5

Sign-off's bench, coverage and gate simulations printed the same ``P = 1`` lines on the RTL and on both revisions' netlists.

Two RTL copies outside the repository showed the new checks failing:

- ``ki_shift`` captured one cycle after the other fields. ``race`` passed, and ``race_late`` failed in race 12 at offset 6225 (phase step 49, lock 1 value ``0000011a`` against ``0000010d``), a block run on mixed fields.
- Every capture 6 ``clk`` cycles late. Both cases failed with "reached clk before the earliest boundary and waited a block" (``race`` in race 10, arrival on cycle 114930 against the boundary on 114931). The bench of release 1.1 passed this copy, with the change moved to offsets 1410 and 1411.

Release runs
------------

``signoff run --release`` on f18's build folder at commit ``569f448``, both configurations side by side (3 jobs each, beside a layout run of 8 threads), in 87 minutes, after the ECO tree was built again (``make build/eco/signoff/design.json``)::

    SIGNOFF PASS abf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS abf_eco: 31 passed; not applicable: rebuilt, levels, faults

Every figure is release 1.1's: setup +0.068 ns and +0.101 ns (slow), hold +0.035 ns (fast), 114.64 and 114.91 mW, record 20 of 20 and 21 of 21. Gate simulation passed 24 of 24 on each revision, and the mutants left the same two survivors (``forget_enable`` stuck at 1 and a beam FIFO entry written while invalid).

Rebuild from an empty build folder
----------------------------------

Run f18-r ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` in a clean checkout of ``43266d7`` with an empty build folder, beside the release runs above. Its checkout moved to ``107f55d`` during the ECO rounds, before the sign-off began, since no file that a layout stage reads changed between them. Synthesis to GDS took 4.2 hours (detailed routing 105 minutes), and the base half ended::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS abf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The runs/signoff.csv that it wrote equals the committed one byte for byte. Every report in build/flow/reports, from synthesis to the second ECO round, equals f18's, the final netlist equals f18's, and the GDS equals f18's but for the dates in its library and structure headers. The ECO half was stopped in the late stage, so it has not run at this commit.

CI on fresh clones with an empty HOME, beside the layout run: 25 passed, 0 failed at ``43266d7`` (about 29 minutes) and at ``107f55d`` (about 31 minutes).

Not checked
-----------

- The RTL's change of outcome lies 3 cycles (``race``) and 5 cycles (``race_late``) inside the specified window, so a capture delayed by 3 cycles or less would pass both cases.
- The boundary that waits for the old block to drain is raced at block 1 only, since no one timing races it at a later block at both ``P = 1`` and ``P = 2``.
- The window check takes the racing word to reach ``clk`` on the third ``clk`` edge after its update acts, which holds in simulation only because the bench puts the ring_clk edge a quarter period from the ``clk`` edges.
- The statement on quick ring resets rests on the handshake's logic and on a standalone simulation of abf_config_sync (6,000 pairs of resets), which the repository does not keep.
- The ECO half of run f18-r did not finish, so no single ``make signoff`` has built both revisions at one commit.
