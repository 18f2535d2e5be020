Placement timing after the first placements
===========================================

The first placements (runs/first_placement.rst) missed setup by 6.7 ns, and place-11 misses by 0.64 ns. We read the worst paths of base-6 again with the wires taken out, which left a WNS of -1.35 ns, so most of the loss came from placement and buffering and the rest from logic depth in the boundary unit, the internal unit's term loop and the tracker. All runs below are at the slow corner with scan flops, clock gates, 5% derates, 0.22 ns setup uncertainty and ideal clocks.

Causes
------

- Flat optimization merged the RTL's fanout copies. The internal unit has six copies of its 37-bit read select and three copies of its saturation, but the netlist held 71 select flops instead of 222, so each select flop drove all 48 lanes.
- ``repair_design`` built every fanout tree from ``sg13g2_buf_1``. On the term loop of base-7 three buffer levels after the select flop cost 2.0 ns, and five after the saturation another 2.2 ns.
- Global placement was not timing-driven, and the place stage repaired no timing.
- The term loop ran from the select flops through the 36-way read mux, the forgetting shift, the adder and the saturation back to 36 registers per bit. Those registers take about 400 x 500 um, so each loop path crossed the whole store twice.
- The boundary unit formed a 17 x 17 product and wrote it into a row file, or fed it back as the next multiplicand, in one cycle. That is 35 to 40 gates, 8.0 ns without wires.

Fixes
-----

- The copies are now modules of their own, kept apart until mapping (``synth_replicas`` in the flow settings), and the synthesis report counts them with their unit.
- ``sg13g2_buf_1`` is left out of repair. Global placement is timing-driven. The place stage runs ``repair_timing`` after ``repair_design``, with a 0.1 ns margin.
- The internal unit reads each term a cycle ahead of its update and forwards the value just written when two updates name one term (specification, term loop). Its operand controls come from six copies, and each saturation copy feeds six term registers.
- The boundary unit precomputes the Booth digits of its multipliers, splits each product into a carry-save stage and a final add, and reads its diagonal a cycle ahead like the internal unit.

Two other ideas did not help. ABC with a delay target (``ABC_DELAY=6500``) gave the same netlist within 0.2% of area, since ABC's own timing model sees no path over the target. ``repair_design -buffer_gain`` had not finished after 17 minutes and was stopped.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - WNS after design repair (ns)
     - WNS placed (ns)
     - TNS placed (ns)
     - term loop (ns)
     - boundary (ns)
   * - base-7
     - base flow
     - -6.72
     - -6.72
     - -19,913
     - -6.72
     - about -6
   * - place-8
     - kept copies, timing-driven placement, no buf_1, timing repair
     - -2.17
     - -1.46
     - -2,543
     - -1.74 (before timing repair)
     - -2.17 (before timing repair)
   * - place-9
     - and the early term read
     - -2.27
     - -2.05
     - -1,564
     - -0.77
     - -2.05
   * - place-10
     - and copied operand controls, the boundary unit's change in progress
     - -1.73
     - -1.41
     - -345
     - -0.53
     - -1.41
   * - place-11
     - and the boundary unit's change complete, chained rebuffers removed after timing repair
     - -1.01
     - -0.64
     - -514
     - -0.44
     - -0.59

place-10 took the boundary unit's RTL as it stood when the run started, which passed the bench and the trace compare. place-11 is the committed RTL. Its worst paths by unit, after detailed placement::

    core.combiner               6 endpoints  -0.639  core.combiner.lane_partial_imag[43]/D
    core.boundary             116 endpoints  -0.587  core.boundary.recursion.sample_code[20]/D
    core.internal_0 (terms)  1701 endpoints  -0.437  core.internal_0.storage[11].term_imag[13]/D
    core.internal_0            85 endpoints  -0.347  core.internal_0.last_imag[13]/D
    tracker                   276 endpoints  -0.247  tracker.correlator.accumulator_imag[248]/D

The boundary unit's diagonal loop meets timing in place-11, and the internal unit's loop starts at a copy of the operand control.

Timing repair strung chains of ``rebuffer`` cells on some paths (25 in series, 2.9 ns, on the diagonal loop of place-10). The place stage now removes every rebuffer that drives or is driven by another one and repairs the design again. On the database of place-10 that alone took WNS from -1.41 to -1.16 ns and TNS from -345 to -307 ns, and a further ``repair_timing -skip_buffering`` reached -1.12 ns. place-11 removed 252 of them.

Still open
----------

- The placed WNS of -0.64 ns misses the -0.36 ns allowed at placement, and the internal unit's term loop misses the 0.15 ns it must keep for the late change by 0.59 ns.
- Removing the 362 chained rebuffers of place-9 without a design repair afterwards made it worse (-2.57 ns), so the repair after the removal is needed.
- Detailed placement after timing repair lost 0.3 ns in place-10 and 0.7 ns in place-9.
- The flow to placement takes 32.5 minutes on 8 threads in place-11 (43 in place-10), most of it in timing repair, so the CI flow lane is over its 20-minute aim.
- Placed utilization is 56.3% of the L core in place-11, above the floorplan check's band of 52 +/- 4%, since repair adds 11,110 buffers to the 52% of the synthesized netlist. The check fails on it, and the item is listed as pending.
- Cells: 63,737 synthesized at P = 1 (buffers aside), 75,525 placed and 11,110 buffers, against the plan's 30,000.
