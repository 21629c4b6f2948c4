# Hollyhock-KF

Hollyhock-KF is the disparity-state Kalman tracker of a stereo driver-assist SoC, built as one flat hard macro, `hollyhock_kf`, in ASAP7 at 1.125 GHz (889 ps at SS). Each cycle it takes one cell's previous-frame state, moves it through the frame's ego-motion and splats it into a window of eight row memories (`fakeregfile_128x64`), and updates one window cell against the new subpixel measurement. Streams are AXI4-Stream on the north edge, configuration is on a register ring at 100 MHz on the east edge.

![Routed layout of the run of record (layout-9) after its ECO: SRAM band on the south edge, M8 and M9 mesh over the core](runs/layout.png)

Release 1.1 is the build of commit b26b2cf (run layout-9), with its views, record and picture committed at 2950d73. **The release run (`signoff run signoff/hollyhock_kf.toml --release` on that build, at 2950d73) ends in SIGNOFF PASS, with 30 checks passing** and frozen, antenna, levels and faults not applicable. The run's own `signoff run` (signoff-G) had failed only `rebuilt`, because `views/` then still held release 1.0's views. One target of the plan that sign-off does not measure stays missed: one register with a tied input drives 26 sinks against 24 (`make fanout`, below). Setup is met by 17.3 ps and hold by 4.1 ps.

## Targets

The run of record is layout-9: `make signoff` at 8 threads from a fresh clone of b26b2cf into an empty build folder, with no stage run by hand. Its `signoff run` (signoff-G) wrote `runs/signoff.csv`. The release run (`signoff run signoff/hollyhock_kf.toml --release` on the same build, with this run's views committed) gives the figures that signoff-G's log does not print. Worst paths of both modes are in runs/worst_paths.rst, the record in runs/signoff.rst and runs/closure.rst. The RTL is b96221b, the frozen RTL 820b5a5 with the counter fix.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1000 cells per 1000 cycles | 1000 | bench `test=workload`, signoff-G |
| measurement to posterior latency | at most 16 cycles | 15 on the RTL, 15 on the final netlist | bench and gatesim `test=workload`, signoff-G (RTL, and the final netlist from three random starts and from all ones) |
| latency spread over cells | 0 | 0 on the RTL, 0 on the final netlist | as above |
| bench, 12 runs, bit-exact with the model | pass | pass, on RTL and on both netlists (gatesim) | signoff-G |
| netlist against the RTL, and final against synthesized netlist | equal | rtl and equiv pass | signoff-G |
| coverage of lines and branches | 90% | 99.5% and 98.8% | signoff-G |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 and 18 of 20 | signoff-G |
| setup at SS, routed and extracted | met | +17.3 ps (func) | signoff-G |
| hold at every corner, routed and extracted | met | +4.1 ps at FF in both modes, +21.4 ps (func) and +19.2 ps (shift) at SS | signoff-G |
| insertion delay, every sink, SRAM clock pins included | at most 350 ps | 294.4 ps at SS, 166.0 ps at FF | `make clock_report`, layout-9 |
| clock skew, every sink | at most 80 ps | 54.7 ps at SS, 29.9 ps at FF (ring_clk 41.1 and 34.3 ps) | `make clock_report`, layout-9 |
| port skew (sign-off) | at most 44.45 ps | 22.4 ps at SS | signoff-G |
| register fanout, routed, through buffers and inverters | at most 24 sinks | **26 on one tied register**, 24 at most on every other, with 960 register copies of 544 registers | `make fanout`, layout-9 |
| SLVT share | at most 35% of cells | 14.8% | `make vt_share`, layout-9 |
| utilization and outline | 54%, 3:2 | 54.6% at the floorplan, 60.1% routed; core 183.17 x 123.12 um, die 186.62 x 127.44 um | layout-9, signoff-G |
| cells | about 50,000, corrected to about 67,000 at 8 rows (runs/synthesis_window_rows.rst) | 69,338 synthesized, 76,573 placed | signoff-G |
| static IR drop | within 2% per rail | 1.18% VDD, 1.33% VSS | signoff-G |
| DRC, LVS | clean | DRC clean in the 50 of 247 windows that the run drew; LVS clean (metal traced to the pins, no device extraction in the kit) | signoff-G |
| slew, capacitance, clock pin slew | Liberty's limits, 60 ps at clock pins | met (clock pins 36.9 ps at TT) | signoff-G |
| power at the workload | | 91.4 mW, each SRAM at its Liberty power plus 2.0 mW | signoff-G |
| scan shift, reset | every chain, no unknown control output | 12 of 12 chains flushed on the final netlist; 13 of 13 reset items | `make scan_sim`, `make reset_sim`, layout-9 |

## Closed and open

Closed:

- Specification, interface notes, plan review, bit-exact model with its generated cases, full RTL at eight rows, self-checking testbench with twelve runs, constraints for both modes.
- The flow from synthesis to GDS in our own stages: synthesis that keeps every RTL register as a flip-flop of its own, floorplan, grid (M7 pairs over each SRAM, M8 every 5.4 um, M9 mesh), scan (12 chains of 965 and 966 flops, two lockup latches, reordered by clock leaf after the tree), a scan-enable buffer tree at placement, register copies for fanout, placement, a clock tree with our own trunk and a spacing-only trunk rule, clock gates copied into each SRAM channel that holds their registers, the ring clock matched to the core clock, slow leaves split, hold repaired in both modes before routing, global and detailed routing, fill, extraction, GDS, and an ECO that mends both modes from a shift session's list and routes from the guides.
- Every class of the first sign-off misses (shift hold, scan-in hold buffers, scan-enable slew, clock pin slew, IR drop, the trunk rule, ECO routing) and the two misses of release 1.0 (the rtl check and clock skew) pass in the run of record. runs/closure.rst has the cause, fix and figures of each.
- Hand-off views from the final database (`make views`), with the integration check passing 20 of 20, and the LEF and Liberty committed in `views/`.
- Own sign-off scripts, each seen failing once (runs/own_checks.rst): floorplan and scan targets, register fanout, SLVT share, insertion and skew over every sink, scan shift through every chain, four-state reset. All pass in the run of record except `make fanout` (below).
- The stage scripts share one session set-up, timing report, supply check and cell count (`flow/stage.tcl`).

Open (each stands in `signoff/pending` with its figure):

- Register fanout. `u_update.u_recip.seed_fraction_low[2]` drives 26 sinks against the plan's 24. Synthesis now keeps registers whose input is constant, because the RTL holds them, and this one's D is tied: the 13-bit reciprocal's fraction always has three zero low bits. A copy of it has the same next state as every other tied register on its clock, and on layout-7 the equiv check paired the copy wrongly and failed, so tied registers are not copied. Two attempts (a copy, no copy) have missed it. Dropping the zero bits from `seed_fraction_low` in `kf_recip` for inputs narrower than 16 bits would remove the register, but that is an RTL change after freeze and was not made. CI and `make signoff` report this listed miss as open.

Weaknesses seen and left:

- The `rtl` check's random runs report differences behind exact register copies on a gated clock when some other point is undecided. `signoff/repro/rtl_random_copies` reproduces it on a small design (`run.sh`): the check passes without the copies and fails its random item with them, while equiv proves the copies equal. Layout-7 failed this way (17 differences); layout-8 and the run of record pass the check with no random difference. It may return on any rebuild that moves which points stay undecided.
- Hold at the stream inputs is met in sign-off behind the BUFx2 driver that the constraints give, and in the FF model session without a driver it is -3.6 ps, so the SoC's paths into those inputs must be no faster than one BUFx2 stage (doc/integration.rst).
- `duplicates` still lists repeated shapes in the frozen RTL and in the benches' port maps, and one in the flow (`cts.tcl` and `scan_enable_tree.tcl` walk their sink pins in the same shape over different nets). They were left as they are.

## Building and testing

The tools are those installed on the machine: `signoff` (the sign-off command, which judges every check and is the only sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. `build/` is where everything is written.

| command | does |
|---|---|
| `bash .ci/run` | installs pytest if missing and runs `make ci`, the landing checks (the test command) |
| `make ci` | model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, `make place`, `signoff run --early` on the placed database, `make check`, `make fanout` on the placed database, `make reset_sim`; a project check whose name stands as a key in `signoff/pending` is reported open when it fails, and fails the run when it passes until its row goes |
| `make signoff` | rebuilds to GDS with the ECO (`make eco`), stops if the build fails, runs the project's own checks on the result (`check`, `fanout`, `vt_share`, `clock_report`, `scan_sim`, `reset_sim`, `rtl_synth`), builds the views and then runs `signoff run --record` on the whole design; about an hour and a half at 8 threads on this machine |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `global_route`, `detail_route`, `final`, `eco` | the flow stages, each redone only when the content of its inputs changes |
| `make views` | from the final database: LEF, Liberty at SS, TT and FF (one corner per session), netlists with and without physical cells, SPEF, SDC by mode, scan chain order and a manifest, in `build/flow/views`, then the integration check (`flow/check_views.tcl`) |
| `make check`, `fanout`, `clock_report`, `scan_sim`, `reset_sim` | floorplan and scan targets, register fanout through buffers and inverters, insertion and skew over every sink, scan shift through every chain, four-state reset run in Icarus |
| `make rtl_synth` | the sign-off command's rtl check on a database of the synthesized netlist, which stands in for the check's random runs on the final netlist (Closed and open) |
| `make picture` | layout picture |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, plan review, integration notes, release note |
| `rtl/` | SystemVerilog, one module per file, top `hollyhock_kf.sv` |
| `sim/` | simulation models of the SRAM and the clock gate cell |
| `tb/` | top-level testbench, scan shift bench, four-state reset bench |
| `model/` | reference model, case generator and its self-checks |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the Tcl stages |
| `scripts/` | landing and sign-off scripts, scan netlist and simulation |
| `signoff/` | sign-off configuration, the locked limits, the pending list, and in `repro/` a small case that reproduces a fault of the rtl check |
| `runs/` | run table, run records and the layout picture |
