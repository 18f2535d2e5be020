# abf: adaptive beamformer and carrier tracker

`abf` is a hardened block for IHP SG13G2. It adapts the weights of an eight-antenna beamformer on 16 sub-bands by inverse QR-RLS in the square-root-free squared-Givens form, applies them, and tracks the carrier phase of the beam. It runs at 137.5 MHz with nine kit SRAMs on an L-shaped outline, whose notch holds the channelizer that feeds it. A register ring on its own 25 MHz clock carries configuration and status.

<img src="runs/abf_routed.png" width="280" alt="abf routed">

The picture is the routed GDS of run f18 after its ECO rounds, drawn by `scripts/gds_image.py`: the channelizer's notch at the south-west (a quarter of the box), snapshot half A in the east arm, half B and the factor store in the north arm, and the logic between them.

## Status

**Release 1.2: both revisions are signed off on run f18's layout, and `signoff run --release` passes on both configurations with nothing open.** At commit `569f448`, on f18's build folder, side by side: `signoff run signoff/abf.toml --release` ended `SIGNOFF PASS abf: 30 passed; not applicable: frozen, rebuilt, levels, faults` and `signoff run signoff/abf_eco.toml --release` ended `SIGNOFF PASS abf_eco: 31 passed; not applicable: rebuilt, levels, faults`, each with its figures within the record (20 of 20 and 21 of 21; run release-1.2, record runs/release_1_2.rst). Against release 1.1 (tag `v1.1`), the bench plays a second race case, `config_midblock/race_late` (block 3, another word pair, another distance from reset), holds every race to the window that the interface specification fixes, and fails a block run on fields of both words; the interface specification names the fall whose status a capture returns when `ring_rst_n` falls again soon after a release (section "Resets"). No file that a layout stage reads has changed since f18 and e2 were built. The commits after `569f448` change only README and runs/ text.

**Base revision: run f18 ends SIGNOFF PASS** (29 checks passed) on the RTL with the configuration crossing's mends (specification, section "RTL freeze"), from an empty build folder: `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8` at commit `23c21c5` rebuilt every stage from committed files (synthesis, floorplan, placement, tree, global and detailed routing with its antenna rounds, the ECO stage, fill and GDS), then ran the floorplan check (9 of 9), the scan shift simulation of the final netlist (9 chains) and `signoff run --record`. The checkout was moved to `4c8daec` during detailed routing, so that sign-off's bench, coverage, mutant and gate-level checks ran the folded bench cases; that commit changes no file that a layout stage reads. The outline is the specification's: the notch takes 25.00% of a 2,359.68 x 2,358.72 um box (5,565,824 um2, under the 5,600,000 um2 goal). Setup keeps +0.068 ns at the slow corner after two ECO rounds, hold +0.035 ns at the fast corner, the term loop +0.206 ns, above the 0.15 ns kept for the late change, and the boundary unit's diagonal loop +0.507 ns. Sign-off's own notes say that the kit's extra DRC rules and the density check were not run at this size. Figures below come from run f18 unless a row names another run (runs/runs.csv; runs/signoff.csv holds f18's recorded figures; the record "Both revisions on the mended configuration crossing", runs/crossing_mends.rst, follows the run). The level is flat, so its timing is already flat.

**ECO revision (the late change): run f18-e2 passes every check of signoff/abf_eco.toml.** `make signoff-eco SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8` ran in f18's checkout, moved to commit `bce564a`, on f18's final database (no base stage ran, since every base stamp equals f18's): the late stage (flow/late_change.tcl) added 561 cells, moved none and removed one, routed 668 nets again with no routing or antenna violation, and read -0.116 ns extracted; two ECO rounds of sizing and pin swaps took that to +0.124 and +0.101 ns; then fill, GDS, the floorplan check (9 of 9), the scan shift simulation (9 chains, chain 3 one flop longer with `round_enable`), the reset X-check and sign-off. Sign-off gives setup +0.101 ns (slow), hold +0.035 ns (fast), the term loop +0.165 ns and the diagonal loop +0.260 ns, 114.91 mW, and the late change's goals `cells_added` 561 and `cells_moved` 5 (566 of the 934 allowed); its equivalence, frozen (pins, outline, clock tree with the one new sink), LVS and DRC checks pass. Its verdict line read `SIGNOFF FAIL abf_eco (not signed off): 29 passed; failed: slack` only because `signoff/pending` still held the row `abf_eco:slack`, under which nothing failed any more; the run recorded the ECO figures in runs/signoff.csv and the row was removed. Commit `bce564a` gave the late stage a last pass that routes the changed nets globally before their detailed route: the first late stage on f18 (commit `21fa4d7`) had 9 of its nets routed over twice their half perimeter, two of them on single-drive gates of the rounding correction, and its sizing rounds stopped at -0.034 ns (runs/crossing_mends.rst). `make views-eco ECO_FLOW_DIR=build/flow_eco` built the ECO revision's views from e2 and their check passed 18 of 18; `make views` built the base's from f18 (18 of 18). Design review S28 is decided (rounding with `forget_shift` 1 to 3 only). The floorplan keeps one track pattern per layer since trial tracks-1 (design review S25).

Not done: no single `make signoff` from a clean checkout has finished at the release commit. Run f18-r, `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8` from an empty build folder at `43266d7` (checkout moved to `107f55d` during the ECO rounds, before its sign-off, as the layout stages read no file that changed), rebuilt every base stage in 4.2 hours and ended its base half with `SIGNOFF PASS abf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record` (record written, not compared). Its runs/signoff.csv came out byte for byte equal to the committed one, every stage report equal to f18's, the final netlist equal and the GDS equal but for the dates in its headers. Its ECO half was stopped in the late stage, so it did not finish. The ECO half last ran in full at `bce564a` (e2), and the commits since change no file that a layout stage reads but comments of flow/late_change.tcl. The block's GDS has no density fill: the kit's density deck finds every layer but GatPoly below its minimum on both revisions (runs drc-full-f18 and drc-full-e2), and the chip's fill must cover the block; signoff/pending lists those rules for signoff/abf_drc_full.toml. Weaknesses on record:

- The configuration race test races two blocks (1 and 3) with two word pairs from two distances from reset, and checks every race against the window that the interface specification fixes (section "Register ring"). The RTL's change of outcome lies 3 cycles (`race`) and 5 cycles (`race_late`) inside that window, so a capture delayed by 3 cycles or less would pass both cases.
- The boundary that waits for the old block to drain is raced at block 1 only, since no one timing races it at a later block at both `P = 1` and `P = 2`. At `P = 2` the boundary of `race_late`'s raced block falls between 145 and 144 cycles before its first beam sample, one or two cycles ahead of the latest point (143 cycles) that the specification allows.
- The window check takes the racing word to reach `clk` on the third `clk` edge after its update acts. That holds in simulation, where the bench puts the `ring_clk` edge a quarter period from the `clk` edges, but a synchronizer in silicon may resolve a cycle late.
- The late stage's global-route pass repairs on an estimate that read 1 ns more hopeful than the extraction on f18, so its repair is a guard only, and no trial split which part of the pass gave e2 its shorter routes.
- Each ECO round spends about 20 minutes in the detailed router's pin access even with few nets to route.

| target | specification | measured | run | state |
|---|---|---|---|---|
| main clock, slow corner, setup at placement | 7.272 ns, 0.22 ns uncertainty, 5% OCV; -0.36 ns allowed | WNS +0.142 ns (ideal clocks) | f18 | met |
| term loop slack kept for the late change | at least 0.15 ns | +0.206 ns into the internal unit's term-register data pins in sign-off (func, slow, extracted; an OpenROAD session on sign-off's database and slow SPEF, `core.internal_0.storage[35].term_real[12]`), +0.329 ns at the tree and -0.000 ns at global route (f16: +0.151 ns in sign-off); the boundary unit's diagonal loop +0.507 ns (f16: +0.178 ns); in the ECO revision's sign-off the term loop keeps +0.165 ns and the diagonal loop +0.260 ns (0.109 and 0.435 ns taken at the late stage, partly given back by the ECO rounds; runs/term_loop.rst) | f18, f18-e2 | met |
| setup after routing, both modes | met at every corner | func: slow +0.068 ns (`snapshot_buffer.scan_subband[0]` to `snapshot_buffer.half_a_0.macro`; -0.119 ns on the routed database before the ECO), typical +1.915 ns, fast +2.483 ns; shift +20.985 ns or more | f18 | met |
| hold after routing | met at every corner | +0.035 ns worst (both modes, fast), +0.108 ns (typical), +0.228 ns (slow) | f18 | met |
| pins' slew, capacitance and fanout | the kit's Liberty limits | met in both modes at every corner; fanout 8 at most, capacitance 297.2 fF worst against 300 fF | f18 | met |
| clock trees | clock-pin slew at most 150 ps at typical; port-register skew at most 0.5 ns; SRAM clock pins about 0.9 ns ahead | slew 82.0 ps worst; register mean latency 2.907 ns (slow) in sign-off, 2.859 ns at the tree; port skew 0.416 ns (slow); SRAM leads at the tree 0.87 to 0.99 ns | f18 | met |
| parasitics | every loaded net annotated | every net annotated at all three corners | f18 | met |
| routing | no overflow, no DRC or antenna violation | global route overflow 0 after the first route and each repair; detailed routing 0 violations after 55 minutes and 0 antenna nets after two rounds (98 minutes in all); the ECO rounds left none | f18 | met |
| DRC, LVS | clean | DRC clean on the 590 rules that sign-off runs, LVS clean (251,567 instances, 93,891 nets, 305 ports); with the kit's extra rules and its density deck (862 rules), only the density rules fail on either revision, since the block has no fill (integration notes, section "Fill and density"; signoff/pending) | f18, drc-full-f18, drc-full-e2 | met; density left to the chip's fill |
| static IR drop | at most 3% per rail | 0.088% worst rail (1.06 mV, VDD), VSS 0.072% | f18 | met |
| power on the workload | reported | 114.6 mW at the typical corner | f18 | recorded |
| RTL against the final netlist | proved equal | passes: every output, clock, reset and macro input proved equal, and 12,095 of 12,112 registers' next states (17 rest on 64 random runs of 20,000 cycles, as sign-off notes); gate simulation passes | f18 | met |
| update rate | update_cycles x P <= 36 | 36 x 1 = 36 | bench workload | met |
| block overhead | block_cycles - 256 x update_cycles <= 576 | 9,258 - 9,216 = 42 | bench workload | met |
| cells at P = 1 | corrected to the frozen synthesis (specification, section "Planned size"), against about 30,000 planned; locked `cells` 60,000, synthesized at most 1.5 times that | 64,476 cells synthesized without buffers (68,114 with them; sign-off counts 64,441 without buffers and ties), 76,311 placed with 10,265 buffers | f18 | met (corrected size) |
| utilization on the L core | 52% at the start | 51.96% by the synthesis report, 60.77% after routing and ECO (east arm 53.9%, north arm 64.2%; floorplan check: cells 1,721,488 um2, macros 771,633 um2) | f18 | met |
| outline | L, notch about a quarter of the box; die area at most 5,600,000 um2 | 2,359.68 x 2,358.72 um box (5,565,824 um2), 1,179.84 x 1,179.36 um notch (25.00%), L core 4,102,692 um2 | f18 | met |
| bench on RTL | every run passes | 12 of 12 (and 12 of 12 at `P = 2` with `make bench-p2`), with the crossing cases folded into `config_midblock` (whose `race` and `race_late` cases race a word against the first read of blocks 1 and 3, each race held to the specified window) and `ring_handshake` (whose `update_window` case sends a ring update on each of the first nine ring_clk edges after a main reset's release) | `make bench` at `569f448`, release-1.2 | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 (2 survivors, listed below; 1 in each draw proved equivalent) | f18 sign-off, in CI | met |
| coverage | 90% lines and branches | 99.88% lines (1,715 of 1,717) and 99.84% branches (606 of 607) after the exclusions in signoff/coverage.toml; the `P == 1` branch of `abf_factor_store` (lines 51 and 52) is not reached | f18 sign-off, in CI | met |
| restructured loop units against plain forms | identical port traces | identical in all 12 runs | `make trace-compare` | met |
| scan chains | 9 chains, 8 on clk and 1 on ring_clk, each shifting | 9 chains of 11,881 flops in all, each passing a pattern at 40 ns on the final netlist | `scripts/scan_shift.py` on f18 | met |
| convergence against float RLS | stated figures | SINR 8.1 dB against 8.9 dB float and 9.0 dB optimum, 67.5 dB suppression | `python3 model/convergence.py` | recorded |
| ECO revision: late change on the base's routed database | at most 1% of instances added or moved (934 on f18's 93,426); SIGNOFF PASS in both modes at every corner | on f18 (e2): late stage 561 cells added, 0 moved, 1 removed, 668 nets routed again with no violation, -0.116 ns extracted; ECO rounds +0.124 and +0.101 ns; sign-off: setup +0.101 ns (slow), hold +0.035 ns (fast), every check passed, `cells_added` 561 and `cells_moved` 5 (566 of 934) | f18-e2 | met |

Mutant survivors, each with the reason no test catches it: the boundary unit's `forget_enable` stuck at 1 (equivalent at the ports: the enable is low only in cycles whose held operand is zero) and a beam FIFO entry written while invalid (it changes `beam_data` only while `beam_valid` is low, which the interface leaves undefined). The first rests on reasoning and on identical port traces, since sign-off's prover gave no verdict within its limit.

The late change's function sign-off (`make eco-signoff-function`) leaves its own survivors, and one planted ECO fault was left out of its fault list because no run can reach it: the diagonal's rounding bit taken from the unsaturated sum, which differs only for a saturated diagonal, and a saturated diagonal is always reloaded before its next update. That rests on reasoning, not on a proof.

`signoff/pending` holds only the density rules of signoff/abf_drc_full.toml, which the block without fill cannot meet; what was not done is listed under Status.

## Running

The test command, which CI runs on every landing:

    bash .ci/run

It runs the model's self-checks and the vector check, sign-off's lock, design, bench, coverage and mutant checks, the trace compare of the loop units against their plain forms (and its planted fault), the reset X-check (and a copy with a reset removed), the equivalence at `P = 1` of every module changed since the RTL freeze to its frozen version with the configuration crossing's mends applied (and a copy with a clock-gate enable inverted), the late change's function checks on its patched copy (its own function sign-off with bench, coverage and mutants, the trace compare and its fault, the port traces with bit 45 held clear against the base's and its fault, and five planted faults in the ECO RTL), the flow through global and detailed placement with timing repair, the four bad inputs of global placement, the floorplan check and its two bad inputs (a port on the wrong edge, and the earlier outline's 17.3% notch), the antenna report reader's bad input, the scan shift simulation of the placed netlist (and a damaged copy), and sign-off's early check on the placed database. The model's tests run first; then the base's function checks, the late change's function checks and the flow run as three lanes side by side, and the checks that need only the floorplan run beside placement. In a fresh clone with an empty HOME on an otherwise idle machine, at commit `e80ea55`, the run took 912 s (15.2 minutes, 25 passed, 0 failed); the longest lane is the base's function checks, whose equivalence fault check takes 386 s. At commit `8ff6f7e`, with the late change's checks still in the function lane, the same idle run took 1,638 s (27.3 minutes). At commit `221f221`, beside a views run on this machine, a fresh clone with an empty HOME passed 25 of 25 in about 19 minutes, at commit `ab740f2`, beside two layout runs, in 29 minutes, at commit `6c8f716`, on a machine with no other run, in 28 minutes (1,684 s), and at commit `da5ceb9`, beside two release runs, in 35 minutes (2,106 s). It ends with a line `N passed, N failed`.

Other targets: `make bench`, `make bench-p2` (the bench on a copy at `P = 2`, which passes 12 of 12 runs since the tracker's `P = 2` schedule of commit `434166d`), `make trace-compare`, `make scan-shift`, `make vectors`, `make convergence`, `make synth`, `make floorplan`, `make place`, and for the back end `make cts`, `make route`, `make eco`, `make final`, `make gds` and `make signoff`, which runs the floorplan check, the scan shift simulation of the final netlist and the whole sign-off on the final database. `make signoff` puts the ECO stage between detailed routing and fill; `ECO=0` leaves it out, as run full-4 did. The ECO repairs on the kit's extraction scaled per corner, as sign-off extracts, with placement estimates for the nets that it changes (design review S18), and runs up to two rounds, stopping once setup keeps 0.15 ns and hold and capacitance are met; a failed second round leaves the first round's database, marked in the summary (run full-7: two rounds). `GRT_ALLOW_CONGESTION=1` lets a trial go on past global-route overflow, and `ROUTE_ALLOW_VIOLATIONS=1` lets it go on to GDS with routing violations on record. `make drc-full` and `make drc-full-eco` run sign-off's DRC check with the kit's extra rules and its density deck (signoff/abf_drc_full.toml), which sign-off leaves out at this size; the density rules fail on the block alone, since fill is left to the chip (integration notes, section "Fill and density").

`make views` writes the hand-off views of the final database and GDS (abstract, netlists, SPEF and Liberty models at three corners, SDC by mode) into `build/views/base/` and ends with their own consistency check; `make views-eco ECO_FLOW_DIR=...` does the same for the late change, and `make check-views-fault` shows the check failing on a Liberty model without `snap_valid` (integration notes, section "Views").

The late change (specification, section "Late change") is a layout of its own, built from the base's final routed database in build/flow_eco: `make late-gds` runs flow/late_change.tcl, which edits the internal unit's loop adders in place, puts an XOR on each of the boundary unit's 26 diagonal sum bits with its rounding flip term (flow/late_rounding.sv, synthesized by flow/late_rounding_synth.tcl and listed by scripts/late_rounding.py; tests/test_late_rounding.py runs its bench, which must fail with one bit flipped, and shows the list stopping on bad netlists), legalizes and sizes the new cells with every other cell held and routes the changed nets again, then the ECO rounds of flow/eco.tcl when the late stage's extracted timing asks for them, fill and GDS (`LATE_FROM` names another start, `LATE_ROUTE=0` takes a placed database through the edits alone). `make late-signoff` runs sign-off on that layout with signoff/abf_eco.toml, whose equivalence check is to prove the late netlist equal to the ECO synthesis of `make eco-synth` and whose frozen check is to hold pins, outline and clock tree to the base (the configuration shares the base's modes, macros, crossings and power sources through signoff/abf_block.toml and adds the ECO files, the frozen table and the late change's own goals; run f17 ran it on the late change's layout); `make late-scan-shift` shifts every chain of the late database, and `make late-change-fault` shows the stage's look-ups failing on a bad input.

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
