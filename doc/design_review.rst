Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and later by a second reading of the plan. Each row is a failing case that they could show, the fix now in the specification, and the test or run that covers it. A row whose test has not run yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One antenna, pilot equal to the input, k = 6. With the forgetting term on the weights the mean recursion settles at half the least-squares weight, and the a priori error stays near half the reference.
     - serious
     - Weights take no forgetting term. A per-slot enable decoded with the read select zeroes the shifted operand, and the late change's carry-in includes the enable.
     - model convergence study (document "Convergence"); bench run ``interferer``
   * - R2
     - Single-port factor macros need 15 write-backs and 15 reads per sub-band change. Done serially at P = 2 this gives 10,240 cycles per block, over the old bound of 9,792.
     - serious
     - The swap is overlapped word by word with the last and first snapshots. A sub-band change costs at most 36 cycles at P = 1, and at P = 2 between sub-bands of eight snapshots or more (576 per block), and the update rate is bounded separately.
     - bench ``workload`` figures and the two goals in the limits
   * - R3
     - Constant phase offset, gains 1/8 and 1/128. Sixteen block-end steps on the same stale error move the phase by about 2.9 times the offset, and the error grows about 1.9 times per block.
     - serious
     - Frame f is stepped when its correlation completes, with its error corrected by the difference between the prediction used and the loop's own trajectory.
     - bench run ``phase_step``
   * - R4
     - k changes from 4 to 8 through the ring and the capture lands at operation 20 of 36, so one triangle mixes two forgetting factors and the model cannot say which.
     - serious
     - A captured word takes effect at the next block start, and the model applies it from that block.
     - bench run ``config_midblock``
   * - R5
     - Sub-band 7 of frame 4 is dropped. If "full" means 16 in every counter the input deadlocks, and if it means 256 writes every later block is shifted by one frame.
     - serious
     - Frame start is authoritative, the address is {sub-band, frame}, halves swap on the 17th frame start, a written map per half is skipped at read-back, and a double write sets a sticky error.
     - bench run ``snapshot_faults``
   * - R6
     - One ring write then a ring reset makes a toggle crossing load defaults mid-block, and two writes then a main reset show no edge, so nothing is reloaded.
     - serious
     - Four-phase request and acknowledge, capture on a rising synchronized request, and one capture after every main reset release before ``snap_ready`` rises. Status crosses the same way.
     - bench run ``ring_handshake``
   * - R7
     - ``ring_rst_n`` rises before edge E0, the release synchronizer holds the ring through E2, and a host shifting from E1 loses two bits.
     - serious
     - The interface specification states that the ring leaves reset on the third ``ring_clk`` edge and that earlier accesses are ignored.
     - bench run ``reset_ring``
   * - R8
     - An empty pilot mask or blanked input gives a zero correlation. A vectoring CORDIC reads about 100 degrees each frame and the frequency integrator ramps.
     - serious
     - Below a ring threshold, or with an empty mask, the detector outputs zero, the loop holds, the NCO coasts and ``phase_lock`` drops.
     - bench run ``zero_input``
   * - R9
     - P = 1 at slow-corner delays: the plain term loop is about 7.0 ns of the 7.272 ns period, and a 4-bit shift field makes it 7.29 ns.
     - serious
     - Replicated one-hot selects, a 2-bit shift field (one mux4), a 3:2 compressor ahead of one prefix adder, buffered saturation select, and P = 2 in reserve. The stored term is read a cycle ahead of its update, so the read mux is outside the loop (specification, term loop). 0.15 ns is kept for the late change.
     - placed timing of the loop paths in the record "Placement timing after the first placements": +0.49 ns on the internal unit's term loop and no failing path in the boundary unit in run place-12; trace compare against the plain loop units; after routing in run full-1 the term loop reads -0.39 ns at the slow corner, 0.33 ns of it clock skew (record "First full pass to GDS"; open)
   * - R10
     - A_DIN hold of 1.05 ns at the slow corner against a 0.64 ns clock offset and 0.34 ns clock to output leaves -0.12 ns on 528 inputs.
     - minor
     - Macro clock pins about 0.9 ns ahead of the register mean, or one delay cell per data pin. Hold and tie cells are allowed in the channels.
     - hold at the three corners in the sign-off run of full-1: the worst hold paths end on flops, none on an SRAM input; the misses left are on scan paths such as the one into ``input_stage.snap_ready`` (open)
   * - R11
     - 1,050 - 250 - 784.48 leaves 15.5 um in the east arm, which a 17.5 um core margin removes.
     - minor
     - The east arm's width is a floor, the lane narrows to about 200 um, and the synthesized area sizes the north arm.
     - floorplan check script
   * - R12
     - On base silicon ``round_enable`` reads back as written, so software believes rounding is on.
     - minor
     - Status bit ``round_active`` reports the ``clk``-side enable and is 0 in the base.
     - bench run ``revision``
   * - R13
     - The locked ``cells = 60000`` lets 90,000 synthesized cells pass the size check.
     - minor
     - No change. The locked figure is a ceiling at twice the estimate because synthesis settings alone move the count by half. The 30,000 target is held by the placed-cell count and P, and reported with its run.
     - placed-cell count in runs/runs.csv: 64,401 synthesized and 76,188 placed with 9,184 buffers in run place-12, off the plan and listed in signoff/pending
   * - R14
     - 9,792 = 272 x 36 admits 38.25/P cycles per update.
     - minor
     - Two goals: update_cycles x P at most 36, and block_cycles - 256 x update_cycles at most 576.
     - bench ``workload`` figures and the two goals

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Half A is processed and half B fills. Frame 16 loses one snapshot, so only the 17th frame start shows that B is complete. The block sees that frame start one cycle after accepting it, and a second snapshot is accepted in the next cycle, with both halves occupied and one pin register.
     - serious
     - A second 198-bit skid register behind the pin register. ``snap_ready`` falls on the 17th frame start and both accepted snapshots are kept until the other half is free.
     - bench run ``snapshot_faults``
   * - S2
     - A ring update raises the request, the first ``clk`` synchronizer flop samples it, and a ring reset then clears the request and the shadow asynchronously. The value already in the synchronizer produces a rising request, so ``clk`` captures defaults or a mixed word.
     - serious
     - ``ring_rst_n`` is synchronized into ``clk``, blocks captures, and clears the shadow through a ``clk`` register one cycle later, so the shadow never changes during a capture.
     - bench run ``ring_handshake`` (update then ring reset at several offsets)
   * - S3
     - The late change needs a pending flop for ``round_enable``, an active flop and status flops, but synthesis removes the pending and status flops of an unused bit in the base, so the change would need three or more new flops against the allowed one.
     - serious
     - The base keeps the pending flop and the status path's flops through synthesis. The late change adds only the active flop.
     - the synthesized netlist of run base-7 holds ``round_enable_pending``, ``status_hold[3]`` and ``ring_status[3]`` (read from the netlist, no CI check yet); frozen check of the late change (not run yet)
   * - S4
     - With saturated input, the overlap of the last snapshot of a block with the first of the next lets old-block term updates and loop steps run with a configuration that applies only from the new block.
     - serious
     - When a captured configuration is waiting at a block boundary, the commit of the new block's first snapshot, which takes the word, waits until the old block's term updates and loop steps are done. Other blocks keep the overlap.
     - bench run ``config_midblock``
   * - S5
     - A net to a pin edge that faces away from its driver, or into a channel closed at one end, must be routed round the whole macro stack, while every placement estimate draws it straight through the macros. In run full-1 this gave 1.8 ns of slew on SRAM inputs, 312 fF on SRAM outputs, setup misses of 2.7 ns on the read address and clock leaves of 644 ps, none of them visible before routing.
     - serious
     - A buffer in front of every SRAM signal pin, design and timing repair again on global-route parasitics, and clock nets that cross a macro rebuilt through the channel mouth in the tree stage, which stops if one is left.
     - run full-2 (record "Second full pass"); trial place-14
   * - S6
     - The first row under the factor store lies 2.18 um below it with its n-well side up, so the fill cells' n-well comes within 1.6 um of the SRAM's and breaks NW.b1 (1.8 um).
     - moderate
     - A row whose n-well faces a macro edge within 2.5 um gives up its sites along that macro.
     - run full-2's DRC
   * - S7
     - The 120 um B channel and the corner where the bus lane turns over A2 carry more routes than their tracks, and global routing ended with 108 overflows in run full-1.
     - moderate
     - Channels of 140 um and a soft blockage 60 um deep over A2's pin edge at the lane.
     - global route of trial place-14 and run full-2, no overflow
   * - S8
     - The shift-mode SDC timed the resets as synchronous inputs, so a removal check from ``rst_n`` to the reset synchronizer failed by 0.26 ns, although the tester moves the resets only with the clocks stopped.
     - minor
     - The resets are asynchronous inputs in both modes, bounded by a maximum delay with no hold or removal check.
     - sign-off timing on the layout of full-1 with the new SDC
   * - S9
     - The tree builder joins the operand-control copies that launch the term loop and the gated term flops only at the core gate, and clocked the copies 0.3 ns after the term flops, so the loop that kept +0.49 ns with ideal clocks failed sign-off by 0.19 ns (run full-2) against the 0.15 ns it must keep for the late change.
     - serious
     - The 30 control flops, whose own inputs have 3.8 ns to spare, get buffers of their own hung ahead of the register mean; since commit ``b382b1c`` the 96 held-value flops join them, at a lead of 0.6 ns, and the term clock gates hang for a capture lag of 0.25 ns (S17).
     - run full-4: the loop at +0.011 ns in sign-off (from -0.194 ns), so it no longer fails, but it keeps less than 0.15 ns (S11); run full-6: held values +0.35 ns at global route, against -0.163 ns in full-5's sign-off
   * - S10
     - Chain ends and capture flops of half A in the east arm arrived up to 0.68 ns after the register mean, and sign-off holds registers on port paths within 0.5 ns (0.603 ns in run full-2).
     - moderate
     - The tree stage moves a leaf whose port registers arrive more than 0.3 ns late to an earlier tap and reports the spread.
     - run full-4: port skew 0.230 ns in sign-off
   * - S11
     - The term loop keeps +0.011 ns in sign-off (run full-4) against the 0.15 ns that the late change needs. Its paths start at the held and last values, the control copies and the factor store's load register, and the last values also close the loop on themselves, so clock skew cannot give the margin.
     - serious
     - Useful skew at the tree: the held values and control copies launch 0.6 ns ahead of the register mean and the term clock gates hang 0.25 ns after it (S9, S17), on the shorter tree of S19. Before that, two restructures of the loop, proved equal to the frozen unit, gained at the tree (+0.291 and +0.318 ns) but kept only +0.092 and +0.006 ns at global route, where about 1.8 ns of repair buffers and muxes still follow the carry and the wires between the storage groups take the rest, so they were not merged. The margin needs placement that keeps the loop's registers and logic together.
     - run full-4, trials loop-1 and loop-2, run full-6 (+0.027 ns at global route, the control copies the worst), run full-7: +0.588 ns in sign-off, met
   * - S12
     - An ECO on the routed database stopped with DRT-1010 on wires at SRAM and port pins whenever the same session had extracted the database, and read from the DEF it lost its route guides and routed every net again.
     - serious
     - The ECO reads the routed database and extracts in sessions of its own, on the kit's rules scaled per corner as sign-off does.
     - trials eco-1 to eco-4 on run full-4 (record "Fourth full pass and the ECO on its routed database")
   * - S13
     - Synthesis named each flop after the alias of its net that ``opt_clean -purge`` keeps, so the RTL check could not pair 120 registers and left 462 next states unproved.
     - moderate
     - Flops are tagged with their registers before the purge and renamed after flattening, with the same gates.
     - RTL check on the synthesized netlist of commit ``1906f79`` and on full-4's placement so renamed; no routed run yet
   * - S14
     - The global route's incremental routes after each repair were let finish with congestion, and in that mode the router writes no congestion report, so the stage read an overflow of zero from a missing file. In run full-5 the hold repair (407 buffers at a margin of 0.1 ns) left the route congested (GRT-0115) and the antenna repair's reroute then ran for over 30 minutes without ending.
     - serious
     - The incremental routes stop on congestion with an error and a report, which stops the stage. The hold repair at global route keeps 0.05 ns (10 buffers in full-5), and the ECO repairs hold again on the extracted wires.
     - run full-5 (global route restarted from its tree)
   * - S15
     - The ECO's repair read only the extraction, so the resizer had no estimate for a net that it changed and took it as bare pins (EST-0027). It claimed +0.102 ns in trial eco-5 and read -0.076 ns once routed, and its design repair left a capture flop at 318.6 fF.
     - serious
     - The round estimates on the global routes and reads the extraction over them, so unchanged nets stay extracted and changed nets are estimated. A driver still over its capacitance limit is resized to the next drive of its family, and rounds repeat until setup, hold and capacitance are met.
     - trials eco-5 and eco-6 on run full-4's route; run full-5. The global-route estimates were later replaced by placement estimates (S18).
   * - S16
     - A leaf of half A's capture clock ran about 520 um from its ``sg13g2_buf_16`` to a capture flop and read 158.11 ps of clock-pin slew at the typical corner, against 150 ps, on 4 pins (run full-5's sign-off). The tree's clustering bounds a leaf's diameter, not its length from the driver after legalization.
     - moderate
     - A clock pin of a register or gate more than 300 um of routed length from the driver of its clock net gets a ``sg13g2_buf_8`` of its own at the centre of such pins, ahead of the SRAM taps and the term loop's settling.
     - trials tree-1 to tree-5 (10 to 28 repeaters); run full-6's tree (27); run full-7's sign-off: clock-pin slew 76.6 ps worst at typical (10 repeaters)
   * - S17
     - Hanging the loop's launch flops early and its capture gates late also moves the short paths that share those registers. In trial tree-1 the tree's hold repair put 1,351 buffers on 1,442 endpoints (full-5: 730), one of them a 0.83 ns delay cell inside the carry path, so the last values lost what the held values gained (loop -0.001 ns). Repeaters put on long leaves after the settling moved both sides off their targets (trial tree-2: -0.234 ns).
     - serious
     - Leads and lags set from the measured arrivals after every buffer is in place: the long-leaf repeaters come ahead of the settling, which keeps a 0.6 ns lead and a 0.25 ns lag; the shorter tree of S19 cuts the hold buffers.
     - trials tree-1 to tree-4; run full-6 (loop +0.259 ns at the tree and +0.027 ns at global route)
   * - S18
     - The ECO estimated the nets that it changes on the routed database's global routes, whose guides need not reach every pin of a changed net: full-5's second round stopped with RSZ-0074 at a resized cell's moved pin, and full-6's first round reported GRT-0304 on ``in_subband[3]`` and then ended with signal 11 in the setup repair.
     - serious
     - Every round estimates the nets that it changes on placement and reads the extraction over the unchanged ones; a failed later round leaves the previous round's database and says so in the summary.
     - run full-5 and run full-6 (the failures); run full-7: both rounds ran to their end, -0.708 to -0.120 to +0.150 ns
   * - S19
     - The ``clk`` tree reached a register mean of 3.25 ns at the slow corner on full-6's placement, with a buffer every 100 um of trunk and delay chains up to 15 deep that balance the gated branches. Paths whose ends part near the root read no common-path credit, and the 5% derates on both sides take about 0.3 ns from them: the tracker's correlator ended the tree at -0.557 ns (run full-6, trial tree-4).
     - serious
     - A ``sg13g2_buf_16`` every 250 um of trunk. The SRAM taps then read their target from a fresh estimate of the mean in every round, since a mean read on stale parasitics after detailed placement (2.46 ns against 2.70 ns) had left the snapshot SRAMs 1.28 to 1.37 ns ahead (S20).
     - trial tree-5 (mean 2.87 ns, tree WNS -0.138 ns, 888 hold buffers); run full-7 (mean 2.95 ns in sign-off, setup +0.150 ns after the ECO)
   * - S20
     - The SRAM clock taps took their target from the register mean read just after a detailed placement, which leaves the moved cells' nets without parasitics: 2.46 ns against 2.70 to 2.78 ns once estimated again. The taps settled on that target and left the snapshot buffer's six SRAMs 1.28 to 1.37 ns ahead of the final mean against the plan's 0.9 ns (run full-7's tree; trial tree-5 the same), taking 0.4 ns from every path into their inputs.
     - moderate
     - Each tap round, and the term loop's launch and capture settling, read the mean from a fresh estimate.
     - trial tree-7 (the rounds printed), trial tree-8 (leads 0.82 to 1.02 ns); run full-7 ran without the fix; run full-8's tree (leads 0.87 to 1.09 ns; the rounds still moved 3 drivers in the last)
   * - S21
     - With a buffer every 250 um of trunk (S19) the tree builder hung every cluster buffer of a small domain straight on its root buffer: ``clkbuf_0_ring_clk``, ``clkbuf_0_input_stage.pin_clk`` and ``clkbuf_0_input_stage.skid_clk`` drove 32 each and ``clkbuf_0_tracker.loop.detector.paired_cycles.operand_clk`` 16, against the kit's fanout limit of 8 (run full-7's sign-off, electrical fanout in both modes at every corner). The input stage's root nets spanned about 530 um.
     - moderate
     - The tree stage splits the loads of every clock net over 8 into parts of at most 8, halved along the wider side of their spread, each under a ``sg13g2_buf_16`` at its centre; it splits again before the SRAM taps and before timing repair, and stops with an error on any clock net still over the limit.
     - the split on run full-7's tree (14 buffers, none left over); run full-8's sign-off: fanout met in both modes at every corner, 8 at most
   * - S22
     - The routing stage's antenna rounds never protected one gate: each of five rounds put a diode a few rows below ``input_stage.pin_gate.gate``, and the router joined every diode to the gate's Metal2 through a Metal3 jumper, so the gate kept 211.9 against 200 on Metal2 (scan enable branch ``net40147``, 250 um of Metal2 from a ``sg13g2_buf_1``) and the stage stopped with one antenna violation (run full-8). A jumper round on the routed database inserted nothing.
     - moderate
     - After the rounds, the routing and ECO stages give each gate pin that the antenna report still marks VIOLATED a diode legalized in its own row beside it, with every other cell held, and route its net again from scratch; two such rounds at most, then the stage stops as before.
     - trial ant-B (the diode moved beside the gate: no antenna or routing violation), the stage's step run on full-8's failed database (run full-8); the report reader's own test; trial gate-1 (the step in the routing stage's own context, after run full-9 stopped in it with "can't read block")
   * - S23
     - The SRAM tap rounds judged every tap by its estimate plus the current tap's error, so a driver with taps on both sides of the target swapped between them each round (half A 0.17 ns early on one and 0.12 ns late on the other); the eighth round left three drivers on whichever came last. The term capture gates, moved after the taps, then raised the register mean by about 0.09 ns, and half B ended the tree 1.00 to 1.09 ns ahead against the plan's 0.9 ns; an address into half B was the worst sign-off path (-0.113 ns, run full-8). Three term launch buffers had also hung on two SRAM pin nets, whose receivers are meant to drive the pin alone.
     - moderate
     - A tap once tried for an SRAM is judged by the arrival measured on it, and the last round moves a driver only to its best measured tap; the taps are settled again after the term and port rounds, against the final mean; the SRAM clock buffers are no taps for other buffers.
     - trial tree-9 (run full-8's placement, the rounds printed); run full-10's tree (leads 0.86 to 0.93 ns, the last round of each settling moved none)

Review of the quarter-notch outline
-----------------------------------

The outline was resized so that the notch takes a quarter of the box (notch 1,179.84 x 1,179.36 um, box 2,359.68 x 2,358.72 um). Before the first run on it, the new floorplan was read against the requirements and the specification by a reviewer who had no part in it, on the floorplanned database of the frozen netlist, with the cases worked on the database and the kit's technology LEF.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S24
     - The core splits at the notch's top into an east arm of 1,373,338 um2 (279,541 um2 of macros) and a north arm of 2,729,352 um2 (492,092 um2 of macros). With the outputs on the north arm's stretch of the east edge, only the input stage and half the snapshot buffer (about 68,200 um2 with scan flops) belong in the east arm by data flow, which puts it at 25.3%, and the rest puts the north arm at 65.4%, about 66.5% once the repair and pin buffers are placed, over the 65% placed ceiling. The floorplan check measured only the whole L.
     - serious
     - The beam and phase pins are spread on the east edge from 80 um above A2 to as far above the notch's top (583.90 to 1,774.82 um), so that the combiner and the tracker (about 285,000 um2) can take the east arm above A2 as well. The floorplan check holds each arm of a placed database to the 65% ceiling as well as the whole L.
     - run full-11's placement (the floorplan check's arm figures)
   * - S25
     - The north pins were snapped to ``(floor(x / 0.48) + 0.5) x 0.48``, half a pitch off every Metal2 track. The floorplan also keeps two track patterns on each of Metal1 to Metal5, the kit's own and ours (0.48 um in x, 0.42 um in y), so most snapshot pins lie off the kit's pattern.
     - minor
     - The north pins are snapped to the 0.48 um grid. The floorplan now makes one pattern per layer on the cells' grid, after trial tracks-1 routed full-12's database with it and met exactly full-12's violation count at every iteration of detailed routing, so the second pattern had never reached the router.
     - run full-12's routing (pins); trial tracks-1 (track patterns)
   * - S26
     - The documents still gave the earlier outline (the specification's outline table), a well-clearance split under the factor store that the new rows no longer need (the first row under it now faces the macros with its p-well), a 240 um channel threshold where the script uses twice the pin channel (280 um), and 548.72 um of logic between B0 and F0 where the database has 549.12 um.
     - minor
     - The documents give the new outline and the database's figures.
     - this revision of the specification and the floorplan notes
   * - S27
     - Found by run full-11, not by the review. Global placement put the boundary unit's row-file registers inside the B channel (338 flops, 37% of its area; the soft blockage covered only the 100 um at its mouth), and the boundary unit filled the mouth's neighbourhood. The snapshot write bus, which runs from the input stage in the east arm round the inner corner and into the B channel, found no room: global routing stopped on 2,290 overflow, all but two edges over and around half B, most of them on edges of no capacity over the macros.
     - serious
     - A soft blockage over the whole length of each closed channel. A second trial of the same commit's parent with a 200 um mouth blockage and routability-driven global placement also routed with no overflow, but ended global routing with the term loop at -0.122 ns against +0.108 ns.
     - run full-12 (15 flops left in the B channel, global route overflow 0 after the first route and every repair); trial mouth-1

The cases that showed no fault, with the reviewer's figures:

- Pins. The 199 snapshot pins lie 5.46 to 5.88 um apart (about 13 Metal3 tracks a pin), the 26 north pins 19.7 to 20.2 um, and ``clk`` and ``rst_n`` 30 to 50 um below the inner corner. Every port register can sit within 100 um of its pin.
- Channels. About 285 wires cross each channel mouth (64 write, 64 read, 8 address and 3 enable bits for each macro, and clock and scan), against 333 tracks a horizontal layer, or 483 after the global-routing adjustments, so a mouth is about 59% full.
- The bus's turn of the corner. About 430 bits pass the inner corner: 192 write bits and about 17 address and control bits to half B, 192 read bits from half A to the array, and about 17 sequencer bits to half A. The 380 um lane offers 792 tracks on each of Metal2 and Metal4 (42% used after the adjustments), and about 897 horizontal tracks lie within 260 um above the corner for the 210 bits that turn west to half B.
- Clock. From the ``clk`` pin the farthest SRAM clock pin is F0's at 1,983 um, and the farthest register corners lie 2,294 to 2,394 um away, against 2,713 um and 2,302 um on the earlier outline.
- Power grid. The TopMetal1 straps cover both arms and the inner corner, the last straps leave 23 um to the core edge, and the Metal5 macro straps stay inside the macro outlines.

Late change
-----------

The ECO revision's model and bench found two cases that the specification's bounds do not cover. Both arise only with ``round_enable`` set, and the numerics study recommends leaving it clear (convergence study, both revisions).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S28
     - With rounding at k = 4 and zero input on a sub-band not yet visited, all eight diagonals step from 8 to 7 in one update, and the likelihood weight ``L`` reaches about 95,000, over its 16 bits. The specification says that ``L`` stays well inside 16 bits in the late change.
     - serious (ECO revision)
     - Decided for the interface, with no RTL change: rounding is supported with ``forget_shift`` 1 to 3 (k = 5, 6 and 8), and software leaves ``round_enable`` clear with ``forget_shift`` 0 (specification, section "Late change"; interface, ring bit 45). At k = 5 the rounded diagonal settles at 15, where the base settles at k = 4, so ``L`` keeps the base's range. Saturating ``L`` in the ECO revision was set aside: it adds a 16-bit compare to the row recursion's L cycle of both units' copies and a path to the late stage, for a setting that the convergence figures already advise against (rounding is the worse numerics at both input scalings; convergence notes, section "Rounding and truncation"). The ECO model still stops on any ``L`` over 16 bits, so a case outside the supported settings that overflows cannot pass unnoticed.
     - the ECO model's stop; ECO run ``round_midblock``, which also crosses the edge once with ``forget_shift`` 0 and rounding on (``L`` reaches 63,396, bit for bit with the model)
   * - S29
     - With rounding at k = 4 a diagonal's exponent can reach 2, where the specification gives at least 3.
     - minor
     - The ECO RTL takes exponent 2 exactly as the model does. With rounding limited to k of 5 and more (S28) the bound of at least 3 holds again, and the specification states it so.
     - ``make eco-bench`` (12 of 12 bit for bit)
