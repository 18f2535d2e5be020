Release 1.1: the update window, and the kit's extra DRC rules and density
=========================================================================

Release 1.1 keeps run f18's layout and the late change's layout e2. Three things changed against release 1.0 (tag ``v1.0``), none of them a file that a layout stage reads:

- The bench plays one more case after ``ring_handshake``, ``ring_handshake/update_window``. It holds ``rst_n`` low, writes one word, shifts another in and releases ``rst_n`` with ``ring_update`` sampled on ring_clk edge 1 to 9 after the rise, twice for each edge at four release offsets. An update on edges 3 to 7 must be ignored and one on the other edges taken (interface specification, section "Register ring"), and each repetition reads the word back and runs a block of 31 snapshots on it. A copy of the RTL whose ring takes every update failed the case on edge 3, and a copy that takes the update into the shadow without sending it to ``clk`` failed on edge 8.
- The interface specification gives the status that a capture returns on the fifth to tenth ring_clk edge after a ring reset (section "Resets").
- signoff/abf_drc_full.toml runs sign-off's DRC check with the kit's extra rules and its density deck, which sign-off leaves out at this size (``make drc-full``, ``make drc-full-eco``).

Release runs
------------

``signoff run --release`` on f18's build folder at commit ``b1cd784``, both configurations side by side (6 jobs each), in about 37 minutes each::

    SIGNOFF PASS abf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS abf_eco: 31 passed; not applicable: rebuilt, levels, faults

The same pair ran again at ``da5ceb9``, after signoff/pending had gained the density rows of signoff/abf_drc_full.toml (below), with the same two lines and the same figures, in about 51 minutes beside a CI run.

The ECO tree was built again first (``make build/eco/signoff/design.json``), so that the ECO configuration's bench, coverage, mutants and gate simulations ran the new case too. Every figure is release 1.0's: setup +0.068 ns and +0.101 ns (slow), hold +0.035 ns (fast), 114.64 and 114.91 mW, record 20 of 20 and 21 of 21. Gate simulation passed 24 of 24 on each revision, and the mutants left the same two survivors as before (``forget_enable`` stuck at 1 and a beam FIFO entry written while invalid).

Extra rules and density
-----------------------

Sign-off's DRC check runs the kit's main rules on a release of this size and leaves out the extra rules and the density deck. signoff/abf_drc_full.toml runs the same check with both, on f18's GDS (run drc-full-f18, ``signoff run signoff/abf_drc_full.toml --only drc -j 6 -D flow=build/flow``, the command of ``make drc-full``) and on e2's (run drc-full-e2, ``-D flow=build/flow_eco``, the command of ``make drc-full-eco``), side by side at ``b1cd784``. Each ran 862 KLayout rules against sign-off's 590, in 110 and 106 minutes, most of it in one of the extra decks. The GDS matched the database in both (no shape missing, no cell different). The extra rules found nothing. Only the density rules failed, the same 14 items in both::

    FAIL  drc          3 of 17 items passed, 6608 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1179.84, 1179.36) in abf
            fail rule/AFil.g2: 8 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' ...
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1179.84, 1179.36) in abf
            fail rule/M1Fil.h: 10 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...

and the same for Metal2 to Metal5 (one global item each, and 25 windows each), TopMetal1 and TopMetal2. The deck's own table:

.. list-table::
   :header-rows: 1

   * - layer
     - f18
     - e2
     - kit's range
   * - Activ
     - 26.82%
     - 26.84%
     - 35% to 55%
   * - GatPoly
     - 17.66%
     - 17.64%
     - at least 15%
   * - Metal1
     - 21.56%
     - 21.60%
     - 35% to 60%
   * - Metal2
     - 11.05%
     - 11.07%
     - 35% to 60%
   * - Metal3
     - 13.37%
     - 13.41%
     - 35% to 60%
   * - Metal4
     - 11.25%
     - 11.29%
     - 35% to 60%
   * - Metal5
     - 6.45%
     - 6.46%
     - 35% to 60%
   * - TopMetal1
     - 6.26%
     - 6.26%
     - 25% to 70%
   * - TopMetal2
     - 0%
     - 0%
     - 25% to 70%

The block has filler cells and no density fill, and we leave the fill to the chip (integration notes, section "Fill and density"). signoff/pending lists the failing rules for signoff/abf_drc_full.toml alone, so a later run of it reads them as open and still fails on any other rule. Neither run has been repeated with those rows in place.

Not done
--------

- No fill was drawn, so no run shows the block meeting the density rules, and no timing run includes fill's capacitance.
- No single ``make signoff`` from a clean checkout has run at this commit (base half at ``23c21c5``, ECO half at ``bce564a``).
