Seventh full pass, with the shorter clock tree
==============================================

Run full-7 rebuilt the frozen RTL from an empty build folder at commit ``30ac094``: ``make gds``, then the floorplan check, the scan shift simulation of the final netlist and ``signoff run --record`` on 8 jobs. Against run full-6 its tree buffers every 250 um of trunk instead of 100 um (design review S19) and puts the long-leaf repeaters ahead of the SRAM clock taps, and its ECO estimates the nets that it changes on placement (S18). Every stage ran on 8 threads. Timing figures are at the slow corner unless named otherwise.

Synthesis to the tree
---------------------

Synthesis and placement are those of full-6, gate for gate, since neither stage's inputs changed: 76,285 cells with 10,457 buffers, 1,557,383 um2 of cell area, WNS -0.077 ns with ideal clocks. The tree took 43 minutes:

.. list-table::
   :header-rows: 1

   * - figure
     - full-6 (100 um)
     - full-7 (250 um)
   * - register mean of ``clk``
     - 3.266 ns
     - 2.883 ns
   * - WNS, TNS
     - -0.557 ns, -126.3 ns
     - -0.195 ns, -5.384 ns
   * - hold buffers
     - 1,203
     - 898 on 853 endpoints
   * - term loop
     - +0.259 ns
     - +0.698 ns
   * - long-leaf repeaters
     - 27
     - 10
   * - port-register offset
     -
     - -0.368 to +0.206 ns (limit 0.5 ns)

The tracker's correlator, the worst in full-6, left the list; the worst paths now run inside the boundary unit's recursion (``unit_a_code[0][1]`` into ``row_file[*].q_entry.q[28]``, -0.19 ns). The factor store's SRAMs came 0.90 to 1.03 ns ahead of the mean, but the snapshot buffer's six came 1.28 to 1.37 ns ahead, against the plan's 0.9 ns. Trial tree-7 on this placement printed the tap rounds: the target had been read from a mean of 2.459 ns just after a detailed placement, whose moved cells' nets had no parasitics, while every round then read 2.70 to 2.78 ns. The snapshot SRAMs settled on that early target (design review S20). Commit ``9b01191`` reads the target afresh in every round; trial tree-8 on this placement put all nine SRAMs 0.82 to 1.02 ns ahead, and kept the loop at +0.219 ns through global routing (trial grt-8).

Global and detailed routing
---------------------------

Global routing took 15 minutes with no overflow after the first route or any repair (129 hold buffers on 86 endpoints), and ended at WNS -0.203 ns, TNS -3.153 ns and hold +0.044 ns (fast). The term loop kept +0.239 ns (full-6: +0.027 ns), above the 0.15 ns that the late change needs. Detailed routing took 42.5 minutes to no violation (26,772 after the first pass), and two antenna rounds (25 and then 2 antenna nets found) left none, 74 minutes in all.

ECO
---

Extracted as sign-off extracts, the routed database read -0.708 ns (TNS -4.647 ns) at ``snapshot_buffer.half_b_0.macro/A_ADDR[6]``, 35 endpoints, with hold +0.042 ns (fast) and 4 pins over their capacitance limit. The worst endpoints are the snapshot SRAMs' address inputs, which the 0.4 ns of surplus lead (S20) takes from. Round 1 resized 4 capture flops for capacitance, buffered 8 nets in design repair, repaired setup with 5 buffers, 15 resizes and 4 pin swaps to +0.151 ns by its estimate, and added 3 hold buffers: 32 cells and 86 nets to route again. Once routed, with two antenna rounds (10 and then 2 diodes), it read -0.120 ns (TNS -0.288 ns, 9 endpoints, ``half_b_0.macro/A_ADDR[4]`` the worst) and hold +0.057 ns (fast). Round 2 resized 5 cells (12 nets routed again) and read +0.150 ns, hold +0.057 ns (fast), no capacitance, routing or antenna miss. The placement estimates of S18 ran both rounds to their end. The stage took 60 and 18 minutes.

Sign-off
--------

The finish stage and GDS followed. The floorplan check passed (8 of 8) and the scan shift simulation of the final netlist passed. ``signoff run --record`` on 8 jobs took 24 minutes and wrote its figures to runs/signoff.csv. It ended SIGNOFF FAIL with 26 checks passed and three failed: slack and clocks only because their pending rows (setup at the slow corner, clock-pin slew at typical) no longer fail, and electrical on fanout.

.. list-table::
   :header-rows: 1

   * - figure
     - full-5
     - full-7
   * - setup, func, slow
     - -0.163 ns, 29 endpoints
     - +0.150 ns (``input_stage.pin_snapshot[0]`` to ``snapshot_buffer.dup_event``)
   * - setup, typical and fast
     - met
     - +1.785 ns and +2.377 ns
   * - hold, worst
     - +0.012 ns (shift, fast)
     - +0.016 ns (func and shift, fast, ``scan_in[7]`` into the reciprocal), +0.209 ns (slow)
   * - clock-pin slew, typical
     - 158.11 ps, 4 pins over 150 ps
     - 76.6 ps worst, met
   * - register mean latency and port skew
     - 3.19 ns, 0.291 ns
     - 2.95 ns, 0.431 ns (limit 0.5 ns)
   * - fanout
     - met
     - 4 pins over 8: ``clkbuf_0_input_stage.pin_clk/X`` and ``clkbuf_0_input_stage.skid_clk/X`` drive 32 each
   * - DRC, LVS, routing, antenna
     - clean
     - clean
   * - IR drop, worst rail
     - 0.103%
     - 0.261% (3.13 mV, VDD)
   * - power on the workload (typical)
     - 118.0 mW
     - 115.1 mW (41.5 mW in the clock network)
   * - RTL check
     - passes
     - passes, 17 of 38,575 compare points on 20,000 random cycles

The term loop, read from sign-off's timing table of func at the slow corner, keeps +0.588 ns into the internal unit's 3,456 term-register data pins (``core.internal_0.last_imag[21]`` to ``storage[7].term_imag[5]``), against the 0.15 ns that the late change needs (full-5: -0.163 ns).

The fanout misses are the root buffers of two of the input stage's small clock domains. The tree stage does not split a clock driver over the kit's fanout limit that the tree builder leaves; that is the next change to the stage.

What is still open
------------------

- Fanout on 4 clock buffers of the input stage.
- The SRAM lead fix of commit ``9b01191`` (design review S20) has been tried through global routing only (trials tree-8 and grt-8); no routed run has it yet.
