abf integration notes
=====================

These notes are for the chip team that places ``abf``. The port contract is the interface specification, and the floorplan and clock plan give the sizes that are only summarized here.

Views
-----

The hand-off views of each revision will be written into ``build/views/<revision>/`` by the make target ``views``. The flow's clock tree, routing and GDS stages are written but have not yet finished a run, so none of them is built yet. The hand-off holds:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``abf.gds``
     - from the routed database, with fill
   * - abstract
     - ``abf.lef``
     - L outline, pins, TopMetal1 supply straps, obstructions on Metal1 to Metal5
   * - timing
     - ``abf_<corner>.lib``
     - one Liberty file per corner, each written in a session of its own
   * - netlist
     - ``abf.v``
     - the final netlist, with scan
   * - parasitics
     - ``abf_<corner>.spef``
     - extracted from the routed database
   * - constraints
     - ``abf_func.sdc``, ``abf_shift.sdc``
     - the block's own constraints by mode

Both revisions, the base and the late change, ship with their own views. The late change keeps the outline, pins, macros and clock tree of the base.

Outline and pins
----------------

The block is an L. The channelizer sits in the notch at the south-west corner, and the block's snapshot pins face it along the notch's east side. Beam and phase pins are on the east edge, and ring and test pins on the north edge. Nothing of ours is placed or routed in the notch. The outline is fixed at RTL freeze.

Clocks and resets
-----------------

``clk`` runs at 137.5 MHz. ``ring_clk`` runs at 25 MHz and is asynchronous to ``clk``. Port budgets count from the mean clock arrival at the block's registers: 2.6 ns in and out on the snapshot port, 3.6 ns on the beam port, 3.3 ns on the phase port and 16 ns on the ring. The block's clock latency is reported with each run and must be balanced by the chip's tree.

The resets assert asynchronously and are released inside the block. ``rst_n`` needs ``clk`` running to release, and the first snapshot is accepted only after the block has fetched its configuration from the ring, so ``ring_clk`` must run and the ring must be out of reset.

Power
-----

The supply pins are the block's TopMetal1 straps, VDD and VSS, which run north to south at a 75.6 um pitch over the whole L. The chip's TopMetal2 straps must cross them at a 75.6 um pitch. The block's static IR budget is 3% of the supply on each rail, taken at those crossings, and the chip's own drop comes on top of it. TopMetal2 is the chip's, and the block has no signal above Metal5.

Test
----

The block has 9 scan chains, 8 on ``clk`` and 1 on ``ring_clk``, with their ports on the north edge. In shift mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 25 MHz. ``scan_mode`` bypasses the reset synchronizers, so the tester holds both resets.
