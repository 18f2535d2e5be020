# abf: adaptive beamformer and carrier tracker

`abf` is a hardened block for IHP SG13G2. It adapts the weights of an eight-antenna beamformer on 16 sub-bands by inverse QR-RLS in the square-root-free squared-Givens form, applies them, and tracks the carrier phase of the beam. It runs at 137.5 MHz with nine kit SRAMs on an L-shaped outline, whose notch holds the channelizer that feeds it. A register ring on its own 25 MHz clock carries configuration and status.

<img src="runs/abf_routed.png" width="280" alt="abf routed">

The picture is the routed GDS of run full-5 after its ECO, drawn by `scripts/gds_image.py`: the notch at the south-west, snapshot half A in the east arm, half B and the factor store in the north arm, and the logic between them.

## Status

The block is **not signed off**. The RTL is frozen at commit `24da64e` (specification, section "RTL freeze"); later RTL commits touch only the `P = 2` configuration, and `make equiv-p1` proves every module so changed equal to its frozen version at `P = 1`. Run full-5 rebuilt the block from an empty build folder with `make signoff`, for the first time with the ECO stage in the chain: the synthesis of `1906f79`, the stages to the tree at `4b321f9`, global routing restarted at `041ba83` after the first attempt stalled (design review S14), and the ECO script of `4bb8cba`, whose second round stopped with RSZ-0074 so that the run went on from its first round (commit `ed57d35` now runs one round). The whole sign-off then ran with `signoff run --record` (runs/signoff.csv). Capacitance, antenna and the RTL check now pass. What still fails: setup by 0.163 ns on 29 term registers of the internal unit, where the held values launch 0.42 ns after the gated term registers capture (design review S11), and the clock-pin slew at typical on 4 capture flops of half A (158.11 ps against 150 ps, on one leaf of the tree that spans about 520 um). The term loop's 0.15 ns margin for the late change is not met. Figures below come from run full-5 unless a row names another run (runs/runs.csv; run records "Fifth full pass, with the ECO stage in the make chain", "Fourth full pass and the ECO on its routed database", "Second full pass", "First full pass to GDS"). The level is flat, so its timing is already flat.

| target | specification | measured | run | state |
|---|---|---|---|---|
| main clock, slow corner, setup at placement | 7.272 ns, 0.22 ns uncertainty, 5% OCV; -0.36 ns allowed | WNS -0.029 ns (ideal clocks, with the SRAM pin buffers); full-4 +0.104 ns | full-5 | met |
| term loop slack kept for the late change | at least 0.15 ns | -0.163 ns in sign-off (slow, extracted) after the ECO, +0.038 ns at the tree and +0.047 ns at global route (full-4: +0.011 ns in sign-off); by startpoint the held values read -0.163 ns, the control copies -0.133 ns, the last values +0.075 ns, and the last values back to themselves +0.386 ns, so the loop logic leaves the margin and the clock takes it (held launch 3.369 ns against term capture 2.951 ns); two restructures of the loop logic kept +0.092 and +0.006 ns at global route and were not merged (trials loop-1, loop-2; design review S11) | full-5 | open |
| setup after routing, both modes | met at every corner | slow: -0.553 ns on the routed database, -0.163 ns on 29 term-register endpoints after one ECO round (sign-off); typical and fast met, shift met | full-5 | open |
| hold after routing | met at every corner | +0.012 ns worst (shift, fast), +0.053 ns (func, fast), +0.142 ns (func, slow) | full-5 | met |
| pins' slew and capacitance | the kit's Liberty limits | slew, capacitance and fanout met (the ECO resizes a driver still over its limit, design review S15; full-4 had 1 pin at 318.6 fF) | full-5 | met |
| clock trees | clock-pin slew at most 150 ps at typical; port-register skew at most 0.5 ns; SRAM clock pins about 0.9 ns ahead | slew 158.11 ps at `snapshot_buffer.capture_a[1]/CLK`, 4 of 11,906 pins over (full-4: 140.4 ps); register mean latency 3.19 ns (slow) in sign-off; port skew 0.291 ns (slow); SRAM leads 0.65 to 0.99 ns (slow, at the tree) | full-5 | slew open |
| routing | no overflow, no DRC or antenna violation | global route overflow 0 after the first route and each repair (the incremental routes now stop on congestion), 0 routing violations after 78 minutes of detailed routing, no antenna violation after the routing stage's two rounds or the ECO's one | full-5 | met |
| DRC, LVS | clean | DRC clean, LVS clean | full-5 | met |
| static IR drop | at most 3% per rail | 0.103% worst rail (1.24 mV) at the TopMetal2 crossings | full-5 | met |
| power on the workload | reported | 118.0 mW at the typical corner (44.4 mW of it in the clock network) | full-5 | recorded |
| RTL against the final netlist | proved equal | passes, with 17 of 38,575 compare points resting on 20,000 random cycles; synthesized and final netlists proved equal, gate simulation passes all runs on both | full-5 | met |
| update rate | update_cycles x P <= 36 | 36 x 1 = 36 | bench workload | met |
| block overhead | block_cycles - 256 x update_cycles <= 576 | 9,258 - 9,216 = 42 | bench workload | met |
| cells at P = 1 | about 30,000 planned; locked `cells` 60,000, synthesized at most 1.5 times that | 68,144 synthesized (64,494 without buffers), 76,282 placed with 10,248 buffers | full-5 | off plan, under the ceiling |
| utilization on the L core | 52% at the start | 51.7% at the floorplan, 61.4% placed after routing (floorplan check) | full-5 | met |
| outline | L, notch about a quarter of the box | 2,050.56 x 2,468.34 um box (5,061,479 um2), 1,050.24 x 831.60 um notch, L core 4,119,414 um2 | full-1, full-2 | fixed at RTL freeze |
| bench on RTL | every run passes | 12 of 12 (and 12 of 12 at `P = 2` with `make bench-p2`) | `make bench`, sign-off on full-5 | met |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 (3 survivors, listed below) | signoff --only mutants, in CI | met |
| coverage | 90% lines and branches | 100% lines, 100% branches after the exclusions in signoff/coverage.toml | sign-off, in CI | met |
| restructured loop units against plain forms | identical port traces | identical in all 12 runs | `make trace-compare` | met |
| scan chains | 9 chains, 8 on clk and 1 on ring_clk, each shifting | 9 chains: 1,465 to 1,469 flops on clk and 158 on ring_clk, each passing a pattern at 40 ns on the final netlist | `scripts/scan_shift.py` on full-5 | met |
| convergence against float RLS | stated figures | SINR 8.1 dB against 8.9 dB float and 9.0 dB optimum, 67.5 dB suppression | `python3 model/convergence.py` | recorded |

Mutant survivors, each with the reason no test catches it: the boundary unit's `forget_enable` stuck at 1 (equivalent at the ports: the enable is low only in cycles whose held operand is zero), a copy of the boundary unit's shift select with no reset (equivalent: it differs only before the first clock edge after reset, when no operation runs), and a beam FIFO entry written while invalid (it changes `beam_data` only while `beam_valid` is low, which the interface leaves undefined). The first two rest on reasoning and on identical port traces, since sign-off's prover gave no verdict within its limit.

Open items stand in `signoff/pending`, each with its figure.

## Running

The test command, which CI runs on every landing:

    bash .ci/run

It runs the model's self-checks and the vector check, sign-off's lock, design, bench, coverage and mutant checks, the trace compare of the loop units against their plain forms (and its planted fault), the reset X-check (and a copy with a reset removed), the equivalence at `P = 1` of every module changed since the RTL freeze to its frozen version (and a copy with a clock-gate enable inverted), the flow through global and detailed placement with timing repair and its four bad inputs, the floorplan check (and its bad input), the scan shift simulation of the placed netlist (and a damaged copy), and sign-off's early check on the placed database. The function checks and the flow run side by side; the whole run took about 27 minutes on this machine at commit `a65645a` in a fresh clone (16 passed, 0 failed). It ends with a line `N passed, N failed`.

Other targets: `make bench`, `make bench-p2` (the bench on a copy at `P = 2`, which passes 12 of 12 runs since the tracker's `P = 2` schedule of commit `434166d`), `make trace-compare`, `make scan-shift`, `make vectors`, `make convergence`, `make synth`, `make floorplan`, `make place`, and for the back end `make cts`, `make route`, `make eco`, `make final`, `make gds` and `make signoff`, which runs the floorplan check, the scan shift simulation of the final netlist and the whole sign-off on the final database. `make signoff` puts the ECO stage between detailed routing and fill; `ECO=0` leaves it out, as run full-4 did. The ECO repairs on the kit's extraction scaled per corner, as sign-off extracts, with global-route estimates for the nets that it changes, and runs one round (trials eco-5 and eco-6, run full-5). `GRT_ALLOW_CONGESTION=1` lets a trial go on past global-route overflow, and `ROUTE_ALLOW_VIOLATIONS=1` lets it go on to GDS with routing violations on record.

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
