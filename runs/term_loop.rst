The term loop from placement to sign-off, in both revisions
===========================================================

This record follows the internal unit's term loop, the one-cycle update of a stored term (specification, section "Term loop"), and beside it the boundary unit's diagonal loop, which the specification builds the same way, through the base revision's runs f16, f17 and f18 and the late change's trials and its layouts on f17 and f18. Timing is setup at the slow corner (func mode), extracted as sign-off extracts (the kit's OpenRCX rules, capacitance scaled by 1.12), unless a line names the placement's estimate. "Slack" is the worst over the 1,728 data pins of the term registers (``core.internal_0.storage[N].term_real`` and ``term_imag``), or over the 208 of the diagonal registers (``core.boundary.storage[N].term_diagonal``).

How the loop was closed
-----------------------

The loop as first written read the term through the 36-way read mux, shifted it, added, saturated and wrote it back to 36 registers a bit, so each path crossed the store twice; the first placements missed it by 2 ns and more (record "Placement timing after the first placements"). The restructured unit, proved equal to the frozen one by ``make equiv-p1`` and compared trace for trace with the plain form in rtl/original by ``make trace-compare``, keeps the read mux out of the loop:

- the term is read a cycle ahead into a holding register, and the update takes its operand from that register, the factor store's load port or the value written the cycle before (a 3:1 mux);
- the forgetting shift is one mux4, its select and enable copied once for every eight bit lanes, and the read select once for every six term registers;
- the sum is a 3:2 compressor ahead of one 26-bit Kogge-Stone adder with an explicit carry-in, ``T + ~F(T) + c + E`` with ``c = 1`` in the base, and the overflow is formed beside the sum, the saturation copied once for every six term registers;
- at the clock tree the held values and operand controls launch about 0.6 ns ahead of the register mean and the term clock gates hang about 0.25 ns after it (design review, S9 and S17).

The late change turns ``c`` into ``NAND(round_enable, forget_enable, T[k-1])``. The base keeps 0.15 ns for that, and the late stage spends it.

Base revision: runs f16 and f17
-------------------------------

Run f16 (commit ``16e7c11``, every stage from an empty build folder, SIGNOFF PASS) kept the term loop above the 0.15 ns at every stage but global route:

.. list-table::
   :header-rows: 1

   * - stage
     - term loop
     - diagonal loop
     - source
   * - placement (ideal clocks)
     - +0.16 ns
     -
     - the placement stage's timing report
   * - clock tree
     - +0.064 ns
     -
     - the tree stage's report
   * - global route
     - +0.011 ns
     -
     - the global-route stage's report (estimated wires)
   * - sign-off
     - +0.151 ns
     - +0.178 ns
     - sign-off's timing table, func, slow, extracted

Run f17 (``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` from an empty build folder; its checkout was moved from commit ``676e62f`` to ``687540b`` before the ECO stage and to ``a820bac`` before the late stage, commits that change no base stage but for a switch of the ECO stage that only the late change sets; its base flow differs from f16's by the ECO stage's parasitic-island step, which found no island) gave a final DEF identical to f16's, SIGNOFF PASS again, and the same +0.151 and +0.178 ns in its timing table.

The worst term path at sign-off (an OpenROAD session on f16's final database with its extracted slow SPEF, the same figure as sign-off's table)::

    Startpoint: core.internal_0.last_imag[7]
    Endpoint: core.internal_0.storage[29].term_imag[21]
       2.848 ^ core.internal_0.last_imag[7]/CLK (sg13g2_sdfrbpq_1)
       3.549 v core.internal_0.last_imag[7]/Q (sg13g2_sdfrbpq_1)
       3.909 v _083586_/X (sg13g2_mux2_1)             operand mux
       4.473 ^ _083588_/Y (sg13g2_o21ai_1)
       5.264 v _083658_/X (sg13g2_mux4_1)             forgetting shift
       5.613 ^ _083683_/Y (sg13g2_xnor2_1)            compressor
       7.114 ^ _083837_/Y (sg13g2_o21ai_1)            prefix adder
       7.580 ^ _083838_/X (sg13g2_xor2_1)             sum
       8.088 v _100085_/Y (sg13g2_nor3_2)             saturation
       9.453 v core.internal_0.storage[29].term_imag[21]/D
      10.021 ^ core.internal_0.storage[29].term_imag[21]/CLK  (capture, 2.749 ns after the edge)
       0.151   slack (MET)

Clock-tree placement of the launch and capture (f16's final database): the launch register ``last_imag[7]`` at (1,248.5, 2,033.6) um hangs on ``clkbuf_3_0_0_core.internal_0.last_clk`` (a buf_16 at (1,234.1, 2,079.0)) below the unit's last-value clock gate ``core.internal_0.last_gate.gate`` at (1,387.2, 2,048.8), and its clock arrives 2.848 ns after the edge. The capture register ``storage[29].term_imag[21]`` at (1,464.5, 1,965.6) hangs on ``clkbuf_3_1_0_core.internal_0.storage[29].gate.gated_clk`` (a buf_16 at (1,419.8, 1,939.1)) below its term clock gate at (1,579.7, 2,007.2), and its clock arrives 2.749 ns after the edge (the launch leads the capture by 0.099 ns; common-path pessimism gives 0.150 ns back). On the diagonal loop the launch ``core.boundary.held_value[11]`` at (753.6, 2,260.4) is on ``clkbuf_leaf_121`` of the register tree and the capture ``storage[1].term_diagonal[18]`` at (712.8, 2,249.1) on its own gated clock's ``clkbuf_2_1__f`` at (685.0, 2,256.7), below the gate at (775.2, 2,234.0).

The late change on f16's database
---------------------------------

The late stage (flow/late_change.tcl) edits the internal unit's two loop adders in place: for each component a mux4 picks the operand's bit below the shift, and2 gates combine it with ``round_enable`` and the forgetting enable, and an XOR and AND-OR gates (a21o, a21oi, nand2) take it into bit 0 of the compressed sum and into the carry to bit 1; inverters copy the operand bits that the mux reads. Those cells sit on the term loop's bit-0 carry. In the boundary unit no such edit is possible, since synthesis merged the carry-in with the compressor (trial late-2); the stage keeps the base's diagonal sum and XORs onto each of its 26 bits the flip term of the rounding (flow/late_rounding.sv): subtracting ``r = !c`` flips bit ``i`` when ``r`` is set and the compressor's half sums below ``i`` are all ones.

What the late change took of the margins, from the trials on f16's final database (each routed and extracted; runs/runs.csv):

.. list-table::
   :header-rows: 1

   * - trial
     - term loop
     - diagonal loop
     - what took it
   * - late-6 (ECO synthesis's cone copied in)
     - not read
     - -1.409 ns
     - the copied cone's depth and its cells' places (up to 227 um away), three fanout buffers in a chain
   * - late-11 (flip term, commit ``a820bac``)
     - +0.082 ns
     - -0.649 ns
     - term loop: the edits' loads on the operand nets (0.069 ns on ``last_imag[7]``'s path); diagonal loop: the XOR and its buffer (0.42 ns) and the correction's loads on the held values' copies (about 0.5 ns)

ECO revision: run f17
---------------------

Run f17's ECO half ran ``make signoff-eco``'s steps on f17's base (the ECO synthesis, the late stage of commit ``a820bac``, the stage of trial late-11, two ECO rounds of sizing and pin swaps, fill, GDS, the floorplan check, the scan shift simulation of every chain, the reset X-check and sign-off with signoff/abf_eco.toml). The stage added 564 cells, moved none and removed one (the gate that held ``round_active`` at 0), routed 671 nets again and left no routing or antenna violation after one antenna round; the ECO rounds resized or moved 16 base cells (sign-off's ``cells_moved``), for 580 changed against the 937 allowed.

.. list-table::
   :header-rows: 1

   * - step
     - term loop
     - diagonal loop
     - source
   * - base sign-off (f17, as f16)
     - +0.151 ns
     - +0.178 ns
     - sign-off's timing table
   * - late stage, extracted
     - +0.082 ns (trial late-11, the same stage on the same database)
     - -0.649 ns
     - the stage's summary and an OpenROAD session on its database and extraction
   * - ECO round 1 (sizing, pin swaps)
     -
     - -0.105 ns
     - eco_round1_summary.txt (worst slack, which is the diagonal loop's)
   * - ECO round 2
     -
     - -0.049 ns
     - eco_round2_summary.txt
   * - ECO sign-off
     - +0.206 ns (``core.internal_0.control_copy[1].control_register.q[4]`` to ``storage[30].term_real[15]``)
     - -0.049 ns (``core.boundary.shift_copy[0].select_register.q[0]`` to ``storage[1].term_diagonal[22]``; 4 of 24,552 endpoints miss, 0.095 ns in all)
     - sign-off's timing table, func, slow, extracted

The term loop keeps its margin: the late change took 0.069 ns of it at the stage (the edits' loads on the operand nets), and the ECO rounds, which size base cells too, gave more than that back. The diagonal loop does not: its worst path at sign-off runs from the shift select through a load that the stage handed to one of its fanout buffers (``late_fanout_buffer_7``, 0.39 ns), the base's own sum, and then the bit's XOR and buffer. The ECO revision therefore ends ``SIGNOFF FAIL abf_eco: 29 passed; failed: slack``; every other check, the equivalence of the late netlist to the ECO synthesis and the frozen pins, outline and clock tree among them, passed.

A third sizing round by hand on f17's ECO database (trial eco-f17c, flow/eco.tcl on a copy) read -0.174 ns after its routing, worse than its start, so more rounds of the same kind are no cure. Trials late-14 and late-15 (runs/runs.csv) moved the correction's loads off the held values' own nets and read -0.592 and -0.683 ns after the stage, the latter with the correction's own prefix now the worst (a nor3 at 0.07 pF, 1.24 ns). What is left is about 0.05 ns after two rounds, against the 0.4 ns that the XOR and its buffer add to a loop that kept 0.178 ns.

Both revisions on run f18
-------------------------

Run f18 laid the base out again on the RTL with the configuration crossing's mends (runs/crossing_mends.rst), from an empty build folder, with the flow of f16 and f17. Its sign-off gave the term loop +0.206 ns and the diagonal loop +0.507 ns: the boundary unit's placement differs from f16's, and its loop's worst paths start at the held value rather than the shift selects. The late stage ran on f18's final database twice. The first time (commit ``21fa4d7``) it read -0.272 ns extracted, and its sizing rounds stopped at -0.034 ns on two single-drive gates of the rounding correction whose nets had detoured in routing. The second time (e2, commit ``bce564a``), with a last pass that routes the changed nets globally before their detailed route, it read -0.116 ns, and the ECO rounds took that to +0.101 ns:

.. list-table::
   :header-rows: 1

   * - step
     - term loop
     - diagonal loop
     - source
   * - base sign-off (f18)
     - +0.206 ns
     - +0.507 ns
     - an OpenROAD session on sign-off's database and slow SPEF
   * - late stage (e2), extracted
     - +0.097 ns
     - +0.072 ns
     - an OpenROAD session on the stage's database and its extraction
   * - ECO round 1 (sizing, pin swaps)
     - +0.147 ns
     - +0.260 ns
     - the same on the round's database
   * - ECO round 2
     - +0.165 ns
     - +0.260 ns
     - the same
   * - ECO sign-off (e2)
     - +0.165 ns (``core.internal_0.control_copy[1].control_register.q[3]`` to ``storage[20].term_real[0]``)
     - +0.260 ns (``core.boundary.held_value[11]`` to ``storage[3].term_diagonal[24]``)
     - sign-off's endpoint slacks, func, slow, extracted

The late change took 0.109 ns of the term loop at the stage and 0.435 ns of the diagonal loop; the ECO rounds, which size base cells too, gave 0.068 and 0.188 ns back. The stage's worst path (-0.116 ns) ended in neither loop: it ran from ``held_value[11]`` through the base's sum, bit 24's XOR and buffer (0.46 ns) and the base's saturation logic into ``core.boundary.saturation``, and the first ECO round sized its last buffer.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - loop
     - base (f16, f17)
     - ECO revision (f17)
     - base (f18)
     - ECO revision (f18, e2)
     - taken by the late change on f18
   * - term loop (sign-off)
     - +0.151 ns
     - +0.206 ns
     - +0.206 ns
     - +0.165 ns
     - 0.041 ns (0.109 ns at the stage, before the ECO rounds)
   * - diagonal loop (sign-off)
     - +0.178 ns
     - -0.049 ns
     - +0.507 ns
     - +0.260 ns
     - 0.247 ns
