First pass through the back end
===============================

We took the placed database of 13:37 (base-7 flow, 81,761 cells, setup WNS -6.7 ns at placement) through the new back-end stages on 8 threads. The clock trees, the SRAM clock offset and hold repair work. Global routing ended with a small overflow at the B channel's mouth, and detailed routing did not converge in the time we had, so no routed database, GDS with signal wires or full sign-off came out of this pass. Setup repair after the tree was left out (``CTS_SETUP_REPAIR=0``) because its first pass had not ended after 20 minutes at -8.5 ns.

Scan enable
-----------

Both modes hold ``scan_en`` by case analysis, so design repair never saw its fanout, and the placed database drove 11,557 pins from one net. The tree stage now lifts the case analysis for one ``repair_design``, which put in 2,055 buffers.

Clock trees
-----------

The tree builder's latency balancing padded the tracker's and the configuration capture's gated branches well past the rest, up to 29 buffers deep against 19 to 21 elsewhere::

    core.core_gate.gate branch         3,144 flops   3.23 to 3.44 ns (slow)
    tracker.loop.block_gate branch        48 flops   3.97 to 3.98 ns (slow)

The stage now takes delay buffers out of such branches, top first, while no register below moves more than 0.1 ns ahead of the mean. Without that tolerance it took out 11 buffers and brought the tracker's branches to 3.45 to 3.67 ns against a mean of 3.41 ns, and with it 14. The register mean is then 3.39 ns at the slow corner and 1.69 ns at the fast one.

The SRAM clock pins come off the tree before it is built. Each SRAM then gets a driver beside a tap of its own domain (the root tree for the snapshot buffer, the ``core_gate`` branch for the factor store) and a receiver beside its clock pin. The taps are chosen in rounds, each measuring the pin and correcting the wire estimate. A first version with one buffer and taps within 400 um reached only 0.06 to 0.77 ns on the factor store, whose branch has no early tap near the top edge.

.. list-table::
   :header-rows: 1

   * - SRAM
     - lead, slow (ns)
     - lead, fast (ns)
   * - factor 0, 1, 2
     - 0.87, 0.95, 0.89
     - 0.20, 0.43, 0.34
   * - half A 0, 1, 2
     - 0.89, 0.94, 0.91
     - 0.32, 0.36, 0.51
   * - half B 0, 1, 2
     - 0.92, 0.89, 0.92
     - 0.45, 0.32, 0.30

At the fast corner the lead is 0.2 to 0.5 ns, below the plan's 0.45 ns on most SRAMs, because the long wire from each tap does not shrink with the buffers. Hold repair covers it (1,311 buffers in the first run, 835 delay cells in the last), and hold ended at +0.084 ns (slow) and +0.075 ns (fast). The hold checks of the scan flops' ``SCD`` pins are timed in the functional mode too, since the Liberty gives them no condition, so the repair also covered the shift paths.

Global route
------------

The floorplan gives Metal1 to Metal5 the platform's tracks and then the cell grid's tracks on top, so every layer carried two interleaved sets and the global router saw a pitch of 0.24 um. The stage now keeps only the cell grid's set (0.48 um in x, 0.42 um in y).

With the adjustments that the sign-off tool's closing notes suggest for this kit at size, the overflow stayed in the thousands, almost all of it at the SRAM channels' mouths and through the SRAMs themselves, where vertical capacity is zero:

.. list-table::
   :header-rows: 1

   * - adjustments Metal2 to Metal5
     - iterations
     - overflow
     - Metal2 usage
   * - 0.65, 0.5, 0.15, 0.15
     - 10
     - 3,591
     - 53%
   * - 0.6, 0.2, 0.05, 0.05
     - 30
     - 619
     - 52%
   * - 0.45, 0.3, 0.1, 0.1
     - 30
     - 796
     - 48%
   * - 0.3, 0.2, 0.1, 0.1
     - 10
     - 99
     - 44%
   * - 0.3, 0.2, 0.1, 0.1
     - 30
     - 117
     - 44%

With the last setting, which is now the default, 116 of the 117 left are in the B channel's mouth (x 700 to 790 um, y 940 to 1080 um), where the placer put ``core.internal_0`` cells behind the 30 um soft blockage. A run with 100 iterations had not converged after 35. The picture ``backend_congestion.png`` marks them in red on the filled, unrouted layout. A deeper blockage, or no logic in that channel, is the fix, and it belongs to placement. A trial route may go on with ``GRT_ALLOW_CONGESTION=1``, as this one did. Antenna repair then placed 187 diodes in five rounds (234, 72, 6, 4, 1, 0 violations). The kit's SRAM LEFs give every input an ``ANTENNAGATEAREA``, so the checker sees the macro pins and no diodes were added beside them.

At global route the setup WNS read -9.38 ns and hold -0.089 ns (slow) and -0.036 ns (fast). Hold repair at this stage is off by default, because the incremental route after it ran for over 20 minutes without ending.

Detailed route
--------------

Detailed routing was stopped after its third pass::

    pass    violations    minutes
    0       49,413        31
    1       23,623        27
    2       20,949        28

Nearly all are Metal2 shorts and spacing (12,206 and 7,328 after pass 2). The global route put 2.0 mm of the 5.8 mm of wire on Metal2 and 2.4 on Metal3, and only 0.9 and 0.6 on Metal4 and Metal5. The light Metal2 adjustment that clears the channel mouths crowds Metal2 everywhere else, so the fix for the mouths is also the way to a higher Metal2 adjustment and a detailed route that converges.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - note
   * - ``cts``
     - 9
     - scan enable 1.4, tree 1.1, trim 2, taps 1.4, hold repair 1.6; without setup repair
   * - ``global_route``
     - 11
     - 30 iterations 9.6, antennas 1
   * - ``detail_route``
     - over 95
     - pin access 12, then 27 to 31 a pass; stopped
   * - ``finish``, ``gds``
     - 1 and 0.1
     - timed on the unrouted database

The finishing stage placed 158,990 fill cells and wrote the database, DEF and netlist, and ``flow/gds.py`` merged the kit's cell and SRAM layouts into a 261-cell GDS. A DEF without the top cell ``abf`` stops it, as it should. Both ran on the globally routed database, so the GDS has no signal wires. The standard-cell area after the tree and repair is 1,641,528 um2 in 88,826 cells, 13% above placement, and the floorplan check puts the routed utilization at 58.6%, outside its band of 52 +/- 4%.

Sign-off
--------

A sign-off run on that unrouted database showed the checks that need no wires. Lock, design, size, placement, macros, grid, bench, coverage, mutants, crossings, equivalence and goals passed. Structure failed on the ports ``scan_in[0]`` and ``scan_in[8]``, whose nets kept each other's names when the chains were swapped in placement (``input11615.A`` and ``input11623.A`` read as undriven). DRC found two breaks of NW.b1 (1.8 um of p-well between n-wells of different nets) under the factor store's bottom edge: one under the clock receiver of ``factor_0``, which sat in the row next to the SRAM at its clock pin, and one under a tie cell at the joint of ``factor_1`` and ``factor_2``. The receivers now go 9 um from the pin edge, which puts them 4.4 to 9.7 um clear of the SRAMs. A tree run after that change took 8 minutes and gave the same leads (0.87 to 0.95 ns slow, 0.20 to 0.51 ns fast) and a hold slack of +0.101 ns (slow) and +0.097 ns (fast) with the margin now at 0.1 ns. LVS passed all but the opens. Gate simulation failed the bench's saturation case on the synthesized netlist as well as the final one, so it is the old netlist against the current bench. Routing failed on opens, and every check that needs extracted wires (parasitics, slack, clocks, electrical, sdc, constrained, corners, exceptions, antenna, power, ir) could not run. The RTL check failed too, because the RTL has moved on since this netlist. Not checked: timing after routing, the IR drop at the TopMetal2 crossings, DRC and LVS of a routed layout, and the SRAM offset with routed wires.
