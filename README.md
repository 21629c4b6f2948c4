# Hollyhock-KF

Hollyhock-KF is the disparity-state Kalman tracker of a stereo driver-assist SoC, built as one flat hard macro, `hollyhock_kf`, in ASAP7 at 1.125 GHz (889 ps at SS). Each cycle it takes one cell's previous-frame state, moves it through the frame's ego-motion and splats it into a window of eight row memories (`fakeregfile_128x64`), and updates one window cell against the new subpixel measurement. Streams are AXI4-Stream on the north edge, configuration is on a register ring at 100 MHz on the east edge.

![Routed layout of the run of record (layout-5) after its ECO: SRAM band on the south edge, M8 and M9 mesh over the core](runs/layout.png)

Release 1.0 is the build of commit f7ac5ea (run layout-5); the commit after it adds these notes. **The block is not signed off.** The release run (`signoff run signoff/hollyhock_kf.toml --release` on the build of the run of record) ended in SIGNOFF FAIL, with 28 checks passing and rtl and clocks failing. The misses are:

- port skew at SS, 54.6 ps against 44.45 ps on one of 422 port registers (`clocks` check), and
- skew over every sink at SS, 110.9 ps against 80 ps (`make clock_report`), both from one late gated subtree in SRAM bank 1,
- the `rtl` check, 82 of 11,563 registers not paired with the RTL behind registers that synthesis renamed or merged.

Everything else passes in the run of record, including setup and hold in both modes at SS, TT and FF, slew, IR drop, DRC, LVS, gatesim and mutants.

## Targets

The run of record is layout-5: `make signoff` from a fresh clone into an empty build folder, started at 64b0ade and continued in the same build at 6dbf2ae after two fixes to the ECO stage (runs/signoff.rst), with no stage run by hand. Stages whose inputs were unchanged were not redone. Its `signoff run` (signoff-D) ended in SIGNOFF FAIL with 26 checks passing (rtl and rebuilt open, clocks failed) and wrote `runs/signoff.csv`. The release run on the same build, with this run's views committed, read the same figures, and the table takes the figures that signoff-D's log does not print from it. Worst paths of both modes are in runs/worst_paths.rst, the record in runs/signoff.rst. The RTL is b96221b, the frozen RTL 820b5a5 with the counter fix.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1000 cells per 1000 cycles | 1000 | bench `test=workload`, signoff-D |
| measurement to posterior latency | at most 16 cycles | 15 on the RTL, 15 on the final netlist | bench and gatesim `test=workload`, release run (RTL, and the final netlist from three random starts and from all ones) |
| latency spread over cells | 0 | 0 on the RTL, 0 on the final netlist | as above |
| bench, 12 runs, bit-exact with the model | pass | pass, on RTL and on both netlists (gatesim) | signoff-D |
| coverage of lines and branches | 90% | 99.5% and 98.8% | signoff-D |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 and 18 of 20 | signoff-D |
| setup at SS, routed and extracted | met | +22.2 ps (func) | signoff-D |
| hold at every corner, routed and extracted | met | +4.1 ps at FF, +18.4 ps at SS (func); +4.1 ps at FF, +16.8 ps at SS (shift) | signoff-D |
| insertion delay, every sink, SRAM clock pins included | at most 350 ps | 336.0 ps at SS, 188.6 ps at FF | `make clock_report`, layout-5 |
| clock skew, every sink | at most 80 ps | **110.9 ps at SS**, 56.4 ps at FF (ring_clk 33.4 and 23.1 ps) | `make clock_report`, layout-5 |
| port skew (sign-off) | at most 44.45 ps | **54.6 ps** on one register at SS | signoff-D |
| register fanout, routed, through buffers and inverters | at most 24 sinks | 21, with 971 register copies of 542 registers | `make fanout`, layout-5 |
| SLVT share | at most 35% of cells | 16.2% | `make vt_share`, layout-5 |
| utilization and outline | 54%, 3:2 | 53.4% at the floorplan, 58.6% routed; core 183.17 x 123.12 um, die 186.62 x 127.44 um | layout-5, signoff-D |
| cells | about 50,000, corrected to about 67,000 at 8 rows (runs/synthesis_window_rows.rst) | 66,983 synthesized, 73,845 placed | signoff-D |
| static IR drop | within 2% per rail | 1.40% VDD, 1.23% VSS | signoff-D |
| DRC, LVS | clean | DRC clean in the 50 of 247 windows that the run drew; LVS clean (metal traced to the pins, no device extraction in the kit) | signoff-D |
| slew, capacitance, clock pin slew | Liberty's limits, 60 ps at clock pins | met (clock pins 52.4 ps at TT) | signoff-D |
| power at the workload | | 90.6 mW, each SRAM at its Liberty power plus 2.0 mW | signoff-D |
| scan shift, reset | every chain, no unknown control output | 12 of 12 chains flushed on the final netlist; 13 of 13 reset items | `make scan_sim`, `make reset_sim`, layout-5 |

## Closed and open

Closed:

- Specification, interface notes, plan review, bit-exact model with its generated cases, full RTL at eight rows, self-checking testbench with twelve runs, constraints for both modes.
- The flow from synthesis to GDS in our own stages: floorplan, grid (M7 pairs over each SRAM, M8 every 5.4 um, M9 mesh), scan (12 chains of 946 and 947 flops, two lockup latches, reordered by clock leaf after the tree), a scan-enable buffer tree at placement, register copies for fanout, placement, a clock tree with our own trunk and a spacing-only trunk rule, the ring clock matched to the core clock, slow leaves split, hold repaired in both modes before routing, global and detailed routing, fill, extraction, GDS, and an ECO that mends both modes from a shift session's list and routes from the guides.
- Every class of the first sign-off misses (shift hold, scan-in hold buffers, scan-enable slew, clock pin slew, IR drop, the trunk rule, ECO routing) now passes in the run of record. runs/closure.rst has the cause, fix and figures of each.
- Hand-off views from the final database (`make views`), with the integration check passing 20 of 20, and the LEF and Liberty committed in `views/`.
- Own sign-off scripts, each seen failing once (runs/own_checks.rst): floorplan and scan targets, register fanout, SLVT share, scan shift through every chain, four-state reset. All pass in the run of record except `clock_report`.

Open (each stands in `signoff/pending` with its figure):

- Clock skew. The gated subtree behind `g_bank[1].u_bank/last_clk` has three levels of BUFx16f for 71 sinks. It was already the latest branch at the tree stage (326 ps estimated), and once extracted the rest of the tree arrives about 30 ps earlier than estimated while this subtree does not, so it ends 30 ps behind the body (320 to 336 ps against 240 to 300 ps). Three reset-tree flops on single-sink leaves arrive at 225 ps. This gives the port-skew miss and the skew over every sink. The fix belongs in the tree stage (a flatter subtree for small gated nets, and balancing against extracted clock wires), with a new routed run.
- The `rtl` check. The counter array is fixed; 82 registers stay unpaired behind 48 RTL registers that synthesis merged and 25 netlist flops named after RTL wires. A reduced reset-tree case passes the check, so the pairing of renamed flops in the full netlist is the cause, and keeping register names through synthesis is the next attempt (a full rebuild).
- The flow's Tcl stages repeat their session set-up and report blocks (`duplicates` lists cts, cts_shift, global_route, place, eco, final, views). They were not merged, because every stage would rebuild and the run of record was already under way. The testbench's repeated servers and sources were merged, with the same bench, coverage and mutant results.

## Building and testing

The tools are those installed on the machine: `signoff` (the sign-off command, which judges every check and is the only sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. `build/` is where everything is written.

| command | does |
|---|---|
| `bash .ci/run` | installs pytest if missing and runs `make ci`, the landing checks (the test command) |
| `make ci` | model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, `make place`, `signoff run --early` on the placed database, `make check`, `make fanout` on the placed database, `make reset_sim`; a project check whose name stands as a key in `signoff/pending` is reported open when it fails, and fails the run when it passes until its row goes |
| `make signoff` | rebuilds to GDS with the ECO (`make eco`), stops if the build fails, runs the project's own checks on the result (`check`, `fanout`, `vt_share`, `clock_report`, `scan_sim`, `reset_sim`), builds the views and then runs `signoff run --record` on the whole design; about an hour and a half at 8 threads on this machine |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `global_route`, `detail_route`, `final`, `eco` | the flow stages, each redone only when the content of its inputs changes |
| `make views` | from the final database: LEF, Liberty at SS, TT and FF (one corner per session), netlists with and without physical cells, SPEF, SDC by mode, scan chain order and a manifest, in `build/flow/views`, then the integration check (`flow/check_views.tcl`) |
| `make check`, `fanout`, `clock_report`, `scan_sim`, `reset_sim` | floorplan and scan targets, register fanout through buffers and inverters, insertion and skew over every sink, scan shift through every chain, four-state reset run in Icarus |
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
