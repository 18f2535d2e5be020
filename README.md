# abf: adaptive beamformer and carrier tracker

`abf` is a hardened block for IHP SG13G2. It adapts the weights of an eight-antenna beamformer on 16 sub-bands by inverse QR-RLS in the square-root-free squared-Givens form, applies them, and tracks the carrier phase of the beam. It runs at 137.5 MHz with nine kit SRAMs on an L-shaped outline, whose notch holds the channelizer that feeds it. A register ring on its own 25 MHz clock carries configuration and status.

<img src="runs/abf_routed.png" width="280" alt="abf routed">

The picture is the routed GDS of run full-12 after its ECO round, drawn by `scripts/gds_image.py`: the channelizer's notch at the south-west (a quarter of the box), snapshot half A in the east arm, half B and the factor store in the north arm, and the logic between them.

## Status

**Run full-12 ends SIGNOFF PASS** (29 checks passed) on the frozen RTL (commit `24da64e`, specification, section "RTL freeze"), from an empty build folder: `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8` at commit `db0fb24` rebuilt every stage from committed files (synthesis, floorplan, placement, tree, global and detailed routing with its antenna rounds, the ECO stage, fill and GDS), then ran the floorplan check, the scan shift simulation of the final netlist and `signoff run --record`, in 2 hours. It is the first pass to close on the outline that the specification asks for: the notch takes 25.00% of a 2,359.68 x 2,358.72 um box (5,565,824 um2, under the 5,600,000 um2 goal) and the frozen netlist filled 51.97% of the L core at the floorplan. Setup keeps +0.156 ns at the slow corner after one ECO round, hold +0.051 ns at the fast corner, and the term loop +0.170 ns, above the 0.15 ns kept for the late change. Run full-12 signed off the RTL before commit `19318f1`. Commits `19318f1` to `dc3be27` then removed the 101 cells that the planned-size analysis found without function (specification, sections "Planned size" and "RTL freeze"); `make equiv-p1` proves the whole block equal to the frozen RTL at `P = 1`, and the bench, the trace compare and `make bench-p2` pass unchanged, but no layout of the trimmed RTL has been built yet, so the figures below are those of the RTL before the trim. Sign-off's own notes say that the kit's extra DRC rules and the density check were not run at this size. Figures below come from run full-12 unless a row names another run (runs/runs.csv; run record "Eleventh and twelfth full passes, on the quarter-notch outline" and earlier). The level is flat, so its timing is already flat.

Open at this commit: a closure run of the trimmed RTL from an empty build folder (run full-13 of commit `15aa2f4` routed it with no violation but stopped in ECO round 1's setup repair with GRT-0703 at -0.376 ns extracted, and its term loop read +0.024 ns at global routing against full-12's +0.108 ns); the late change, whose RTL, model and bench patches and function checks pass in CI and whose physical stage (flow/late_change.tcl) ran on full-12's routed database in trial late-1 (151 cells added, none moved, +0.092 ns by estimate after two ECO rounds) but has not been signed off yet; design review S28, open for the ECO revision's numerics; and the hand-off views of the trimmed base and of the late change (`make views` on full-12's final database built all of them in 7 minutes and its check passed 18 of 18, but those are of the RTL before the trim). The floorplan keeps one track pattern per layer since trial tracks-1 (design review S25), which routed exactly as full-12.

| target | specification | measured | run | state |
|---|---|---|---|---|
| main clock, slow corner, setup at placement | 7.272 ns, 0.22 ns uncertainty, 5% OCV; -0.36 ns allowed | WNS -0.350 ns (ideal clocks; the capture registers lie beyond the soft-blocked channels) | full-12 | met |
| term loop slack kept for the late change | at least 0.15 ns | +0.170 ns into the internal unit's term-register data pins in sign-off (func, slow, extracted; from sign-off's timing table, `core.internal_0.last_imag[15]` to `storage[25].term_imag[22]`), +0.088 ns at the tree and +0.108 ns at global route (full-10: +0.453 ns in sign-off) | full-12 | met |
| setup after routing, both modes | met at every corner | func: slow +0.156 ns (`core.boundary.recursion.unit_b_operand[1][12]` to `unit_b_result[1][16]`; -0.094 ns on the routed database before the ECO), typical +2.147 ns, fast +2.603 ns; shift +21.434 ns or more | full-12 | met |
| hold after routing | met at every corner | +0.051 ns worst (both modes, fast), +0.113 ns (typical), +0.209 ns (slow) | full-12 | met |
| pins' slew, capacitance and fanout | the kit's Liberty limits | met in both modes at every corner; fanout 8 at most, capacitance 288.2 fF worst against 300 fF | full-12 | met |
| clock trees | clock-pin slew at most 150 ps at typical; port-register skew at most 0.5 ns; SRAM clock pins about 0.9 ns ahead | slew 86.0 ps worst; register mean latency 2.912 ns (slow) in sign-off, 2.834 ns at the tree; port skew 0.358 ns (slow); SRAM leads at the tree 0.85 to 1.02 ns | full-12 | met |
| routing | no overflow, no DRC or antenna violation | global route overflow 0 after the first route and each repair (full-11 stopped on 2,290, design review S27); detailed routing 0 violations after 24.7 minutes and 0 antenna nets after two rounds; the ECO round left none | full-12 | met |
| DRC, LVS | clean | DRC clean on the 590 rules run (the kit's extra rules and density not run, as sign-off notes), LVS clean (251,039 instances, 93,710 nets, 305 ports) | full-12 | met |
| static IR drop | at most 3% per rail | 0.099% worst rail (1.18 mV, VDD), VSS 0.086% | full-12 | met |
| power on the workload | reported | 114.7 mW at the typical corner | full-12 | recorded |
| RTL against the final netlist | proved equal | passes: every output, register, clock, reset and macro input proved equal; gate simulation passes | full-12 | met |
| update rate | update_cycles x P <= 36 | 36 x 1 = 36 | bench workload | met |
| block overhead | block_cycles - 256 x update_cycles <= 576 | 9,258 - 9,216 = 42 | bench workload | met |
| cells at P = 1 | corrected to the frozen synthesis (specification, section "Planned size"), against about 30,000 planned; locked `cells` 60,000, synthesized at most 1.5 times that | 64,497 cells synthesized without buffers (68,097 with them; sign-off counts 64,414 without buffers and ties), 76,285 placed with 10,130 buffers | full-12 | met (corrected size) |
| utilization on the L core | 52% at the start | 51.97% at the floorplan, 60.85% after routing and ECO (east arm 54.3%, north arm 64.1%; floorplan check: cells 1,724,765 um2, macros 771,633 um2) | full-12 | met |
| outline | L, notch about a quarter of the box; die area at most 5,600,000 um2 | 2,359.68 x 2,358.72 um box (5,565,824 um2), 1,179.84 x 1,179.36 um notch (25.00%), L core 4,102,692 um2 | full-12 | met |
| bench on RTL | every run passes | 12 of 12 (and 12 of 12 at `P = 2` with `make bench-p2`) | `make bench`, sign-off on full-12 | met |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 (3 survivors, listed below) | signoff --only mutants, in CI | met |
| coverage | 90% lines and branches | 99.88% lines (1,707 of 1,709) and 99.84% branches (607 of 608) after the exclusions in signoff/coverage.toml; the `P == 1` branch of `abf_factor_store` (lines 51 and 52) is not reached | full-12 sign-off, in CI | met |
| restructured loop units against plain forms | identical port traces | identical in all 12 runs | `make trace-compare` | met |
| scan chains | 9 chains, 8 on clk and 1 on ring_clk, each shifting | 9 chains: 1,465 to 1,469 flops on clk and 158 on ring_clk, each passing a pattern at 40 ns on the final netlist | `scripts/scan_shift.py` on full-12 | met |
| convergence against float RLS | stated figures | SINR 8.1 dB against 8.9 dB float and 9.0 dB optimum, 67.5 dB suppression | `python3 model/convergence.py` | recorded |

Mutant survivors, each with the reason no test catches it: the boundary unit's `forget_enable` stuck at 1 (equivalent at the ports: the enable is low only in cycles whose held operand is zero), a copy of the boundary unit's shift select with no reset (equivalent: it differs only before the first clock edge after reset, when no operation runs), and a beam FIFO entry written while invalid (it changes `beam_data` only while `beam_valid` is low, which the interface leaves undefined). The first two rest on reasoning and on identical port traces, since sign-off's prover gave no verdict within its limit.

The late change's function sign-off (`make eco-signoff-function`) leaves the same three survivors, and one planted ECO fault was left out of its fault list because no run can reach it: the diagonal's rounding bit taken from the unsaturated sum, which differs only for a saturated diagonal, and a saturated diagonal is always reloaded before its next update. That rests on reasoning, not on a proof.

`signoff/pending` is empty at this commit; the open items are those under Status.

## Running

The test command, which CI runs on every landing:

    bash .ci/run

It runs the model's self-checks and the vector check, sign-off's lock, design, bench, coverage and mutant checks, the trace compare of the loop units against their plain forms (and its planted fault), the reset X-check (and a copy with a reset removed), the equivalence at `P = 1` of every module changed since the RTL freeze to its frozen version (and a copy with a clock-gate enable inverted), the late change's function checks on its patched copy (its own function sign-off with bench, coverage and mutants, the trace compare and its fault, the port traces with bit 45 held clear against the base's and its fault, and five planted faults in the ECO RTL), the flow through global and detailed placement with timing repair, the four bad inputs of global placement, the floorplan check and its two bad inputs (a port on the wrong edge, and the earlier outline's 17.3% notch), the antenna report reader's bad input, the scan shift simulation of the placed netlist (and a damaged copy), and sign-off's early check on the placed database. The function checks and the flow run side by side, and the checks that need only the floorplan run beside placement. In a fresh clone with an empty HOME, at commit `906b87d`, the run took 1,254 s (20.9 minutes, 25 passed, 0 failed) while a closure run was placing and routing on 8 of the machine's 15 cores. The function lane is now the longer one: the equivalence fault check takes 345 s since the trim made it prove the whole block, and the late change's checks 509 s. At commit `13eb5d0`, before both, the run took 783 s (19 passed). It ends with a line `N passed, N failed`.

Other targets: `make bench`, `make bench-p2` (the bench on a copy at `P = 2`, which passes 12 of 12 runs since the tracker's `P = 2` schedule of commit `434166d`), `make trace-compare`, `make scan-shift`, `make vectors`, `make convergence`, `make synth`, `make floorplan`, `make place`, and for the back end `make cts`, `make route`, `make eco`, `make final`, `make gds` and `make signoff`, which runs the floorplan check, the scan shift simulation of the final netlist and the whole sign-off on the final database. `make signoff` puts the ECO stage between detailed routing and fill; `ECO=0` leaves it out, as run full-4 did. The ECO repairs on the kit's extraction scaled per corner, as sign-off extracts, with placement estimates for the nets that it changes (design review S18), and runs up to two rounds, stopping once setup keeps 0.15 ns and hold and capacitance are met; a failed second round leaves the first round's database, marked in the summary (run full-7: two rounds). `GRT_ALLOW_CONGESTION=1` lets a trial go on past global-route overflow, and `ROUTE_ALLOW_VIOLATIONS=1` lets it go on to GDS with routing violations on record.

`make views` writes the hand-off views of the final database and GDS (abstract, netlists, SPEF and Liberty models at three corners, SDC by mode) into `build/views/base/` and ends with their own consistency check; `make views-eco ECO_FLOW_DIR=...` does the same for the late change, and `make check-views-fault` shows the check failing on a Liberty model without `snap_valid` (integration notes, section "Views").

The late change (specification, section "Late change") is a layout of its own, built from the base's final routed database in build/flow_eco: `make late-gds` runs flow/late_change.tcl, which edits the netlist, legalizes the new cells with every other cell held and routes the changed nets again, then the ECO rounds of flow/eco.tcl when the late stage's extracted timing asks for them, fill and GDS (`LATE_FROM` names another start, `LATE_ROUTE=0` takes a placed database through the edits alone). `make late-signoff` runs sign-off on that layout with signoff/abf_eco.toml, whose equivalence check is to prove the late netlist equal to the ECO synthesis of `make eco-synth` and whose frozen check is to hold pins, outline and clock tree to the base (the configuration shares the base's modes, macros, crossings, decks and power sources through signoff/abf_block.toml and adds the ECO files, the frozen table and the late change's own goals; it has not been run on a layout yet); `make late-scan-shift` shifts every chain of the late database, and `make late-change-fault` shows the stage's look-ups failing on a bad input.

Tools the project needs, all installed on the machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with pytest (installed by `.ci/run` from requirements.txt), and the IHP SG13G2 kit in `$PDK_ROOT` with the flow platform files in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, design review, floorplan and clock plan, convergence study, integration notes |
| `rtl/` | the block's SystemVerilog, one module per file; `rtl/original/` holds the plain form of the two loop units |
| `model/` | bit-exact Python reference model, float RLS, convergence study, vector generator |
| `tb/` | top-level testbench and its runner, and the scan shift testbench |
| `tests/` | model self-checks, generated bench cases and scan faults (`tests/cases/`), planted faults |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make fragments |
| `scripts/` | floorplan check, reset X-check, scan shift driver, synthesis report, layout pictures |
| `signoff/` | sign-off configuration, locked limits, coverage exclusions, pending items |
| `runs/` | runs table, run records and the layout picture |
