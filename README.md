# Hollyhock-KF

Hollyhock-KF is the disparity-state Kalman tracker of a stereo driver-assist SoC, built as one flat hard macro, `hollyhock_kf`, in ASAP7 at 1.125 GHz (889 ps at SS). Each cycle it takes one cell's previous-frame state, moves it through the frame's ego-motion and splats it into a window of eight row memories (`fakeregfile_128x64`), and updates one window cell against the new subpixel measurement. Streams are AXI4-Stream on the north edge, configuration is on a register ring at 100 MHz on the east edge.

![Routed layout of the run of record (layout-11) after its ECO: SRAM band on the south edge, M8 and M9 mesh over the core](runs/layout.png)

Release 1.2 is the build of commit d941536 (run layout-11), with its views committed at 0bb5fa8 and its manifest and record at 72b3800. **The block is not signed off.** Its own `signoff run` (signoff-I) ends in SIGNOFF OPEN, with 28 checks passing and the rtl check open. The release run (`signoff run signoff/hollyhock_kf.toml --release` on that build, at 72b3800) ends in SIGNOFF FAIL, with 29 checks passing and rtl failing, since a release admits no open item. The one item open is a fault of the sign-off command: the rtl check's random runs start a register copy apart from its original and then report differences behind it (below). Every target of the plan, both job targets included, is met in the run of record. Setup is met by 26.8 ps and hold by 4.0 ps.

## Targets

The run of record is layout-11: `make signoff` at 8 threads from a fresh clone of d941536 into an empty build folder, with no stage run by hand. Its `signoff run` is signoff-I. Layout-10 (signoff-H, at 2493d1a) built the same database from the same inputs, wrote `runs/signoff.csv` and gave the views now in `views/`. Worst paths of both modes are in runs/worst_paths.rst, the record in runs/signoff.rst and runs/closure.rst. The RTL is 3dd2d85: the frozen RTL 820b5a5 with the counter fix and without the reciprocal's always-zero fraction registers.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1000 cells per 1000 cycles | 1000 | bench `test=workload`, signoff-I |
| measurement to posterior latency | at most 16 cycles | 15 on the RTL, 15 on the final netlist | bench and gatesim `test=workload`, signoff-I (RTL, and the final netlist from three random starts and from all ones) |
| latency spread over cells | 0 | 0 on the RTL, 0 on the final netlist | as above |
| bench, 12 runs, bit-exact with the model | pass | pass, on RTL and on both netlists (gatesim) | signoff-I |
| final netlist against the synthesized netlist | equal | equiv passes | signoff-I |
| netlist against the RTL | equal | **rtl fails its random item on the final netlist** (39 differences behind register copies, a fault of the command); passes 7 of 7 on the synthesized netlist | signoff-I, `make rtl_synth` |
| coverage of lines and branches | 90% | 99.5% and 98.8% | signoff-I |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 and 18 of 20 | signoff-I |
| setup at SS, routed and extracted | met | +26.8 ps (func) | signoff-I |
| hold at every corner, routed and extracted | met | +4.0 ps at FF in both modes, +21.4 ps (func) and +14.1 ps (shift) at SS | signoff-I |
| insertion delay, every sink, SRAM clock pins included | at most 350 ps | 293.3 ps at SS, 168.7 ps at FF | `make clock_report`, layout-11 |
| clock skew, every sink | at most 80 ps | 52.7 ps at SS, 31.0 ps at FF (ring_clk 37.1 and 22.4 ps) | `make clock_report`, layout-11 |
| port skew (sign-off) | at most 44.45 ps | 24.6 ps at SS | signoff-I |
| register fanout, routed, through buffers and inverters | at most 24 sinks | 21 at most, with 972 register copies of 548 registers | `make fanout`, layout-11 |
| SLVT share | at most 35% of cells | 15.4% | `make vt_share`, layout-11 |
| utilization and outline | 54%, 3:2 | 54.6% at the floorplan, 60.2% routed; core 183.17 x 123.12 um, die 186.62 x 127.44 um | layout-11, signoff-I |
| cells | about 50,000, corrected to about 67,000 at 8 rows (runs/synthesis_window_rows.rst) | 69,168 synthesized, 76,676 placed | signoff-I |
| static IR drop | within 2% per rail | 1.26% VDD, 1.38% VSS | signoff-I |
| DRC, LVS | clean | DRC clean in the 50 of 247 windows that the run drew; LVS clean (metal traced to the pins, no device extraction in the kit) | signoff-I |
| slew, capacitance, clock pin slew | Liberty's limits, 60 ps at clock pins | met (clock pins 35.4 ps at TT) | signoff-I |
| power at the workload | | 91.3 mW, each SRAM at its Liberty power plus 2.0 mW | signoff-I |
| scan shift, reset | every chain, no unknown control output | 12 of 12 chains flushed on the final netlist; 13 of 13 reset items | `make scan_sim`, `make reset_sim`, layout-11 |

## Closed and open

Closed:

- Specification, interface notes, plan review, bit-exact model with its generated cases, full RTL at eight rows, self-checking testbench with twelve runs, constraints for both modes.
- The flow from synthesis to GDS in our own stages: synthesis that keeps every RTL register as a flip-flop of its own, floorplan, grid (M7 pairs over each SRAM, M8 every 5.4 um, M9 mesh), scan (12 chains of 966 and 967 flops, two lockup latches, reordered by clock leaf after the tree), a scan-enable buffer tree at placement, register copies for fanout, placement, a clock tree with our own trunk and a spacing-only trunk rule, clock gates copied into each SRAM channel that holds their registers, the ring clock matched to the core clock, slow leaves split, hold repaired in both modes before routing, global and detailed routing, fill, extraction, GDS, and an ECO that mends both modes from a shift session's list and routes from the guides.
- Every class of the first sign-off misses (shift hold, scan-in hold buffers, scan-enable slew, clock pin slew, IR drop, the trunk rule, ECO routing), the misses of release 1.0 (clock skew, and the rtl check's unpaired registers) and release 1.1's register fanout miss. The fanout miss was closed at its cause in the RTL after two flow attempts: `kf_recip` no longer registers the fraction bits that a 13-bit input leaves at zero (3dd2d85). runs/closure.rst has the cause, fix and figures of each.
- Hand-off views from the final database (`make views`), with the integration check passing 20 of 20, and the LEF and Liberty committed in `views/`.
- Own sign-off scripts, each seen failing once (runs/own_checks.rst): floorplan and scan targets, register fanout, SLVT share, insertion and skew over every sink, scan shift through every chain, four-state reset, and the rtl check on the synthesized netlist. All pass in the run of record.
- Signal pins are fixed at release 1.2's positions from a table generated from that release's LEF (`flow/pin_plan.tsv`), so they no longer move with the netlist. The floorplan stage, `make check` and the integration check each hold the pins to it (runs/pins.rst).
- The stage scripts share one session set-up, timing report, supply check and cell count (`flow/stage.tcl`).
- After release 1.2, the RTL no longer builds registers that hold one value or drive nothing. Release 1.2's synthesized netlist had 206 such flops, and the new one has none, with 10,405 flops and 67,281 cells (runs/idle_registers.rst). `make idle_registers` checks this on every synthesis. No layout has been built from this RTL yet.

Open (in `signoff/pending`, with its figure):

- `hollyhock_kf:rtl:random`, a fault of the command. The rtl check's random runs start a register copy apart from its original, while its proof and the equiv check take them as equal. On layouts 10 and 11 they read 39 differences at `u_predict.u_recip.seed_entry` from cycle 5, behind 77 copies of `index_register`, which sits on the seed stage's gated clock. Layout-9 had 72 such copies, and its random runs read no difference. `signoff/repro/rtl_random_copies` shows the fault on a small design (`run.sh`), and it still reproduces on signoff 1.6d. `make rtl_synth` stands in and runs in `make signoff`: the rtl check on the synthesized netlist, which has no copies, passes 7 of 7, and the equiv check proves the final netlist equal to that netlist. The copies are not removed to pass the check, since the fanout target needs them.

Weaknesses seen and left:

- Hold at the stream inputs is met in sign-off behind the BUFx2 driver that the constraints give. In the FF model session without a driver the worst hold slack is +3.8 ps on layout-10 and was -3.6 ps on layout-9, so the SoC's paths into those inputs must be no faster than one BUFx2 stage (doc/integration.rst).
- `duplicates` still lists repeated shapes in the frozen RTL and in the benches' port maps, and one in the flow (`cts.tcl` and `scan_enable_tree.tcl` walk their sink pins in the same shape over different nets). They were left as they are.

## Building and testing

The tools are those installed on the machine: `signoff` (the sign-off command, which judges every check and is the only sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. `build/` is where everything is written.

| command | does |
|---|---|
| `bash .ci/run` | installs pytest if missing and runs `make ci`, the landing checks (the test command) |
| `make ci` | model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, `make place`, `make idle_registers`, `signoff run --early` on the placed database, `make check`, `make fanout` on the placed database, `make reset_sim`; a project check whose name stands as a key in `signoff/pending` is reported open when it fails, and fails the run when it passes until its row goes |
| `make signoff` | rebuilds to GDS with the ECO (`make eco`), stops if the build fails, runs the project's own checks on the result (`idle_registers`, `check`, `fanout`, `vt_share`, `clock_report`, `scan_sim`, `reset_sim`, `rtl_synth`), builds the views and then runs `signoff run --record` on the whole design; about an hour and a half at 8 threads on this machine |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `global_route`, `detail_route`, `final`, `eco` | the flow stages, each redone only when the content of its inputs changes |
| `make views` | from the final database: LEF, Liberty at SS, TT and FF (one corner per session), netlists with and without physical cells, SPEF, SDC by mode, scan chain order and a manifest, in `build/flow/views`, then the integration check (`flow/check_views.tcl`) |
| `make check`, `fanout`, `clock_report`, `scan_sim`, `reset_sim` | floorplan and scan targets, register fanout through buffers and inverters, insertion and skew over every sink, scan shift through every chain, four-state reset run in Icarus |
| `make rtl_synth` | the sign-off command's rtl check on a database of the synthesized netlist, which stands in for the check's random runs on the final netlist (Closed and open) |
| `make idle_registers` | flops of the synthesized netlist whose D is constant or whose output reaches nothing, each failing unless `scripts/idle_registers.keep` names it with a reason |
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
