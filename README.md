# Hollyhock-KF

Hollyhock-KF is the disparity-state Kalman tracker of a stereo driver-assist SoC, built as one flat hard macro, `hollyhock_kf`, in ASAP7 at 1.125 GHz (889 ps at SS). Each cycle it takes one cell's previous-frame state, moves it through the frame's ego-motion and splats it into a window of eight row memories (`fakeregfile_128x64`), and updates one window cell against the new subpixel measurement. Streams are AXI4-Stream on the north edge, configuration is on a register ring at 100 MHz on the east edge.

![Routed layout of release 1.4 (revision A1, run a1-2): SRAM band on the south edge, the 40 spare cells that the metal fix put to use marked in red, M8 and M9 mesh over the core](runs/a1_layout.png)

Release 1.4 is revision A1: release 1.3's base layers (A0) with a metal-only fix, built from spare cells, that turns the gate off at `GATE` = 0 and adds a read-only `REVISION` register (16'h0001) at ring address 0x02. It is the build of commit 76c7288 (one `make signoff`: A0 as run layout-15, A1 as run a1-2), with its views and record committed at 984569d. **The block is not signed off.** A0's `signoff run` (signoff-M) ends in SIGNOFF OPEN with 28 checks passing and the rtl check open, and its rebuilt views equal release 1.3's manifest, GDS included. A1's `signoff run signoff/hollyhock_kf_a1.toml` (signoff-N) ends in SIGNOFF FAIL with 28 checks passing, frozen among them (no cell added, removed, moved or resized; the base layers, placement, pins and outline are A0's), rebuilt failing (it compared release 1.3's Liberty, and A1's views were then committed) and rtl failing on the same fault of the command as A0, now listed for A1 too. The release run on A1 (`signoff run signoff/hollyhock_kf_a1.toml --release` on that build, at 984569d) ends in SIGNOFF FAIL with 30 checks passing, rebuilt (5 of 5: LEF, Liberty and manifest equal to the committed A1 views), frozen and record among them, and rtl failing, since a release admits no open item. Every target of the plan and both job targets are met on A1. Setup is met by 8.7 ps and hold by 2.0 ps (release 1.3: 18.0 and 2.1 ps). Release notes are in doc/release.rst, the fix's record in runs/a1_metal_fix.rst.

Release 1.5, the same revision A1 drawn again so that it changes no layer above M5 and no touched path ends more than 0.5 ps worse than A0's, is **not declared**. Its clean `make signoff` of 3a92ce1 (A0 as layout-16, signoff-O: SIGNOFF OPEN, equal to release 1.3; A1 as a1-6, signoff-P) meets the mask target, 9 masks with `[frozen]` holding M6 to M9 and V5 to V8, and every endpoint behind a changed net holds within the bound (`make a1_endpoints`). But signoff-P ends in SIGNOFF FAIL on 27 routing-rule violations and 6 DRC markers between rerouted nets and held neighbours, which the held-layer route did not see, and on two goals, where A0's own worst paths, which the fix doesn't touch, lose 0.84 ps (setup, shift SS) and 0.65 ps (hold, func SS). For the setup path the cause is a rerouted net on the next track, and the hold path's neighbours were not traced. Its scan traces and views failed at a spare XNOR2 and pass at b90d5c6. The record is runs/a1_metal_fix.rst, Release 1.5 rework, and the misses stand in `signoff/pending`.

## Targets

The run of record is a1-2, the A1 half of `make signoff` at 8 threads from a fresh clone of 76c7288 into an empty build folder, with no stage run by hand. Its `signoff run` is signoff-N. Figures in brackets are release 1.3's (layout-14, signoff-L), which A0's half of the same run (layout-15, signoff-M) repeats exactly.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1000 cells per 1000 cycles | 1000 | bench `test=workload`, signoff-N |
| measurement to posterior latency | at most 16 cycles | 15 on the RTL, 15 on the final netlist | bench and gatesim `test=workload`, signoff-N |
| latency spread over cells | 0 | 0 on the RTL, 0 on the final netlist | as above |
| bench, 12 runs, bit-exact with the model | pass | pass on A1's RTL and both netlists with A1's bench and cases; the same bench fails all 12 runs on A0's RTL | signoff-N, `make a1_bench_on_a0` |
| final netlist against the synthesized netlist | equal | equiv passes against A1's resynthesized netlist | signoff-N |
| netlist against the RTL | equal | **rtl fails its random item on the final netlist** (25 differences behind register copies, a fault of the command); passes 7 of 7 on A1's synthesized netlist | signoff-N, `make rtl_synth` with A1's configuration |
| metal-only fix | no cell added, removed, moved or resized; base layers held | frozen 12 of 12 and goals 8 of 8; 40 spare cells used, 98 nets rerouted on M1 to M7 and V1 to V6, M8, M9, V7 and V8 held | signoff-N |
| coverage of lines and branches | 90% | 99.5% and 98.8% | signoff-N |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 and 18 of 20, drawn on A1's RTL [26, 18] | signoff-N |
| setup at SS, routed and extracted | met | +8.7 ps (func) [+18.0] | signoff-N |
| hold at every corner, routed and extracted | met | +2.0 ps (shift) and +5.7 ps (func) at FF, +23.2 ps (func) at SS [+2.1, +8.6, +23.7] | signoff-N |
| insertion delay, every sink, SRAM clock pins included | at most 350 ps | 298.0 ps at SS, 176.5 ps at FF; ring_clk 320.5 and 177.0 ps [298.0, 176.5; 320.2, 176.7] | `make clock_report` on A1, a1-2 |
| clock skew, every sink | at most 80 ps | 57.7 ps at SS, 37.5 ps at FF, ring_clk 46.9 and 33.7 ps over 658 sinks [57.7, 37.5; 46.8, 33.7 over 657] | `make clock_report` on A1, a1-2 |
| port skew (sign-off) | at most 44.45 ps | 26.1 ps at SS [26.1] | signoff-N |
| register fanout, routed, through buffers and inverters | at most 24 sinks | passes; the registers that gained a load reach 22 at most | `make fanout` and `make a1_loads` on A1, a1-2 |
| SLVT share | at most 35% of cells | 15.1% | `make vt_share` on A1, a1-2 |
| utilization and outline | 54%, 3:2 | A0's placement and outline, 60.1% routed; core 183.17 x 123.12 um, die 186.62 x 127.44 um | signoff-N |
| cells | about 50,000, corrected to about 67,000 at 8 rows (runs/synthesis_window_rows.rst) | 76,564 placed, as A0, 1,130 spare cells still free; A1's resynthesized netlist 66,771 [67,281] | signoff-N |
| static IR drop | within 2% per rail | 1.07% VDD, 1.24% VSS [1.07, 1.24] | signoff-N |
| DRC, LVS | clean | DRC clean in the windows that the run drew; LVS clean (metal traced to the pins, no device extraction in the kit) | signoff-N |
| slew, capacitance, clock pin slew | Liberty's limits, 60 ps at clock pins | met (clock pins 37.2 ps at TT, 11,381 pins) [37.2] | signoff-N |
| power at the workload | | 91.1 mW, each SRAM at its Liberty power plus 2.0 mW [91.2] | signoff-N |
| scan shift, reset | every chain, no unknown control output | 12 of 12 chains flushed on A1's final netlist (chain 3 at 949 flops), 13 of 13 reset items on A1's RTL | `make a1_checks`, a1-2 |

## Closed and open

Closed:

- Specification, interface notes, plan review, bit-exact model with its generated cases, full RTL at eight rows, self-checking testbench with twelve runs, constraints for both modes.
- The flow from synthesis to GDS in our own stages: synthesis that keeps every RTL register as a flip-flop of its own, floorplan with the signal pins placed from the pin plan, grid (M7 pairs over each SRAM, M8 every 5.4 um, M9 mesh), scan (12 chains of 948 and 949 flops, two lockup latches, reordered by clock leaf after the tree), a scan-enable buffer tree at placement, register copies for fanout, spare cells, placement, a clock tree with our own trunk and a spacing-only trunk rule, clock gates copied into each SRAM channel that holds their registers, the ring clock matched to the core clock, slow leaves split on legal places, hold repaired in both modes before routing, global and detailed routing, fill, extraction, GDS, and an ECO that mends both modes from a shift session's list and routes from the guides.
- Every class of the first sign-off misses (shift hold, scan-in hold buffers, scan-enable slew, clock pin slew, IR drop, the trunk rule, ECO routing), the misses of release 1.0 (clock skew, and the rtl check's unpaired registers) and release 1.1's register fanout miss. runs/closure.rst has the cause, fix and figures of each. The misses on the way to release 1.3 (skew and clock pin slew on layout-12, and ECO hold at one SRAM write enable on layouts 12 and 13, where the ECO timed a net split by its own repair on the old route's parasitics) are in runs/signoff.rst, Signoff-J and Signoff-K.
- Hand-off views from the final database (`make views`), with the integration check passing 21 of 21, and the LEF and Liberty committed in `views/`. The GDS and SPEF are written without dates, so a rebuild gives the same sums, and sign-off's rebuilt check compares `views/MANIFEST` too. Two runs of the ECO on one routed database gave a byte-identical database and SPEF (runs/signoff.rst, Signoff-L).
- Own sign-off scripts, each seen failing once (runs/own_checks.rst, and runs/pins.rst for the pin plan): floorplan and scan targets, the pin plan, register fanout, SLVT share, insertion and skew over every sink, scan shift through every chain, four-state reset, the rtl check on the synthesized netlist, and idle registers. All pass in the run of record.
- Signal pins are fixed at release 1.2's positions from a table generated from that release's LEF (`flow/pin_plan.tsv`), so they no longer move with the netlist. The floorplan stage, `make check` and the integration check each hold the pins to it (runs/pins.rst), and release 1.3's LEF is byte-identical to release 1.2's.
- The RTL no longer builds registers that hold one value or drive nothing. Release 1.2's synthesized netlist had 206 such flops, and release 1.3's has none, with 10,405 flops and 67,281 cells (runs/idle_registers.rst, with the layout figures before and after). `make idle_registers` checks this on every synthesis.
- Spare cells for metal-only fixes: 78 clusters of 14 cells and a tie cell on a regular grid, 1,170 cells and 1.5% of the cell area, fixed in place, off the scan chains and the register copies (doc/integration.rst, Spare cells; runs/spare_cells.rst).
- The stage scripts share one session set-up, timing report, supply check and cell count (`flow/stage.tcl`).
- Revision A1 as a metal-only fix (runs/a1_metal_fix.rst, doc/integration.rst, Revision A1). A0's RTL, model, cases, bench and flow scripts are unchanged, and A0 rebuilds as release 1.3 (its views equal `views/a0/MANIFEST`). The RTL, model, bench and script changes are patches in `eco/a1/` applied to a copy, the bench change written from the amended specification apart from the RTL patch. `eco/a1/metal_fix.tcl` finds by query the nets to cut and the nearest free spares, rewires 40 of them (a zero test of `gate_local` ORed into `gate_pass[6]`, and an address decode, `read_accepted`, `done` and read-data terms and a spare flop for `select[38]`), stitches that flop into chain 3 within its ring-clock part, and reroutes only the touched nets. A1 has its own configuration (`signoff/hollyhock_kf_a1.toml`) with the same locked limits, a `[frozen]` table and its own goals, and `make signoff` runs the project's checks and `rtl_synth` on A1 as on A0. The patched bench fails every run on A0's RTL and passes on A1's.
- A held-layer metal fix for A1 (`make a1_fix`, run a1-6). `eco/a1/metal_fix.tcl` edits A0's database and lists each changed net's A0 layers, stopping on one above M5. `eco/a1/route_held.tcl` routes only the changed nets on M2 to M5 in a session in which every other net is special with its A0 shapes held, frees a blocking neighbour only if it has no wiring above M5, and stops after three rounds with a violation left. `eco/a1/splice_def.py` and `eco/a1/write_fix.tcl` carry the routes into the patched database. On a1-6, frozen passes 16 of 16 with M6 to M9 and V5 to V8 unchanged. `gate_local` is read from the copy with the most setup slack (release 1.4's copy lookup never matched), and the new scan link runs through a spare BUFx4 and XNOR2: the worst touched setup path holds by +29.5 ps at SS and the link by +23.7 ps at FF on the flow's extraction (release 1.4: +8.7 and +5.7 ps).
- `make a1_endpoints` judges every endpoint behind each changed net (206 a mode on a1-6) against A0's worst slack of its mode, corner and check less 0.5 ps, and fails on release 1.4's A1 database (4 endpoints below the bound). A1's sign-off configuration holds each mode's and corner's setup and hold to release 1.3's figures less 0.5 ps as goals.

Open (in `signoff/pending`, with its figure):

- `hollyhock_kf:rtl:random`, a fault of the command, on A0. The rtl check's random runs start a register copy apart from its original, while its proof and the equiv check take them as equal. On layout-14 they read 38 differences (`u_splat.u_skid.out_data[88]` in cycle 0, `u_predict.u_recip.correction_base[0]` in cycle 6 and more), behind registers with copies on gated clocks. On layouts 10 and 11 they read 39 at `u_predict.u_recip.seed_entry`, and layout-9, with the same kind of copies, read none. `signoff/repro/rtl_random_copies` shows the fault on a small design (`run.sh`); run again with signoff 1.6d twice on 2026-12-24 and once on 2026-12-25, it still gives rtl PASS without the copies, FAIL with them and equiv PASS. `make rtl_synth` stands in and runs in `make signoff`: the rtl check on the synthesized netlist, which has no copies, passes 7 of 7, and the equiv check proves the final netlist equal to that netlist. The copies are not removed to pass the check, since the fanout target needs them.

- `hollyhock_kf_a1:rtl:random`, the same fault on A1: 25 differences on a1-2 (`u_splat.u_skid.out_data[88]` in cycle 0, `u_predict.u_recip.product_high[0]` in cycle 6 and more), behind the same copies and none in the logic that the fix changed. `make rtl_synth` with A1's configuration stands in (7 of 7 on A1's synthesized netlist). On a1-6 the random runs read 65 differences behind the same copies.

- `hollyhock_kf_a1:routing` and `hollyhock_kf_a1:drc`, on the rework (a1-6): 27 corner-spacing and end-of-line violations on M2 to M4 and 6 corner-to-corner deck markers (M2.S.6, M3.S.6), each between a rerouted net and a held neighbour. The router counted 0 violations, since it read the neighbours as special wires. The route rounds need a check of the spliced database with every net as a normal net: `drt::check_drc`, run after a1-6, finds 28 markers there that A0's database lacks, 27 of them sign-off's.
- `hollyhock_kf_a1:goals:setup_slack_shift_SS_ns` (4.7524 ns against 4.7528) and `hollyhock_kf_a1:goals:hold_slack_func_SS_ns` (0.02307 ns against 0.023222), on a1-6. Both are A0's own worst paths, which the fix doesn't touch. The shift path's net gained a new neighbour on the next M3 track, the rerouted output of `gate_local[2]`, because the fix routes each changed net whole. Keeping rerouted nets a track from A0's worst paths (trial a1-7) reached the bound exactly; routing only the new branch of each existing net is not yet tried.
- `hollyhock_kf_a1:rebuilt`: the committed views are release 1.4's. The rework's views pass the integration check at b90d5c6 (21 of 21, LEF byte-identical to release 1.4's) and are committed with its release.
- The clean run of the rework, a1-6, failed `make a1_checks` and `make a1_views` at the chain traces, which stopped at the spare XNOR2 of the new scan link. Both passed at b90d5c6 on a database identical to a1-6's, run by hand after the clean run, so no clean run of the rework has passed them yet.

Weaknesses seen and left:

- Release 1.4's A1 has a setup margin of +8.7 ps, against A0's +18.0 ps. The worst path now starts at `u_update/gate_local[5]`, whose output took the zero test's long branch (slew 181 ps). The fix picks each `gate_local` bit's least loaded copy by count, not by slack, and a spare BUFx4 beside the register would win the margin back (runs/a1_metal_fix.rst). The lookup of copies never matched, so the base register was read every time. The rework (a1-6) reads the copy with the most slack, and its worst touched setup path holds by +29.5 ps, but it is not released.
- The new scan link, from the spare flop into `u_ring_node/shadow_bank[0].data[15]` SI, holds by +5.7 ps at FF (A0's link there: +21.9 ps on the flow's extraction). The rework's link through a spare BUFx4 and XNOR2 holds by +23.7 ps, not released.
- A1 changes wiring on M1 to M7 and V1 to V6, 13 masks. The router moved 7 neighbouring nets besides the 91 that the fix touched. The rework routes below M5 with every other wire held (9 masks on a1-6), but fails sign-off on routing rules and DRC (Open).

- `make a1_endpoints` sees only endpoints behind a changed net, so a path that a rerouted net slows by coupling alone, as on a1-6, is caught only by the sign-off goals, which judge each mode's and corner's worst path and not the paths behind it.
- `make check`'s chain trace (`flow/check_floorplan.tcl`) still stops at a gate other than a buffer, inverter or latch. It is not run on A1, whose XNOR2 would stop it.

- Hold at the inputs is met in sign-off behind the BUFx2 driver that the constraints give. At FF without a driver, as the models are written, the worst hold slack at an input is -3.2 ps at `ring_in_data[1]` on layout-14 and +12.3 ps over the stream inputs (+3.8 ps on layout-10, -3.6 ps at a stream input on layout-9), so the SoC's paths into the stream and ring inputs must be no faster than one BUFx2 stage (doc/integration.rst).
- Hold margin is thinner than release 1.2's: +2.1 ps at FF in shift mode on A0 (+2.0 on A1), on a path from `u_coeff/snapshot[4]` into the ring clock's `u_ring_node/counter_copy[4]`. The ECO repairs hold to 10 ps on the old route's parasitics, and the new routes move it.
- The ECO times the endpoints behind nets that its own `repair_design` splits on placement estimates, which read 3.5 ps under the routed figure at the one pin where it mattered. Other nets that the ECO changes keep the old route's parasitics, and judging them all on estimates added 467 buffers, so they were left so.
- Mutant 11 (`kf_recip.sv:85`, `normalized[77]` stuck at 1) survives and cannot be seen at the ports (runs/idle_registers.rst); the caught count is 26 of 30, at the bar. The bench is locked and was left as it is.
- `duplicates` still lists repeated shapes in the frozen RTL and in the benches' port maps, one in the flow (`cts.tcl` and `scan_enable_tree.tcl` walk their sink pins in the same shape over different nets) and one in this release's RTL (`kf_update.sv`'s product registers of different widths). They were left as they are. In the rework, `eco/a1/route_held.tcl` walks a wire's shapes as `eco/a1/wire_layers.tcl` does, and `eco/a1/changed_picture.py` adds a layer as `flow/picture.py` does. These were left, so that the scripts stay those of the clean run a1-6.

## Building and testing

The tools are those installed on the machine: `signoff` (the sign-off command, which judges every check and is the only sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. `build/` is where everything is written.

| command | does |
|---|---|
| `bash .ci/run` | installs pytest if missing and runs `make ci`, the landing checks (the test command) |
| `make ci` | model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, A1's copy (`make a1_source`) and `signoff run signoff/hollyhock_kf_a1.toml --only lock,design,bench`, `make place`, `make idle_registers`, `signoff run --early` on the placed database, `make check`, `make fanout` on the placed database, `make reset_sim`; a project check whose name stands as a key in `signoff/pending` is reported open when it fails, and fails the run when it passes until its row goes |
| `make signoff` | rebuilds A0 to GDS with the ECO (`make eco`), stops if the build fails, runs the project's own checks on the result (`idle_registers`, `check`, `fanout`, `vt_share`, `clock_report`, `scan_sim`, `reset_sim`, `rtl_synth`), builds the views and runs `signoff run --record`; then builds A1 (`make a1`), runs the same checks on it from its copy (`make a1_checks`), `rtl_synth` with A1's configuration, `make a1_endpoints`, A1's views and `signoff run signoff/hollyhock_kf_a1.toml --record`; two and a half hours at 8 threads on this machine, and over four with other runs beside it |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `global_route`, `detail_route`, `final`, `eco` | the flow stages, each redone only when the content of its inputs changes |
| `make views` | from the final database: LEF, Liberty at SS, TT and FF (one corner per session), netlists with and without physical cells, SPEF, SDC by mode, scan chain order and a manifest, in `build/flow/views`, then the integration check (`flow/check_views.tcl`) |
| `make check`, `fanout`, `clock_report`, `scan_sim`, `reset_sim` | floorplan and scan targets, register fanout through buffers and inverters, insertion and skew over every sink, scan shift through every chain, four-state reset run in Icarus |
| `make rtl_synth` | the sign-off command's rtl check on a database of the synthesized netlist, which stands in for the check's random runs on the final netlist (Closed and open) |
| `make idle_registers` | flops of the synthesized netlist whose D is constant or whose output reaches nothing, each failing unless `scripts/idle_registers.keep` names it with a reason |
| `make picture` | layout picture |
| `make port_slacks` | worst setup and hold slack of each port group on the final database with the views' SPEF, at SS with the constraints' drivers and at FF without them, for the port table of the integration notes (after `make views`) |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |
| `make a1` | revision A1: applies `eco/a1/*.patch` to a copy in `build/a1/src`, writes A1's cases and `build/a1/design.json`, synthesizes A1's RTL with A0's settings, and runs the metal fix (`make a1_fix`: edits, held-layer route rounds, splice and write, `A1_TOP_LAYER` M5 by default) on A0's final database into `build/a1/flow` |
| `make a1_checks`, `a1_views`, `a1_endpoints`, `a1_loads`, `a1_picture`, `a1_changed_picture` | A1's own checks and views, run from its copy; setup and hold at every endpoint behind a changed net on A0's and A1's databases, failing below A0's worst less 0.5 ps; the fanout of the registers that gained a load; A1's layout with the spares in use marked; the changed nets by layer |
| `make a1_bench_on_a0` | A1's bench and cases on A0's RTL, which must fail |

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
| `eco/a1/` | revision A1: patches of the RTL, model, bench and scripts, the metal fix and its reports |
| `signoff/` | sign-off configurations of A0 (`hollyhock_kf.toml`) and A1 (`hollyhock_kf_a1.toml`), the locked limits, the pending list, and in `repro/` a small case that reproduces a fault of the rtl check |
| `views/` | released LEF, Liberty and manifest (A1), and release 1.3's manifest in `a0/` |
| `runs/` | run table, run records and the layout picture |
