Eighth full pass, with the fanout split and the fresh SRAM targets
==================================================================

Run full-8 took the frozen RTL from placement to sign-off at commit ``aa81108``: ``make gds``, then the floorplan check, the scan shift simulation of the final netlist and ``signoff run --record`` on 8 jobs, every stage on 8 threads. Against run full-7 its tree splits every clock net over the kit's fanout limit of 8 (design review S21) and reads the SRAM taps' target from a fresh estimate in every round (S20). Synthesis, floorplan and placement are full-7's: their stamps hash the same inputs, so their outputs were copied from full-7's build folder and ``make`` began at the tree. The routing stage stopped on one antenna violation; the step that commit ``dbfe73d`` adds to that stage (S22) was then run on the failed database by a script of its own, with the stage's settings, and ``make`` went on from its result. Timing figures are at the slow corner unless named otherwise.

Tree
----

The tree took 24 minutes (full-7: 43). It split four root nets over 14 buffers and left no clock net over 8 loads.

.. list-table::
   :header-rows: 1

   * - figure
     - full-7
     - full-8
   * - register mean of ``clk``
     - 2.883 ns
     - 2.784 ns
   * - WNS, TNS
     - -0.195 ns, -5.384 ns
     - -0.175 ns, -11.174 ns
   * - hold buffers
     - 898 on 853 endpoints
     - 498 on 483 endpoints
   * - term loop
     - +0.698 ns
     - +0.691 ns
   * - SRAM clock leads
     - 0.90 to 1.37 ns
     - 0.87 to 1.09 ns (factor store 0.87 to 0.90, snapshot buffer 0.88 to 1.09)
   * - long-leaf repeaters
     - 10
     - 9
   * - clock nets over 8 loads
     - 4 (32, 32, 32, 16)
     - 0 (14 split buffers)
   * - port-register offset
     - -0.368 to +0.206 ns
     - -0.404 to +0.235 ns (limit 0.5 ns)

The SRAM tap rounds still moved 3 drivers in the eighth and last round, so the snapshot buffer's half B settled 0.1 to 0.19 ns past the plan's 0.9 ns.

Global and detailed routing
---------------------------

Global routing took 8 minutes with no overflow after the first route or any repair (23 design-repair buffers, 137 setup buffers, 54 hold buffers on 48 endpoints; 140 jumpers and 199 diodes in its antenna repair), and ended at WNS -0.232 ns, TNS -4.401 ns, hold +0.048 ns (fast) and term loop +0.225 ns.

Detailed routing reached no violation after 33 minutes (26,472 after the first pass). The antenna check then found 22 nets, and five rounds of diodes and rerouting left 4, 3, 2, 1 and 1: the stage stopped after 104 minutes with no routing violation and one antenna violation. The net left is the scan enable branch ``net40147``, which a ``sg13g2_buf_1`` drives 250 um up Metal2 to ``input_stage.pin_gate.gate/SCE``; the gate read 211.9 against 200 on Metal2. Each round had put a diode a few rows below the gate, and the router had joined every one to the gate's Metal2 through a Metal3 jumper, so none protected it (design review S22). A jumper round on the failed database inserted nothing. Trial ant-B moved one of those diodes beside the gate, with every other cell held, and routed the net again: no antenna or routing violation. Commit ``dbfe73d`` makes that the last step of the routing and ECO stages; run on the failed database it put one diode beside the gate and routed clean in 15 minutes, and its database took the place of the stage's result.

ECO
---

Extracted as sign-off extracts, the routed database read -0.600 ns (TNS -6.162 ns) at ``snapshot_buffer.half_b_0.macro/A_ADDR[6]``, 45 endpoints, with hold -0.005 ns (fast) and 3 pins over their capacitance limit. Round 1 buffered 4 nets in design repair, resized 2 capture flops for capacitance, repaired setup with 6 buffers, 20 resizes and 8 pin swaps, and added 30 hold buffers: 60 cells and 140 nets to route again. Once routed, with one antenna round (3 nets, then none), it read -0.113 ns (TNS -0.171 ns) and hold +0.049 ns (fast). The round took 37 minutes.

Round 2 stopped in its setup repair with RSZ-0074: a move built a tree from the global routes of ``snapshot_buffer.read_address[5]``, a net that round 1 had changed and whose guide reached one of its two pins, so round 1's database stood and the finish stage, the GDS and sign-off followed from it (below). Commit ``9e5651b`` limits the later rounds' setup repair to sizing and pin swaps (``-skip_buffering`` alone still unbuffered and cloned, and stopped the same way). Run by hand with that script on round 1's database, round 2 resized 5 cells and swapped 5 pins to +0.155 ns by its estimate, and routed its 10 nets again without routing violation; one antenna round left no antenna violation. The openroad session then stopped with a Tcl parse error (STA-0341) before the round's extraction, since the script's comment had been edited on disk while the round ran; the file parses whole. So no extracted or sign-off figure of round 2 stands here.

Sign-off of round 1's database
------------------------------

The finish stage and GDS followed. The floorplan check passed and the scan shift simulation of the final netlist passed. ``signoff run --record`` on 8 jobs wrote its figures to runs/signoff.csv and ended SIGNOFF FAIL with 27 checks passed and two failed: slack, on setup at the slow corner, and electrical, only because its six fanout pending rows no longer fail (removed).

.. list-table::
   :header-rows: 1

   * - figure
     - full-7
     - full-8 (ECO round 1)
   * - setup, func, slow
     - +0.150 ns
     - -0.113 ns, 3 endpoints (``input_stage.skid_valid`` to ``snapshot_buffer.half_b_0.macro/A_ADDR[6]``, TNS -0.171 ns)
   * - setup, typical and fast
     - +1.785 ns and +2.377 ns
     - +2.142 ns and +2.611 ns
   * - hold, worst
     - +0.016 ns (fast)
     - +0.049 ns (func and shift, fast, ``input_stage.pin_snapshot[29]`` into ``half_a_0.macro/A_DIN[24]``), +0.121 ns (typical), +0.224 ns (slow)
   * - fanout
     - 4 pins over 8
     - met, 8 at most
   * - clock-pin slew, typical
     - 76.6 ps
     - 90.8 ps (limit 150 ps)
   * - register mean latency and port skew, slow
     - 2.95 ns, 0.431 ns
     - 2.831 ns, 0.417 ns (limit 0.5 ns)
   * - DRC, LVS, routing, antenna
     - clean
     - clean
   * - IR drop, worst rail
     - 0.261 %
     - 0.263 % (3.15 mV, VDD)
   * - power on the workload (typical)
     - 115.1 mW
     - 114.9 mW
   * - RTL against the final netlist
     - passes, 17 of 38,575 compare points on random cycles
     - passes, every output, register, clock and reset proved

The term loop, read from sign-off's timing table of func at the slow corner, keeps +0.474 ns into the internal unit's 1,728 term-register data pins (``core.internal_0.last_real[15]`` to ``storage[30].term_real[20]``), against the 0.15 ns that the late change needs.

The setup miss is on half B's snapshot SRAM whose clock came 1.09 ns ahead of the mean at the tree (0.19 ns past the plan), which the address path pays for.

What is still open
------------------

- Setup at the slow corner, -0.113 ns after ECO round 1; round 2 with the fix of ``9e5651b`` has no sign-off yet.
- The routing step of ``dbfe73d`` and the ECO fix of ``9e5651b`` have run only by hand on this run's databases; a release run from an empty build folder is to carry them through ``make``.
- The SRAM tap rounds end still moving drivers; the snapshot buffer's half B came 1.00 to 1.09 ns ahead.
- Scan enable is buffered by the tree stage's design repair, which may still use ``sg13g2_buf_1`` there: ``fanout40158``, a ``sg13g2_buf_1``, drives the 250 um branch of S22. Full-7's worst slew was 2.26 ns at ``fanout40139/A`` (limit 2.51 ns); this run's is 0.136 ns, at an SRAM clock pin.
