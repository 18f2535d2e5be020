# abf: adaptive beamformer and carrier tracker

`abf` is a hardened block for IHP SG13G2. It adapts the weights of an eight-antenna beamformer on 16 sub-bands by inverse QR-RLS in the square-root-free squared-Givens form, applies them, and tracks the carrier phase of the beam. It runs at 137.5 MHz with nine kit SRAMs on an L-shaped outline, whose notch holds the channelizer that feeds it. A register ring on its own 25 MHz clock carries configuration and status.

<img src="runs/abf_routed.png" width="280" alt="abf routed">

The picture is the routed GDS of run full-10 after its ECO round 2, drawn by `scripts/gds_image.py`: the notch at the south-west, snapshot half A in the east arm, half B and the factor store in the north arm, and the logic between them.

## Status

**Run full-10 ends SIGNOFF PASS** (29 checks passed) on the frozen RTL (commit `24da64e`, specification, section "RTL freeze"); later RTL commits touch only the `P = 2` configuration, and `make equiv-p1` proves every module so changed equal to its frozen version at `P = 1`. Run full-10 took full-8's synthesis and placement (same inputs, same stamps) through the tree, routing, ECO, GDS and `signoff run --record` at commit `2389d1b`, whose tree settles the SRAM taps on measured arrivals and again against the final register mean (design review S23). Setup keeps +0.028 ns at the slow corner after two ECO rounds, hold +0.053 ns at the fast corner, and every other check passes in both modes at every corner; sign-off's own notes say that the kit's extra DRC rules and the density check were not run at this size. Still open: the cell count, off plan and under the ceiling (signoff/pending); a run from an empty build folder to sign-off at commit `6b2c4c9`, which fixes the routing stage's gate-diode step after run full-9 stopped in it (full-10 never reached that step). Figures below come from run full-10 unless a row names another run (runs/runs.csv; run records "Ninth and tenth full passes, with the settled SRAM taps", "Eighth full pass, with the fanout split and the fresh SRAM targets" and earlier). The level is flat, so its timing is already flat.

| target | specification | measured | run | state |
|---|---|---|---|---|
| main clock, slow corner, setup at placement | 7.272 ns, 0.22 ns uncertainty, 5% OCV; -0.36 ns allowed | WNS -0.077 ns (ideal clocks, with the SRAM pin buffers) | full-7 | met |
| term loop slack kept for the late change | at least 0.15 ns | +0.453 ns into the internal unit's 1,728 term-register data pins in sign-off (func, slow, extracted; from sign-off's timing table, `core.internal_0.held_imag[7]` to `storage[35].term_imag[1]`), +0.391 ns at the tree and +0.054 ns at global route, with the held values and control copies launched 0.6 ns early and the term clock gates hung 0.25 ns late (design review S9, S11, S17); full-5 read -0.163 ns | full-10 | met |
| setup after routing, both modes | met at every corner | func: slow +0.028 ns (`snapshot_buffer.scan_subband[1]` to `half_a_1.macro/A_MEN`; -0.415 ns on the routed database, -0.016 ns after ECO round 1), typical +2.167 ns, fast +2.636 ns; shift +21.273 ns or more | full-10 | met |
| hold after routing | met at every corner | +0.053 ns worst (both modes, fast), +0.125 ns (typical), +0.228 ns (slow) | full-10 | met |
| pins' slew, capacitance and fanout | the kit's Liberty limits | met in both modes at every corner; fanout 8 at most (design review S21), capacitance 294.9 fF worst against 300 fF | full-10 | met |
| clock trees | clock-pin slew at most 150 ps at typical; port-register skew at most 0.5 ns; SRAM clock pins about 0.9 ns ahead | slew 79.7 ps worst; register mean latency 2.875 ns (slow) in sign-off; port skew 0.449 ns (slow); SRAM leads at the tree 0.86 to 0.93 ns (full-8: 0.87 to 1.09 ns, design review S23) | full-10 | met |
| routing | no overflow, no DRC or antenna violation | global route overflow 0 after the first route and each repair; detailed routing 0 violations after 50 minutes and 0 antenna nets after one round; both ECO rounds left none | full-10 | met |
| DRC, LVS | clean | DRC clean on the 590 rules run (the kit's extra rules and density not run, as sign-off notes), LVS clean | full-10 | met |
| static IR drop | at most 3% per rail | 0.258% worst rail (3.09 mV, VDD), VSS 0.070% | full-10 | met |
| power on the workload | reported | 114.9 mW at the typical corner | full-10 | recorded |
| RTL against the final netlist | proved equal | passes: every output, register, clock, reset and macro input proved equal; gate simulation passes | full-10 | met |
| update rate | update_cycles x P <= 36 | 36 x 1 = 36 | bench workload | met |
| block overhead | block_cycles - 256 x update_cycles <= 576 | 9,258 - 9,216 = 42 | bench workload | met |
| cells at P = 1 | about 30,000 planned; locked `cells` 60,000, synthesized at most 1.5 times that | 68,097 synthesized, 76,285 placed with 10,457 buffers | full-7 | off plan, under the ceiling |
| utilization on the L core | 52% at the start | 51.7% at the floorplan (run full-5), 60.7% of the L core after routing and ECO (floorplan check: cells 1,729,566 um2, macros 771,633 um2) | full-10 | met |
| outline | L, notch about a quarter of the box | 2,050.56 x 2,468.34 um box (5,061,479 um2), 1,050.24 x 831.60 um notch, L core 4,119,414 um2 | full-1, full-2 | fixed at RTL freeze |
| bench on RTL | every run passes | 12 of 12 (and 12 of 12 at `P = 2` with `make bench-p2`) | `make bench`, sign-off on full-10 | met |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 (3 survivors, listed below) | signoff --only mutants, in CI | met |
| coverage | 90% lines and branches | 100% lines, 100% branches after the exclusions in signoff/coverage.toml | sign-off, in CI | met |
| restructured loop units against plain forms | identical port traces | identical in all 12 runs | `make trace-compare` | met |
| scan chains | 9 chains, 8 on clk and 1 on ring_clk, each shifting | 9 chains: 1,465 to 1,469 flops on clk and 158 on ring_clk, each passing a pattern at 40 ns on the final netlist | `scripts/scan_shift.py` on full-10 | met |
| convergence against float RLS | stated figures | SINR 8.1 dB against 8.9 dB float and 9.0 dB optimum, 67.5 dB suppression | `python3 model/convergence.py` | recorded |

Mutant survivors, each with the reason no test catches it: the boundary unit's `forget_enable` stuck at 1 (equivalent at the ports: the enable is low only in cycles whose held operand is zero), a copy of the boundary unit's shift select with no reset (equivalent: it differs only before the first clock edge after reset, when no operation runs), and a beam FIFO entry written while invalid (it changes `beam_data` only while `beam_valid` is low, which the interface leaves undefined). The first two rest on reasoning and on identical port traces, since sign-off's prover gave no verdict within its limit.

Open items stand in `signoff/pending`, each with its figure.

## Running

The test command, which CI runs on every landing:

    bash .ci/run

It runs the model's self-checks and the vector check, sign-off's lock, design, bench, coverage and mutant checks, the trace compare of the loop units against their plain forms (and its planted fault), the reset X-check (and a copy with a reset removed), the equivalence at `P = 1` of every module changed since the RTL freeze to its frozen version (and a copy with a clock-gate enable inverted), the flow through global and detailed placement with timing repair and its four bad inputs, the floorplan check (and its bad input), the scan shift simulation of the placed netlist (and a damaged copy), and sign-off's early check on the placed database. The function checks and the flow run side by side; the whole run took about 29 minutes on this machine at commit `e25538d` in a fresh clone with an empty HOME (16 passed, 0 failed). It ends with a line `N passed, N failed`.

Other targets: `make bench`, `make bench-p2` (the bench on a copy at `P = 2`, which passes 12 of 12 runs since the tracker's `P = 2` schedule of commit `434166d`), `make trace-compare`, `make scan-shift`, `make vectors`, `make convergence`, `make synth`, `make floorplan`, `make place`, and for the back end `make cts`, `make route`, `make eco`, `make final`, `make gds` and `make signoff`, which runs the floorplan check, the scan shift simulation of the final netlist and the whole sign-off on the final database. `make signoff` puts the ECO stage between detailed routing and fill; `ECO=0` leaves it out, as run full-4 did. The ECO repairs on the kit's extraction scaled per corner, as sign-off extracts, with placement estimates for the nets that it changes (design review S18), and runs up to two rounds, stopping once setup keeps 0.15 ns and hold and capacitance are met; a failed second round leaves the first round's database, marked in the summary (run full-7: two rounds). `GRT_ALLOW_CONGESTION=1` lets a trial go on past global-route overflow, and `ROUTE_ALLOW_VIOLATIONS=1` lets it go on to GDS with routing violations on record.

The late change (specification, section "Late change") is a layout of its own, built from the base's final routed database in build/flow_eco: `make late-gds` runs flow/late_change.tcl, which edits the netlist, legalizes the new cells with every other cell held and routes the changed nets again, then the ECO rounds of flow/eco.tcl when the late stage's extracted timing asks for them, fill and GDS (`LATE_FROM` names another start, `LATE_ROUTE=0` takes a placed database through the edits alone). `make late-equiv` proves the late netlist equal to the ECO synthesis of `make eco-synth`, `make late-scan-shift` shifts every chain of the late database, and `make late-equiv-fault` and `make late-change-fault` show the proof and the stage's look-ups failing on a bad input.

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
