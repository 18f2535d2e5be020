# abf: adaptive beamformer and carrier tracker

`abf` is a hardened block for IHP SG13G2. It adapts the weights of an eight-antenna beamformer on 16 sub-bands by inverse QR-RLS in the square-root-free squared-Givens form, applies them, and tracks the carrier phase of the beam. It runs at 137.5 MHz with nine kit SRAMs on an L-shaped outline, whose notch holds the channelizer that feeds it. A register ring on its own 25 MHz clock carries configuration and status.

<img src="runs/abf_routed.png" width="280" alt="abf routed">

The picture is the routed GDS of run full-4 after its ECO (trial eco-4), drawn by `scripts/gds_image.py`: the notch at the south-west, snapshot half A in the east arm, half B and the factor store in the north arm, and the logic between them.

## Status

The block is **not signed off**. The RTL is frozen at commit `24da64e` (specification, section "RTL freeze"); later RTL commits touch only the `P = 2` configuration and leave `P = 1` proved unchanged. Run full-4 rebuilt the block from a clean checkout with `make signoff ECO=0` at commit `e602a6e` (the synthesis of `f957734`, the term-loop launch buffers and port-register taps of the tree stage, global routing on 6 threads) to a routed, filled GDS with no routing, antenna, DRC or LVS violation, and ran the whole sign-off in both modes at three corners. Its misses were setup (-0.132 ns), one pin's capacitance, the RTL check and the old record, all listed, and a pending row that no longer fails (port skew, now 0.230 ns). Trial eco-4 then ran the ECO stage of commit `c58fe6a` on full-4's routed database and the whole sign-off on the result (`signoff run --record`, which wrote runs/signoff.csv). What still fails after it: setup by 0.027 ns on 2 endpoints of the boundary unit, one capture flop of half A at 318.6 fF against 300 fF, one antenna net that the ECO's rerouting broke (the ECO stage now repairs antennas, which left none on its database in trial ant-1, but no run of the whole stage has it yet), the RTL check's register pairing (fixed in the synthesis of `1906f79`, not yet in a run), and the term loop's margin of 0.15 ns for the late change (+0.011 ns). Figures below come from run full-4 and trial eco-4 unless a row names another run (runs/runs.csv; run records "Fourth full pass and the ECO on its routed database", "Second full pass", "First full pass to GDS"). The level is flat, so its timing is already flat.

| target | specification | measured | run | state |
|---|---|---|---|---|
| main clock, slow corner, setup at placement | 7.272 ns, 0.22 ns uncertainty, 5% OCV; -0.36 ns allowed | WNS +0.104 ns, TNS 0 (ideal clocks, with the SRAM pin buffers) | full-4 | met |
| term loop slack kept for the late change | at least 0.15 ns | +0.011 ns in sign-off (slow, extracted; full-2: -0.194 ns), +0.165 ns at the tree and +0.033 ns at global route with the control copies clocked 0.45 ns early; the held and last values that also launch the loop close it on themselves, so clock skew cannot give the margin (design review S11) | full-4 | open |
| setup after routing, both modes | met at every corner | slow: -0.132 ns on 8 endpoints without the ECO, -0.027 ns on 2 endpoints of the boundary unit after one ECO round (sign-off); typical and fast met, shift met | full-4, eco-4 | open |
| hold after routing | met at every corner | +0.050 ns worst (fast) after the ECO, +0.009 ns without it; slow +0.184 ns | eco-4, full-4 | met |
| pins' slew and capacitance | the kit's Liberty limits | slew and fanout met; 1 pin over 300 fF at the slow corner, `snapshot_buffer.capture_a[18]/Q` 318.6 fF (full-2: 5 pins, 345.9 fF) | eco-4, full-4 | capacitance open |
| clock trees | clock-pin slew at most 150 ps at typical; port-register skew at most 0.5 ns; SRAM clock pins about 0.9 ns ahead | slew 140.4 ps; register mean latency 3.25 ns (slow) and 1.41 ns (fast) in sign-off; port skew 0.230 ns (slow) at `capture_a[50]`; SRAM leads 0.84 to 0.99 ns (slow, at the tree) | full-4 | met |
| routing | no overflow, no DRC or antenna violation | global route overflow 0 after the first route and each repair (6 threads), 0 routing violations after 76 minutes of detailed routing, 27 antenna nets repaired to 0; after the ECO's reroute 1 antenna net (the stage now repairs it: trial ant-1, 0 left) | full-4, eco-4 | antenna after the ECO open |
| DRC, LVS | clean | DRC clean, LVS clean (249,311 instances, 94,354 nets) | full-4, eco-4 | met |
| static IR drop | at most 3% per rail | 0.094% VDD, 0.081% VSS at the TopMetal2 crossings | full-4, eco-4 | met |
| power on the workload | reported | 118.6 mW at the typical corner (44.9 mW of it in the clock network) | full-4, eco-4 | recorded |
| RTL against the final netlist | proved equal | 120 RTL and 9 netlist registers unpaired and 462 next states not proved, because flops carry the alias of their net that `opt_clean -purge` keeps; with the synthesis of `1906f79` the check passes on the synthesized netlist and on full-4's placement with its flops renamed (no routed run yet); synthesized and final netlists proved equal, gate simulation passes all runs on both | full-4, eco-4 | open |
| update rate | update_cycles x P <= 36 | 36 x 1 = 36 | bench workload | met |
| block overhead | block_cycles - 256 x update_cycles <= 576 | 9,258 - 9,216 = 42 | bench workload | met |
| cells at P = 1 | about 30,000 planned; locked `cells` 60,000, synthesized at most 1.5 times that | 67,990 synthesized (64,321 without buffers and ties), 76,192 placed with 10,156 buffers | full-4 | off plan, under the ceiling |
| utilization on the L core | 52% at the start | 51.7% at the floorplan, 61.4% placed after routing (floorplan check) | full-4 | met |
| outline | L, notch about a quarter of the box | 2,050.56 x 2,468.34 um box (5,061,479 um2), 1,050.24 x 831.60 um notch, L core 4,119,414 um2 | full-1, full-2 | fixed at RTL freeze |
| bench on RTL | every run passes | 12 of 12 | `make bench`, sign-off on full-4 and eco-4 | met |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 (3 survivors, listed below) | signoff --only mutants, in CI | met |
| coverage | 90% lines and branches | 100% lines, 100% branches after the exclusions in signoff/coverage.toml | sign-off, in CI | met |
| restructured loop units against plain forms | identical port traces | identical in all 12 runs | `make trace-compare` | met |
| scan chains | 9 chains, 8 on clk and 1 on ring_clk, each shifting | 9 chains: 1,465 to 1,469 flops on clk and 158 on ring_clk, each passing a pattern at 40 ns on the final netlist | `scripts/scan_shift.py` on full-4 and eco-4 | met |
| convergence against float RLS | stated figures | SINR 8.1 dB against 8.9 dB float and 9.0 dB optimum, 67.5 dB suppression | `python3 model/convergence.py` | recorded |

Mutant survivors, each with the reason no test catches it: the boundary unit's `forget_enable` stuck at 1 (equivalent at the ports: the enable is low only in cycles whose held operand is zero), a copy of the boundary unit's shift select with no reset (equivalent: it differs only before the first clock edge after reset, when no operation runs), and a beam FIFO entry written while invalid (it changes `beam_data` only while `beam_valid` is low, which the interface leaves undefined). The first two rest on reasoning and on identical port traces, since sign-off's prover gave no verdict within its limit.

Open items stand in `signoff/pending`, each with its figure.

## Running

The test command, which CI runs on every landing:

    bash .ci/run

It runs the model's self-checks and the vector check, sign-off's lock, design, bench, coverage and mutant checks, the trace compare of the loop units against their plain forms (and its planted fault), the reset X-check (and a copy with a reset removed), the equivalence at `P = 1` of every module changed since the RTL freeze to its frozen version (and a copy with a clock-gate enable inverted), the flow through global and detailed placement with timing repair and its four bad inputs, the floorplan check (and its bad input), the scan shift simulation of the placed netlist (and a damaged copy), and sign-off's early check on the placed database. The function checks and the flow run side by side; the whole run took about 24 minutes on this machine at commit `270552c`, beside a sign-off run (14 passed, 0 failed). It ends with a line `N passed, N failed`.

Other targets: `make bench`, `make bench-p2` (the bench on a copy at `P = 2`, which passes 12 of 12 runs since the tracker's `P = 2` schedule of commit `434166d`), `make trace-compare`, `make scan-shift`, `make vectors`, `make convergence`, `make synth`, `make floorplan`, `make place`, and for the back end `make cts`, `make route`, `make eco`, `make final`, `make gds` and `make signoff`, which runs the floorplan check, the scan shift simulation of the final netlist and the whole sign-off on the final database. `make signoff` puts the ECO stage between detailed routing and fill; `ECO=0` leaves it out, as run full-4 did. The ECO repairs on the kit's extraction scaled per corner, as sign-off extracts, and trial eco-4 ran it on full-4's routed database. `GRT_ALLOW_CONGESTION=1` lets a trial go on past global-route overflow, and `ROUTE_ALLOW_VIOLATIONS=1` lets it go on to GDS with routing violations on record.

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
