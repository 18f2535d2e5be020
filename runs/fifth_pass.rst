Fifth full pass, with the ECO stage in the make chain
=====================================================

Run full-5 rebuilt the frozen RTL from an empty build folder with ``make signoff``: the synthesis of ``1906f79`` (flops named after their registers) and, for the first time, the ECO stage between detailed routing and fill. Synthesis to the tree ran at commit ``4b321f9``. Global routing stalled and was restarted from the tree at commit ``041ba83``, and the ECO stage ran with the ECO script of commit ``4bb8cba``. Neither later commit touches a stage before global routing. Placement, the tree, repair and detailed routing ran on 8 threads, global routing on 6. Timing figures are at the slow corner unless named otherwise.

Synthesis to the tree
---------------------

Synthesis gave 68,144 cells (64,494 without buffers). With flops named after their registers, the gates are the same as before but the names differ, and the placer took a different course: placement WNS -0.029 ns with ideal clocks (full-4: +0.104 ns), 76,282 cells with 10,248 buffers. The tree ended at WNS -0.266 ns and TNS -5.68 ns (full-4: -0.089 and -0.13 ns), with the term loop at +0.038 ns (+0.165 ns). Its hold repair put 730 buffers on 822 endpoints (606 in full-4).

Global routing
--------------

The first global route needed 16 of its 30 extra iterations and ended with no overflow. The design and setup repairs also ended clean. The hold repair, with the tree's margin of 0.1 ns, found 395 endpoints under the margin although the worst stood at -0.011 ns, and inserted 407 buffers::

   [INFO RSZ-0046] Found 395 endpoints with hold violations.
       final |       0 |     407 |            0 |    +0.3% |   0.100 |   0.000 | core.internal_0.storage[35].term_real[23]/SCD
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   global_route: hold repair, overflow 0 after 20.4 min

The stage read an overflow of zero because the incremental route, let finish with congestion, writes no congestion report, and the stage counted the missing file as none. The antenna repair's reroute then ran for over 30 minutes inside FastRoute's maze routing without ending, and the stage was stopped. Commit ``041ba83`` makes each incremental route stop on congestion with an error and a report, and gives the hold repair at global route a margin of 0.05 ns, since the ECO now repairs hold on extracted wires (design review S14). The restarted stage took 17 minutes::

   [INFO RSZ-0046] Found 7 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   global_route: hold repair, overflow 0 after 15.2 min
   global_route: antenna repair after 16.3 min

It ended at WNS -0.221 ns, TNS -2.27 ns, hold +0.026 ns (fast), with the term loop at +0.047 ns (full-4: -0.144 ns, -1.77 ns and +0.033 ns). Detailed routing took 78 minutes (25,816 violations after the first pass, 108 after the fourth, none at the end), and two antenna rounds left no violation.

ECO trials on full-4's route
----------------------------

Before this run reached the ECO, trials on full-4's routed database tested the stage's changes:

.. list-table::
   :header-rows: 1

   * - trial
     - ECO round
     - result
   * - eco-5
     - rounds of their own sessions; a driver over its capacitance limit resized to the next drive
     - ``capture_a[18]`` to ``sg13g2_sdfrbpq_2``, no capacitance miss; the repair claimed +0.102 ns with 16 resizes and read -0.076 ns once routed
   * - eco-6
     - the repair estimates on global routes with the extraction read over them
     - design repair buffered both capacitance misses, setup repair stopped at 0.000 ns (12 buffers, 12 resizes), -0.001 ns once routed, hold +0.038 ns (fast), no DRC or antenna miss after one antenna round, 71 minutes on 4 threads

With the extraction alone, the resizer has no estimate for a net that it changes and takes it as bare pins (EST-0027), so eco-4 and eco-5 lost 0.09 and 0.18 ns in the route. Reading the extraction over a global-route estimate keeps the extracted values on every unchanged net and estimates the changed ones (design review S15). Each reroute broke one antenna ratio, and each round's antenna step mended it.

ECO of full-5
-------------

Extracted as sign-off extracts, the routed database read -0.553 ns (TNS -9.39 ns) and hold +0.036 ns (fast), with 7 pins over their capacitance limit. Round 1 buffered 8 nets in design repair, resized 4 capture flops of half A for capacitance, and repaired setup with 24 buffers and 25 resizes to +0.058 ns by its estimate. Once routed (151 nets, 25 minutes, one antenna round) it read -0.163 ns (TNS -2.41 ns), hold +0.053 ns (fast), no capacitance, routing or antenna miss.

The worst endpoints after round 1 are all term registers of ``internal_0``. Split by startpoint, the paths into them read:

.. list-table::
   :header-rows: 1

   * - from
     - worst slack into the term registers
   * - ``held_imag``
     - -0.163 ns
   * - operand control copies
     - -0.133 ns
   * - ``last_imag``
     - +0.075 ns
   * - ``factor_store.load_imag``
     - +0.092 ns

The forwarding path from the last values back to themselves, launched and captured on one branch, keeps +0.386 ns. The held values launch at 3.369 ns and the term registers behind their clock gates capture at 2.951 ns, so the clock alone takes 0.42 ns from the held paths. The loop's logic leaves more than 0.15 ns, and the margin is lost to the late launch of the registers that feed it against the early capture of the term registers (design review S11). Clocking the term registers later, or their sources earlier, is the next change to try at the tree; it has to be weighed against the early read from the term registers into the held values.

The second round stopped in its design repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place18744/X' and net 'net18744' at grid (1486800, 702000): found route to 6 pins, expected 7

The net drives three SRAM pin buffers and four antenna diodes, and its route guides miss one of those seven pins. The run went on from round 1's database (``eco_round1.odb`` copied to ``eco.odb`` by hand, then ``make gds``), and commit ``ed57d35`` limits the stage to one round until the guides are mended, so that ``make`` follows the path that this run took. The finish stage's own extraction, with the platform's rules at nominal, read setup +0.128 ns and hold +0.062 ns (fast).

Sign-off
--------

``signoff run --record`` on 8 jobs took 30 minutes and wrote its figures to runs/signoff.csv. It ended SIGNOFF FAIL with 24 checks passed. The floorplan check and the scan shift simulation of the final netlist passed (9 chains, 1,465 to 1,469 flops on ``clk`` and 158 on ``ring_clk``).

.. list-table::
   :header-rows: 1

   * - figure
     - full-4 (after trial eco-4)
     - full-5
   * - setup, func, slow
     - -0.027 ns, 2 endpoints
     - -0.163 ns, 29 endpoints (TNS -2.405 ns), all term registers of ``internal_0``
   * - hold, worst
     - +0.050 ns (func, fast)
     - +0.012 ns (shift, fast), +0.053 ns (func, fast)
   * - pins over 300 fF
     - 1 (318.6 fF)
     - none
   * - antenna nets
     - 1
     - none
   * - clock-pin slew, typical
     - 140.4 ps
     - 158.11 ps at ``capture_a[1]/CLK``, 4 pins over 150 ps
   * - port skew, ``clk``
     - 0.230 ns
     - 0.291 ns
   * - RTL check
     - 120 and 9 registers unpaired
     - passes, 17 of 38,575 compare points on 20,000 random cycles
   * - DRC, LVS, routing
     - clean
     - clean
   * - IR drop, worst rail
     - 0.094%
     - 0.103% (1.24 mV)
   * - power on the workload (typical)
     - 118.6 mW
     - 118.0 mW (44.4 mW in the clock network)

The checks antenna, electrical and rtl failed only because their pending rows no longer fail, and those rows are gone. The clock-pin slew at typical is a new miss. Its leaf net ``clknet_5_6_0_snapshot_buffer.capture_a_clk`` runs from its ``sg13g2_buf_16`` at (1372.8, 529.2) um to ``capture_a[1]`` at (1245.6, 139.9) um, about 520 um, and drives 4 capture flops and a clock relay, so the tree stage built one leaf over too long a span for this placement.

What is still open
------------------

- Setup on the term registers (-0.163 ns). The cause is the clock arrival difference between the held values and the gated term registers, described above, and the fix belongs to the tree stage.
- The ECO's second round, which needs route guides for every pin of a net that the first round's antenna step touched.
- The clock-pin slew on 4 pins of half A's capture flops.
