abf integration notes
=====================

``abf`` is a flat hardened block in IHP SG13G2, with about 76,000 placed cells and nine kit SRAMs on an L-shaped outline. The channelizer, which feeds it, sits in the notch at the south-west corner. These notes are for the chip team that places, connects and times the block. The port contract is the interface specification, and the floorplan and clock plan give the derivations that are only summarized here.

Outline and notch
-----------------

All coordinates are in um, with the origin at the notch's south-west corner, which is also the corner of the bounding box.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - bounding box
     - 2,359.68 x 2,358.72 (5,565,824 um2)
   * - notch
     - 1,179.84 x 1,179.36 at the origin, 25.0% of the box
   * - east arm
     - x from 1,179.84 to 2,359.68, full height
   * - north arm
     - y from 1,179.36 to 2,358.72, full width
   * - block area, notch excluded
     - 4,174,368 um2

The outline is sized from the frozen netlist (block specification, section "RTL freeze") and keeps the notch at half the box in each direction. The die in our database is the L itself, so nothing of ours is placed or routed in the notch, and the abstract leaves it free on every layer (see Views below).

Pins
----

Every signal pin is 1 um deep into the block and 0.3 um wide, centred on a routing track. The snapshot, clock and reset pins face west into the notch, so the channelizer reaches them from inside it.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position
   * - notch edge, x = 1,179.84
     - Metal3
     - ``snap_*`` (199)
     - y from 20 to 1,119.36
   * - notch edge, x = 1,179.84
     - Metal3
     - ``clk``, ``rst_n``
     - y 1,129.38 (``clk``) and 1,149.54 (``rst_n``), next to the inner corner
   * - east edge, x = 2,359.68
     - Metal3
     - ``beam_*``, ``phase_*`` (76)
     - y from 583.90 to 1,774.82, centred on the notch's top
   * - north edge, y = 2,358.72
     - Metal2
     - ``ring_*``, ``scan_*`` (26)
     - x from 634.08 to 1,128.96, between the factor store's first two macros

The 303 signal pins are the ports of the interface specification.

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS. They are 3.2 um wide and run north to south over the whole L, one VDD and one VSS in every 75.6 um, at an offset of 13.6 um, which gives 31 straps of each net. The block uses no layer above TopMetal1, and TopMetal2 is the chip's.

- The chip's TopMetal2 straps are expected at the same 75.6 um pitch, each net at the x offset of its own TopMetal1 straps. They join ours with TopMetal2 to TopMetal1 vias where straps of one net cross, for example by ``add_pdn_connect`` in a macro grid over the block.
- The SRAMs' ``VDD!`` and ``VDDARRAY!`` are both on VDD inside the block. There is no second supply.
- The block's static IR drop is held to 3% of the supply on each rail, taken at those crossings, and the chip's own drop comes on top of it. Run f18's sign-off read 0.088% on VDD and 0.072% on VSS on this outline.

Fill and density
----------------

The GDS holds filler cells in every free site of the rows but no Activ, GatPoly or metal fill, so the chip's fill must cover the block. We leave fill to the chip because the kit's density rules are set over the whole chip and over 800 x 800 um windows that cross the block's edge. Alone, the block is below the kit's minimum density on every layer but GatPoly and above no maximum, so fill alone can meet the rules. The kit's density deck on the base's GDS (``make drc-full``, run drc-full-f18) gives:

.. list-table::
   :header-rows: 1

   * - layer
     - density in the block
     - kit's range
   * - Activ
     - 26.82%
     - 35% to 55%
   * - GatPoly
     - 17.66%
     - at least 15%
   * - Metal1
     - 21.56%
     - 35% to 60%
   * - Metal2
     - 11.05%
     - 35% to 60%
   * - Metal3
     - 13.37%
     - 35% to 60%
   * - Metal4
     - 11.25%
     - 35% to 60%
   * - Metal5
     - 6.45%
     - 35% to 60%
   * - TopMetal1
     - 6.26%
     - 25% to 70%
   * - TopMetal2
     - 0%
     - 25% to 70%

The rules on 800 x 800 um windows fail too (AFil.g2 in 8 windows, M1Fil.h in 10, and M2Fil.h to M5Fil.h in 25 each), so the fill must reach inside the L and not only around it. The slit rules pass, and so do the kit's extra rules, which the same runs include. The late change's GDS (run drc-full-e2) differs from the base's by at most 0.04 points on any layer and fails the same rules in as many windows. Fill adds coupling capacitance that the block's SPEF and timing models leave out. The margin against it is the slow corner's setup slack, +0.068 ns (+0.101 ns in the late change), so the chip's timing should be extracted with the fill in place.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - function
     - in ``func``
     - in ``shift``
   * - ``clk``
     - main clock
     - 137.5 MHz (7.272 ns)
     - 25 MHz
   * - ``ring_clk``
     - ring clock, asynchronous to ``clk``
     - 25 MHz
     - 25 MHz
   * - ``rst_n``
     - main reset, active low
     - asynchronous assert, release synchronized to ``clk``
     - held by the tester
   * - ``ring_rst_n``
     - ring reset, active low
     - asynchronous assert, release synchronized to ``ring_clk``
     - held by the tester
   * - ``scan_en``, ``scan_mode``
     - test controls
     - 0
     - 1

Port budgets count from the mean clock arrival at the block's registers: 2.6 ns in and out on the snapshot port, 3.6 ns on the beam port and the ``clk`` scan ports, 3.3 ns on the phase port and 16 ns on the ring. The chip's tree must allow for the block's own insertion delay, which the timing views give at each corner. The clock plan expects a register mean of about 2.52 ns at the slow corner on this outline, against 2.875 ns measured on the earlier outline in run full-10 and 2.822 ns in run f16's sign-off on this one.

``rst_n`` needs ``clk`` running to release. ``ring_rst_n`` must stay low for at least 2 ``clk`` cycles with ``clk`` running. After a main reset the block asks the ring for its configuration, so ``snap_ready`` rises only once ``ring_clk`` runs and the ring is out of reset. Otherwise ``ring_clk`` may stop between any two of its edges, during a transfer or outside one, and run again later. The main domain runs on, an update that has acted still reaches ``clk``, and the ring and its handshakes carry on when the clock returns. The ring's rules in the interface specification count ``ring_clk`` edges, so they hold across a stop.

Test
----

The block has 9 scan chains, 8 on ``clk`` and 1 on ``ring_clk``, never mixed, so no lockup latch is needed. ``scan_in[7:0]`` and ``scan_out[7:0]`` are the ``clk`` chains, cut to equal lengths, and ``scan_in[8]`` and ``scan_out[8]`` the ring chain (1,464 to 1,467 flops on each ``clk`` chain and 148 on the ring chain in run f18). All scan ports are on the north edge. In shift mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 25 MHz. ``scan_mode`` bypasses the reset synchronizers, so the tester holds both resets.

Revisions
---------

The block comes in two revisions, the base and the late change, which rounds the forgetting term to nearest (block specification, section "Late change"). The late change keeps the outline, pins, macros and clock tree of the base, so the abstract is the same, but each revision ships its own netlist, GDS, parasitics and timing views.

Software selects and tells the revisions apart through the register ring (interface specification, section "Register ring"). The ring's length and map are the same in both.

.. list-table::
   :header-rows: 1

   * - ring bit
     - field
     - base
     - late change
   * - 45
     - ``round_enable``
     - read back as written, no effect
     - rounding on from the next block boundary after the update reaches ``clk`` (interface specification, section "Register ring")
   * - 51
     - ``round_active``
     - reads 0
     - the ``clk``-side rounding enable

To find the revision, software writes ``round_enable`` as 1 with an update, captures until ``block_count`` shows that a block has started after the update reached ``clk``, and reads bit 51 of that capture. It reads 1 in the late change and 0 in the base. With ``round_enable`` at its default of 0 both revisions read 0, so the bit tells nothing until rounding has been asked for. Software that wants the base arithmetic in either revision leaves ``round_enable`` at 0. Rounding is supported with ``forget_shift`` 1 to 3 only; with ``forget_shift`` 0 software must leave ``round_enable`` clear, since the likelihood weight can then pass its 16 bits (design review S28).

Views
-----

The hand-off views of a revision are built by make into ``build/views/<revision>/`` and are not committed. ``make views`` builds the base from ``build/flow/final.odb`` and its GDS, and ``make views-eco ECO_FLOW_DIR=<folder>`` builds the late change from the final database in that folder. ``FLOW_DIR``, ``REVISION`` and ``VIEWS_DIR`` can be set on the command line. The flow's outputs are read and never rebuilt by this target, and every step stops when its input is missing. The base views were built from the final database and GDS of run f18, the signed-off RTL with the configuration crossing's mends (``make views`` in that run's checkout), and the views check passed 18 of 18: the netlist's 303 ports, the abstract's size (2,359.68 x 2,358.72 um), pins, supply straps (31 VDD and 31 VSS on TopMetal1) and L obstructions, six Liberty models with 305 pins and 426 setup and hold arcs each, three SPEF files of 93,205 nets and the two SDC files. The late change's views were built with ``make views-eco ECO_FLOW_DIR=build/flow_eco`` from the final database and GDS of f18's second late stage (e2, commit ``bce564a``), and the views check passed 18 of 18 on them: the abstract is identical to the base's, byte for byte, and the netlist, the SPEF (93,765 nets) and the Liberty models are the late change's own.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``abf.gds``
     - the flow's final GDS, with filler cells and no density fill
   * - abstract
     - ``abf.lef``
     - L outline, pins, TopMetal1 supply pins, obstructions on Metal1 to TopMetal1 over the L
   * - netlist
     - ``abf.v``
     - the final netlist without fill cells and supply ports, for timing and simulation
   * - physical netlist
     - ``abf_physical.v``
     - every cell, fill included, with VDD and VSS connected, for LVS
   * - parasitics
     - ``abf_<corner>.spef``
     - extracted from the routed database, one file per corner
   * - constraints
     - ``abf_func.sdc``, ``abf_shift.sdc``
     - the block's constraints by mode, as read on the final database
   * - timing
     - ``abf_<mode>_<corner>.lib``
     - one Liberty model per mode and corner

``make views`` ends with a check of the views against the database and each other (``scripts/check_views.py``): every view is present, the netlist has the database's ports, every one of them is a pin of the abstract on the database's shape and layer and a pin of each Liberty model, the abstract's ``SIZE`` equals the die box, its supply pins are the database's TopMetal1 straps, its obstructions and ``OVERLAP`` outline cover the L and neither the notch nor TopMetal2, each Liberty model was written at its own corner and has ``clk`` and ``ring_clk`` as clock pins with setup and hold arcs and clock tree paths, each SPEF lists every port, and each SDC has both clocks and its mode's case analysis. ``make check-views-fault`` removes ``snap_valid`` from a copy of the typical functional model and expects the check to fail.

Abstract
~~~~~~~~

A LEF macro has a rectangular ``SIZE``, which is the bounding box. We keep the notch outside the block's outline rather than obstructing it, because the channelizer sits there and the 201 pins on the notch edge are reached only from the notch side. A fully obstructed notch, which is what ``write_abstract_lef`` gives on its own, would leave those pins unreachable and put the channelizer on our obstructions, and it would take TopMetal2 as well, since OpenROAD obstructs every layer outside the die polygon. The abstract therefore carries:

- an ``OVERLAP`` obstruction of the L's two arms, which is the outline for placement tools that read it. A tool that ignores ``OVERLAP`` sees the bounding box and must be allowed the channelizer's overlap with it.
- obstructions of the same two arms on Metal1 to Metal5 and TopMetal1, and none in the notch or on TopMetal2.

The abstract has no antenna values, because OpenROAD writes none. The chip's antenna check cannot see the gates behind our pins, so the chip should put an antenna diode (``sg13g2_antennanp``) beside each of the block's inputs and beside each gate that the block drives before global routing.

Parasitics and timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The platform has one set of OpenRCX rules. Each corner's SPEF is extracted with them from the final database in a session of its own, with the capacitance scaled as the ECO stage and sign-off scale it. Resistance is not scaled.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
     - capacitance
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - x 1.12
   * - typical
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - x 1.00
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - x 0.88

The SRAM views are the kit's own Liberty, since the platform's copies give the outputs a capacitance limit that no cell meets.

The mode's SDC is read on the final database with the slow corner's SPEF and written back flat by OpenSTA, without ``set_driving_cell``. Its port budgets then refer to the register clock pin nearest the mean arrival at the slow corner, and no procedure is needed to find it. These flat files carry no comments, and the reasons for each exception stand in the block's own SDC.

Each Liberty model is written by ``write_timing_model`` in an OpenROAD session that loads only its corner's libraries, reads the flat SDC of its mode and then the corner's SPEF. One corner is loaded at a time, because with several loaded the fast model takes the slow corner's clock to output and hides hold misses at the top. The driving cell is left out because the model would count it into every arc. The model is written before any other timing command in its session, since after a timing update with the SDC's output loads in place it kept those loads in its output arcs (0.08 ns more on ``beam_valid`` in a trial on the placed database of commit ``1946775``).

What the models leave out:

- clock uncertainty, derates and the SDC's port delays and loads. The chip applies its own, and the output arcs are tables over the load.
- arcs on ``scan_en`` and ``scan_mode``, which both modes hold by case analysis. A capture mode with ``scan_en`` low and ``scan_mode`` high is not modelled.
- hold arcs on the resets, which both modes set aside. ``rst_n`` and ``ring_rst_n`` keep setup arcs only.
- power and noise data. ``VDD`` and ``VSS`` appear as input pins without arcs.

The chip times normal operation with the ``func`` models and scan shift at 25 MHz with the ``shift`` models. The two differ in the reset arcs, since ``scan_mode`` takes the resets straight to the flops, and elsewhere by less than 1 ps in a trial on the tree database of commit ``1946775``.
