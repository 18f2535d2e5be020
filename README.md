# abf: adaptive beamformer and carrier tracker

`abf` is a hardened block for IHP SG13G2. It adapts the weights of an eight-antenna beamformer on 16 sub-bands by inverse QR-RLS in the square-root-free squared-Givens form, applies them, and tracks the carrier phase of the beam. It runs at 137.5 MHz with nine kit SRAMs on an L-shaped outline, whose notch holds the channelizer that feeds it. A register ring on its own 25 MHz clock carries configuration and status.

<img src="runs/abf_place.png" width="280" alt="abf after placement">

The picture is run place-11 after detailed placement (runs/placement_timing.rst): the notch at the south-west, snapshot half A in the east arm, half B and the factor store in the north arm, and the logic between them.

## Status

The block is **not signed off**, and the RTL is not frozen. The RTL, its reference model and testbench are complete at P = 1. The flow reaches detailed placement in CI, and its clock tree, routing, fill and GDS stages exist (flow/backend.mk) but have not yet finished a run on the current RTL, so the full sign-off run has not been made. Figures below come from run place-11, a placement of the RTL of commit `85feae2` (whose logic the later commits leave unchanged), and from the function checks on that RTL, unless a row names another run (runs/runs.csv, runs/placement_timing.rst).

| target | specification | measured | run | state |
|---|---|---|---|---|
| main clock, slow corner, setup | 7.272 ns, 0.22 ns uncertainty, 5% OCV; -0.36 ns allowed at placement | WNS -0.64 ns, TNS -514 ns after placement and timing repair (-1.01 ns after design repair); base-7 had -6.72 ns | place-11 | open |
| term loop slack kept for the late change | at least 0.15 ns | -0.44 ns on the internal unit's term loop; the boundary unit's diagonal loop meets | place-11 | open |
| update rate | update_cycles x P <= 36 | 36 x 1 = 36 | bench workload | met |
| block overhead | block_cycles - 256 x update_cycles <= 576 | 9,258 - 9,216 = 42 | bench workload | met |
| cells at P = 1 | about 30,000 planned; locked `cells` 60,000, synthesized at most 1.5 times that | 63,737 synthesized (buffers aside, 11,942 flops), 75,525 placed with 11,110 buffers | place-11 | off plan, under the ceiling |
| starting utilization | 52% on the L core | 52% synthesized, 56.3% placed (the floorplan check's band is 52 +/- 4%, so it fails and is listed) | place-11 | met at the start, placed over the band |
| outline | L, notch about a quarter of the box | 2,050.56 x 2,468.34 um box, 1,050.24 x 831.60 um notch | place-11 | not frozen (RTL freeze pending) |
| bench on RTL | every run passes | 12 of 12 | `make bench` | met |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 (4 survivors, listed below) | signoff --only mutants on the RTL of place-11 | met |
| coverage | 90% lines and branches | 100% lines, 99.8% branches after the exclusions in signoff/coverage.toml | signoff --only coverage on the RTL of place-11, and in CI | met |
| restructured loop units against plain forms | identical port traces | identical in all 12 runs | `make trace-compare` | met |
| scan chains | 9 chains, 8 on clk and 1 on ring_clk, each shifting | 9 chains: 1,465 to 1,469 flops on clk and 158 on ring_clk, each passing a pattern at 40 ns | `make scan-shift` on run place-11 | met on the placed netlist; final netlist not built |
| hold | met at the fast corner | -0.45 ns at the slow corner with ideal clocks (SRAM data hold, before the macro clock offset) | place-11 | open |
| static IR drop | 3% per rail | not measured | | open |
| DRC, LVS, antennas | clean | not run on the current RTL | | open |
| convergence against float RLS | stated figures | SINR 8.1 dB against 8.9 dB float and 9.0 dB optimum, 67.5 dB suppression | `python3 model/convergence.py` | recorded |

The level is flat, so its timing is already flat.

Mutant survivors: the boundary unit's `forget_enable` stuck at 1 and a beam FIFO entry written while invalid (both known since the first run), a copy of the boundary unit's shift select with no reset, and a tracker correlation condition (`!trailing` stuck at 0). The last two are new with the boundary unit's change and still need better tests. The boundary unit's diagonal forward is the one branch no bench run reaches.

Open items stand in `signoff/pending`, each with its figure.

## Running

The test command, which CI runs on every landing:

    bash .ci/run

It runs the model's self-checks and the vector check, sign-off's lock, design, bench, coverage and mutant checks, the trace compare of the loop units against their plain forms (and its planted fault), the reset X-check (and a copy with a reset removed), the flow through global and detailed placement with timing repair and its four bad inputs, the floorplan check (and its bad input), the scan shift simulation of the placed netlist (and a damaged copy), and sign-off's early check on the placed database. The function checks and the flow run side by side; the flow lane takes about 45 minutes on this machine, most of it in timing repair. It ends with a line `N passed, N failed`.

Other targets: `make bench`, `make trace-compare`, `make scan-shift`, `make vectors`, `make convergence`, `make synth`, `make floorplan`, `make place`, and for the back end `make cts`, `make route`, `make final`, `make gds` and `make signoff`, which runs the floorplan check and the whole sign-off on the final database.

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
| `scripts/` | floorplan check, reset X-check, scan shift driver, synthesis report, layout picture |
| `signoff/` | sign-off configuration, locked limits, coverage exclusions, pending items |
| `runs/` | runs table, run records and the layout picture |
