Ninth and tenth full passes, with the settled SRAM taps
=======================================================

Both runs took full-8's frozen-RTL synthesis, floorplan and placement (their stamps hash the same inputs, so those outputs were copied and ``make`` began later), then ``make gds``, the floorplan check, the scan shift simulation of the final netlist and ``signoff run --record`` on 8 jobs, every stage on 8 threads. Timing figures are at the slow corner unless named otherwise.

Run full-9 (commit ``c5506b0``)
-------------------------------

Full-8's tree and global route (same stamps), then detailed routing through ``make`` with the gate-diode step of commit ``dbfe73d``. Detailed routing and its five antenna rounds repeated full-8 (22, 4, 3, 2, 1 and 1 nets left, 127 minutes); the stage then stopped at its first gate diode with the Tcl error "can't read block", since the routing stage has no global of that name (the ECO stage has, and full-8's hand run of the step defined it). No routed database was kept. Commit ``6b2c4c9`` has the step look the block up itself; trial gate-1 ran the routing stage's tail with that fix on full-8's failed routed database on 4 threads: one diode beside ``input_stage.pin_gate.gate``, 0 routing and 0 antenna violations, 30 minutes.

Run full-10 (commit ``2389d1b``): tree to sign-off
--------------------------------------------------

The tree stage of ``2389d1b`` judges a tried SRAM tap by its measured arrival, keeps each SRAM's best measured tap in the last round, settles the taps again after the term and port rounds, takes the SRAM clock buffers out of the tap lists, and bars ``sg13g2_buf_1`` from the scan-enable repair (design review S22, S23). The run's routing stage left no antenna net, so the fix of ``6b2c4c9`` does not change it.

.. list-table::
   :header-rows: 1

   * - figure
     - full-8
     - full-10
   * - tree time
     - 24 min
     - 47 min (beside full-9's routing)
   * - register mean of ``clk``, tree
     - 2.784 ns
     - 2.793 ns
   * - tree WNS, TNS
     - -0.175 ns, -11.174 ns
     - -0.226 ns, -14.554 ns (``core.boundary.recursion`` row file; the half B address path +0.397 to +0.690 ns)
   * - SRAM clock leads, tree
     - 0.87 to 1.09 ns
     - 0.86 to 0.93 ns (the last round of each settling moved no driver; worst error +0.050 and +0.037 ns)
   * - hold buffers, tree
     - 498 on 483 endpoints
     - 634 on 621 endpoints
   * - term loop, tree and global route
     - +0.691 and +0.225 ns
     - +0.391 and +0.054 ns
   * - global route
     - 8 min, overflow 0, -0.232 ns, hold +0.048 ns (fast)
     - 16 min, overflow 0, -0.351 ns (TNS -3.907 ns), hold +0.051 ns (fast)
   * - detailed route
     - 104 min, stopped on 1 antenna net
     - 66 min: 27,251 violations after the first pass, 0 after 50 min; 11 antenna nets, 0 after one round
   * - ECO, extracted routed database
     - -0.600 ns
     - -0.415 ns (``snapshot_buffer.half_b_2.macro/A_ADDR[1]``, 32 endpoints)
   * - ECO round 1
     - -0.113 ns
     - -0.016 ns, hold +0.053 ns (fast); 109 cells, 239 nets, 26 min
   * - ECO round 2
     - stopped (RSZ-0074)
     - +0.028 ns; 5 resizes, 5 pin swaps, 14 nets, two antenna rounds, 47 min

Sign-off of full-10
-------------------

The floorplan check passed (8 of 8; 60.7% of the L core: cells 1,729,566 um2, macros 771,633 um2), the scan shift simulation passed (9 chains, 1,725 shifts at 40 ns), and ``signoff run --record`` ended **SIGNOFF PASS** with 29 checks passed (frozen, rebuilt, levels, faults and record not applicable); its figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - full-10
   * - setup, func: slow, typical, fast
     - +0.028 ns (``snapshot_buffer.scan_subband[1]`` to ``half_a_1.macro/A_MEN``), +2.167 ns, +2.636 ns
   * - setup, shift: slow, typical, fast
     - +21.273 ns, +22.254 ns, +22.822 ns
   * - hold, both modes: slow, typical, fast
     - +0.228 ns, +0.125 ns, +0.053 ns (``input_stage.pin_snapshot[41]`` into ``half_a_0.macro/A_DIN[36]``)
   * - term loop (func, slow, from sign-off's timing table)
     - +0.453 ns over 1,728 term-register data pins (``core.internal_0.held_imag[7]`` to ``storage[35].term_imag[1]``)
   * - clock-pin slew, typical
     - 79.7 ps (limit 150 ps)
   * - register mean latency and port skew, ``clk``
     - 2.875 ns and 0.449 ns (slow, limit 0.5 ns), 0.285 ns (typical), 0.184 ns (fast)
   * - slew, capacitance, fanout
     - met in both modes at every corner; fanout 8 at most, capacitance 294.9 fF worst (300)
   * - DRC, LVS, routing, antenna
     - 0 markers on the 590 rules run, LVS clean (251,703 instances, 94,133 nets), 0 routing violations, 0 antenna nets
   * - IR drop
     - VDD 0.258 % (3.09 mV), VSS 0.070 %
   * - power on the workload (typical)
     - 114.9 mW
   * - RTL against the final netlist
     - every output, register, clock, reset and macro input proved equal

Sign-off's notes say plainly what it did not run: the kit's extra DRC rules (off above 10,000 cells) and the density check.

What is still open
------------------

- Setup keeps +0.028 ns at the slow corner: met, with little margin.
- The cell count is off plan (68,097 synthesized against about 30,000) and under the ceiling, in signoff/pending.
- The term loop read +0.054 ns at global route (full-8: +0.225 ns) before it came back to +0.453 ns in sign-off; the term capture rounds ended still moving 9 gates, since the SRAM wires are no longer taps for them.
- The run's synthesis and placement were copied from full-8 by their stamps; no run has yet gone from an empty build folder to sign-off at ``6b2c4c9``.
