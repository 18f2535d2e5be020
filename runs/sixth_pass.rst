Sixth full pass, stopped in the ECO
===================================

Run full-6 rebuilt the frozen RTL from an empty build folder with ``make gds`` at commit ``b382b1c``, whose tree stage brings the held values onto the term loop's launch side, hangs the internal unit's term clock gates for a capture lag and puts repeaters on long clock leaves (design review S9, S16 and S17). Synthesis to detailed routing ran at that commit on 8 threads. The ECO stage failed in its first round, ran again with the ECO script of commit ``8828419``, and that second attempt ended unfinished when the machine was replaced, so this run has no sign-off. Timing figures are at the slow corner unless named otherwise.

Synthesis to the tree
---------------------

Synthesis gave 64,497 cells without buffers, and placement ended with 76,285 cells (10,457 buffers) at WNS -0.077 ns with ideal clocks (full-5: -0.029 ns, 76,282 cells). The tree's setup repair reached -0.059 ns; its hold repair then put 1,203 buffers on the term loop's inputs and elsewhere, and the stage ended at WNS -0.557 ns and TNS -126.3 ns, with every worst path in the tracker's pilot correlator. The term loop kept +0.259 ns (full-5: +0.038 ns). The register mean of ``clk`` stood at 3.266 ns, and 27 clock pins got long-leaf repeaters.

The correlator's paths leave and reach the tree near its root, so they share almost none of its 3.27 ns and read no common-path credit (0.00 ns). With 5% derates on each side, such a path loses about 0.3 ns to the tree's length alone. The tree is long because the stage buffers every 100 um of trunk and balances the gated branches with delay chains up to 15 deep (design review S19).

Global and detailed routing
---------------------------

Global routing took 14 minutes with no overflow and ended at WNS -0.227 ns, TNS -3.386 ns and hold +0.047 ns (fast). The term loop kept +0.027 ns, split by startpoint:

.. list-table::
   :header-rows: 1

   * - from
     - worst slack into the term registers
   * - ``held_*`` values
     - +0.35 ns
   * - operand control copies
     - +0.03 ns
   * - ``last_*`` values
     - +0.08 ns
   * - ``factor_store.load_*``
     - +0.13 ns

The held values, the worst in full-5's sign-off at -0.163 ns, gained 0.5 ns from their lead. The loop as a whole still keeps less than the 0.15 ns that the late change needs (design review S11). Detailed routing took 41.6 minutes, from 28,498 violations after the first pass to none, and the antenna rounds left no violation.

ECO
---

The first round estimated the nets that it changes on the routed database's global routes, as in run full-5. The incremental global route of those nets reported GRT-0304 on the primary input ``in_subband[3]``, and the setup repair then ended with signal 11 (the log was lost with the machine). Full-5's second round had already stopped on route guides that miss a resized cell's moved pin (RSZ-0074). Commit ``8828419`` makes every round estimate the nets that it changes on placement and read the extraction over the rest (design review S18). The stage started again with that script at about 06:25 and had not finished its first round when the machine was replaced; none of its results survive.

Trials at the tree
------------------

While this run routed, trials tested the tree stage on full-5's and full-6's placements (rows tree-1 to tree-5 in the runs table). Placing the long-leaf repeaters ahead of the loop's settling kept the loop at +0.396 ns at the tree (tree-4), and a ``sg13g2_buf_16`` every 250 um of trunk brought the register mean from 3.25 to 2.87 ns, the tree's WNS from -0.557 to -0.138 ns and its hold buffers from 1,257 to 888 (tree-5). In tree-5 the snapshot buffer's SRAMs ended 1.31 ns ahead of the mean. That was first put down to a repeater placed after the SRAM clock taps, and commit ``30ac094`` took both changes into the flow with the repeaters ahead of the taps; run full-7's tree showed the same leads, and trial tree-7, which printed the tap rounds, found the cause: the taps' target came from a mean read after detailed placement on stale parasitics, 2.46 ns against 2.70 ns once estimated again.

What is still open
------------------

- Sign-off of a routed run with these tree changes (run full-7).
- The term loop's margin: +0.027 ns at global route against 0.15 ns.
- The ECO with placement estimates, which no routed run has completed yet.
