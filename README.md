# Hollyhock-KF

Hollyhock-KF is the disparity-state Kalman tracker of a stereo driver-assist SoC, built as one flat hard macro, `hollyhock_kf`, in ASAP7 at 1.125 GHz (889 ps at SS). Each cycle it takes one cell's previous-frame state, moves it through the frame's ego-motion and splats it into a window of eight row memories (`fakeregfile_128x64`), and updates one window cell against the new subpixel measurement. Streams are AXI4-Stream on the north edge, configuration is on a register ring at 100 MHz on the east edge.

![Routed layout of release 2.0 (revision B0, run layout-20): SRAM band on the south edge, spare cell clusters in red, M8 and M9 mesh over the core](runs/layout.png)

Release 2.0 is revision B0, new base layers laid out from its own RTL. B0 carries release 1.4's two functional changes (a `GATE` of 0 turns the gate off, and ring address 0x02 reads `REVISION`, now 16'h0010) and a repaired commit handshake: a core reset near a frame start now keeps or consumes the pending coefficient commit by the edge at which `core_rst_n` falls, as the interface's Resets section states, where A0 and A1 decided it by the phase of the two clocks. It is the build of commit 740b88e: one `make signoff` from a fresh clone into an empty build folder (run layout-20, signoff-S), which ended with every own check passing and its `signoff run` in SIGNOFF FAIL on rebuilt alone, because `views/` then held release 1.4's views. The views, record and picture of that build were committed at 1833a7c. **The release run on that build (`signoff run signoff/hollyhock_kf.toml --release` at 1833a7c) ends in SIGNOFF PASS with 30 checks passing, so release 2.0 is signed off.** Every target of the plan and both job targets are met. Setup is met by 25.6 ps and hold by 4.4 ps. Release notes are in doc/release.rst, the handshake change's record in runs/core_reset_commit.rst and the runs in runs/signoff.rst.

## Targets

The run of record is layout-20, `make signoff` at 8 threads from a fresh clone of 740b88e into an empty build folder, with no stage run by hand. Its `signoff run` is signoff-S. Figures in brackets are release 1.4's (A1, a1-2, signoff-N).

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1000 cells per 1000 cycles | 1000 | bench `test=workload`, signoff-S |
| measurement to posterior latency | at most 16 cycles | 15 on the RTL, 15 on the final netlist | bench and gatesim `test=workload`, signoff-S |
| latency spread over cells | 0 | 0 on the RTL, 0 on the final netlist | as above |
| bench, 12 runs, bit-exact with the model | pass | pass on the RTL and both netlists; `reset_core` fails on A1's commit handshake with 10 errors (runs/core_reset_commit.rst) | signoff-S |
| final netlist against the RTL and the synthesized netlist | equal | rtl 6 of 6 (every register, output and macro input proved, no random runs needed), equiv 6 of 6 | signoff-S |
| coverage of lines and branches | 90% | 99.5% and 98.8% | signoff-S |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 and 18 of 20 [26, 18] | signoff-S |
| setup at SS, routed and extracted | met | +25.6 ps (func) [+8.7] | signoff-S |
| hold at every corner, routed and extracted | met | +4.4 ps (shift) and +8.2 ps (func) at FF, +29.7 ps (func) at SS [+2.0, +5.7] | signoff-S |
| insertion delay, every sink, SRAM clock pins included | at most 350 ps | 234.9 to 296.0 ps at SS, 137.1 to 170.5 ps at FF; ring_clk 279.7 to 315.0 and 146.4 to 176.8 ps [240.3 to 298.0, 139.1 to 176.5] | `make clock_report`, layout-20 |
| clock skew, every sink | at most 80 ps | 61.1 ps at SS, 33.5 ps at FF over 10,733 sinks; ring_clk 35.3 and 30.4 ps over 659 sinks [57.7, 37.5; 46.9, 33.7] | `make clock_report`, layout-20 |
| port skew (sign-off) | at most 44.45 ps | 25.4 ps at SS [26.1] | signoff-S |
| clock pin slew at TT | at most 60 ps | 56.4 ps (11,376 pins) [37.2] | signoff-S |
| register fanout, routed, through buffers and inverters | at most 24 sinks | passes | `make fanout`, layout-20 |
| SLVT share | at most 35% of cells | 14.4% [15.1%] | `make vt_share`, layout-20 |
| utilization and outline | 54%, 3:2 | 59.9% routed; core 183.17 x 123.12 um, die 186.62 x 127.44 um, as every release since 1.2 | signoff-S |
| cells | about 50,000, corrected to about 67,000 at 8 rows (runs/synthesis_window_rows.rst) | 76,354 placed, 1,170 of them spare cells, all free; synthesized netlist 66,914 with 10,415 flops [66,771] | signoff-S |
| static IR drop | within 2% per rail | 1.18% VDD, 1.26% VSS [1.07, 1.24] | signoff-S |
| DRC, LVS | clean | DRC clean (router and deck), LVS clean (metal traced to the pins, no device extraction in the kit) | signoff-S |
| slew, capacitance, fanout | Liberty's limits | met | signoff-S |
| power at the workload | | 91.0 mW [91.1], each SRAM at its Liberty power plus 2.0 mW | signoff-S |
| scan shift, reset | every chain, no unknown control output | 12 of 12 chains flushed on the final netlist (947 and 948 flops), 13 of 13 reset items | `make scan_sim`, `make reset_sim`, layout-20 |

## Closed and open

Closed:

- Specification, interface notes, plan review, bit-exact model with its generated cases, full RTL at eight rows, self-checking testbench with twelve runs, constraints for both modes.
- The flow from synthesis to GDS in our own stages: synthesis that keeps every RTL register as a flip-flop of its own, floorplan with the signal pins placed from the pin plan, grid (M7 pairs over each SRAM, M8 every 5.4 um, M9 mesh), scan (12 chains of 947 and 948 flops, two lockup latches, reordered by clock leaf after the tree), a scan-enable buffer tree at placement, register copies for fanout, spare cells, placement, a clock tree with our own trunk and a spacing-only trunk rule, clock gates copied into each SRAM channel that holds their registers, the ring clock matched to the core clock, slow leaves split on legal places, hold repaired in both modes before routing, global and detailed routing, fill, extraction, GDS, and an ECO that mends both modes from a shift session's list, moves clock leaf buffers whose routed edge is slow, and routes from the guides.
- Every class of the first sign-off misses (shift hold, scan-in hold buffers, scan-enable slew, clock pin slew, IR drop, the trunk rule, ECO routing), the misses of release 1.0 (clock skew, and the rtl check's unpaired registers) and release 1.1's register fanout miss. runs/closure.rst has the cause, fix and figures of each. The misses on the way to release 1.3 are in runs/signoff.rst, Signoff-J and Signoff-K, and B0's first run (layout-17) missed the clock pin slew at one leaf, which the ECO now mends (runs/signoff.rst, Signoff-Q to Signoff-S).
- Revision B0. A1's gate-off rule and `REVISION` register are in the RTL, model, cases and bench, and the block is laid out anew. The commit handshake keeps a defined outcome across a core reset: the acknowledge rises 11 edges after the swap through a delay line that the core reset's synchroniser output clears, and a raised acknowledge falls only after the commit flag (Hollyhock-KF interface, Resets; runs/core_reset_commit.rst). The bench's `reset_core` run aims the reset at each edge from T - 6 to T + 7 around a frame start and checks `CONTROL`, the snapshot copy and the first frame after the reset. It fails on A1's handshake with 10 errors and passes on B0. The plan review has the change's findings (R25 to R28).
- A1's metal fix (`eco/a1/`: RTL, model, bench and script patches, the held-layer metal fix, its checks and its sign-off configuration `eco/a1/hollyhock_kf_a1.toml`) stays in the tree outside the build and CI. Its scripts and patches run at commit 6b85b71, on release 1.3's base layers. Its record is runs/a1_metal_fix.rst.
- The interface states the outcome where its text left it open: refused `CONTROL` writes, when a frame start counts in `WAIT`, figures by `REACH` and `WINDOW_ROWS`, registers without a reset value, latency after back-pressure, the admission edges, the moment of a ring read, and the edges at which a ring reset withdraws a commit.
- Hand-off views from the final database (`make views`), with the integration check passing 21 of 21, and the LEF and Liberty committed in `views/`. The GDS and SPEF are written without dates, so a rebuild gives the same sums, and sign-off's rebuilt check compares `views/MANIFEST` too. B0's LEF is byte-identical to releases 1.2 to 1.4.
- Own sign-off scripts, each seen failing once (runs/own_checks.rst, and runs/pins.rst for the pin plan): floorplan and scan targets, the pin plan, register fanout, SLVT share, insertion and skew over every sink, scan shift through every chain, four-state reset, the rtl check on the synthesized netlist, and idle registers. All pass in the run of record.
- Signal pins are fixed at release 1.2's positions from a table generated from that release's LEF (`flow/pin_plan.tsv`), so they no longer move with the netlist. The floorplan stage, `make check` and the integration check each hold the pins to it (runs/pins.rst).
- The RTL builds no register that holds one value or drives nothing (runs/idle_registers.rst). B0's synthesized netlist has 10,415 flops and 66,914 cells, none idle. `make idle_registers` checks this on every synthesis.
- Spare cells for metal-only fixes: 78 clusters of 14 cells and a tie cell on a regular grid, 1,170 cells and 1.5% of the cell area, fixed in place, off the scan chains and the register copies (doc/integration.rst, Spare cells; runs/spare_cells.rst). All are free on B0.
- The stage scripts share one session set-up, timing report, supply check and cell count (`flow/stage.tcl`).
- The rtl check's random runs, which read differences behind register copies on every release from 1.0 to 1.4 (a fault of the command, reproduced in `signoff/repro/rtl_random_copies`), are not needed on B0: the check proves every register, output and macro input of the final netlist equal to the RTL and passes 6 of 6 with no random item. `make rtl_synth` still runs in `make signoff` and passes 7 of 7 on the synthesized netlist.

Open: nothing. `signoff/pending` has no row, and no own check fails.

Weaknesses seen and left:

- A core reset's outcome between the kept and the consumed commit lies in a one-edge band set by the reset synchroniser. RTL simulation resolves the synchroniser the same way every time, so `reset_core` sees the band as pending only, and it passes with a 10-edge acknowledge too. Each offset gets one trial a run, at one random phase. A ring reset after a swap and before the acknowledge has no run of its own; its edges in the interface come from a probe bench outside the repository (runs/core_reset_commit.rst, Not covered).
- The ECO moves a slow clock leaf's buffer on the routed parasitics of the database that it reads, and its own timing repair in the same session still sees the moved nets with their old wires, so a move can cost hold that only the final timing shows (layout-18: -8.2 ps behind two moved leaves). It therefore moves only leaves over 60 ps at SS. The two `u_splat/broadcast_clk` leaves whose buffers stand in the first SRAM channel with their registers beyond the SRAM stay where the tree builder put them, and the worst clock pin slew is 56.4 ps at TT against the 60 ps limit. The tree stage's own leaf split judges placement estimates, which do not see the route round the SRAM.
- Hold at the inputs is met in sign-off behind the BUFx2 driver that the constraints give. At FF without a driver, as the models are written, the worst hold slack at an input is +3.9 ps at `ring_in_data[10]` and +13.5 ps over the stream inputs on layout-20 (`make port_slacks`), but it has ranged from -3.6 to +3.9 ps over layouts 9 to 20, so the SoC's paths into the stream and ring inputs must be no faster than one BUFx2 stage (doc/integration.rst).
- Hold margin is thin: +4.4 ps at FF in shift mode, on paths from `u_coeff/snapshot` into the ring clock's `u_ring_node/counter_copy` (release 1.4: +2.0 ps on the same kind of path). The ECO repairs hold to 10 ps on the old route's parasitics, and the new routes move it.
- The ECO times the endpoints behind nets that its own `repair_design` splits on placement estimates, which read 3.5 ps under the routed figure at the one pin where it mattered on release 1.3. Other nets that the ECO changes keep the old route's parasitics, and judging them all on estimates added 467 buffers, so they were left so.
- Mutant 11 (`kf_recip.sv:85`, `normalized[77]` stuck at 1) survives and cannot be seen at the ports (runs/idle_registers.rst), as does the `~acknowledge` term of `commit_pending`, which matters only in the 25 to 40 cycles before the flag is seen low (runs/mutants.rst). The caught count is 26 of 30, at the bar.
- `make check`'s chain trace (`flow/check_floorplan.tcl`) stops at a gate other than a buffer, inverter or latch. B0's chains have none.
- `duplicates` still lists repeated shapes in the frozen RTL and in the benches' port maps, one in the flow (`cts.tcl` and `scan_enable_tree.tcl` walk their sink pins in the same shape over different nets), one in the RTL (`kf_update.sv`'s product registers of different widths) and one in the bench (two shuffles of the reset trials' offsets and delays over arrays of different sizes). In A1's scripts, `eco/a1/route_held.tcl` walks a wire's shapes as `eco/a1/wire_layers.tcl` does, and `eco/a1/changed_picture.py` adds a layer as `flow/picture.py` does. They were left as they are.

## Building and testing

The tools are those installed on the machine: `signoff` (the sign-off command, which judges every check and is the only sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. `build/` is where everything is written.

| command | does |
|---|---|
| `bash .ci/run` | installs pytest if missing and runs `make ci`, the landing checks (the test command) |
| `make ci` | model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, `make place`, `make idle_registers`, `signoff run --early` on the placed database, `make check`, `make fanout` on the placed database, `make reset_sim`; a project check whose name stands as a key in `signoff/pending` is reported open when it fails, and fails the run when it passes until its row goes |
| `make signoff` | rebuilds the block to GDS with the ECO (`make eco`), stops if the build fails, runs the project's own checks on the result (`idle_registers`, `check`, `fanout`, `vt_share`, `clock_report`, `scan_sim`, `reset_sim`, `rtl_synth`), builds the views and runs `signoff run --record`; about two hours at 8 threads on this machine, more with other runs beside it |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `global_route`, `detail_route`, `final`, `eco` | the flow stages, each redone only when the content of its inputs changes |
| `make views` | from the final database: LEF, Liberty at SS, TT and FF (one corner per session), netlists with and without physical cells, SPEF, SDC by mode, scan chain order and a manifest, in `build/flow/views`, then the integration check (`flow/check_views.tcl`) |
| `make check`, `fanout`, `clock_report`, `scan_sim`, `reset_sim` | floorplan and scan targets, register fanout through buffers and inverters, insertion and skew over every sink, scan shift through every chain, four-state reset run in Icarus |
| `make rtl_synth` | the sign-off command's rtl check on a database of the synthesized netlist, kept beside the check on the final netlist, whose random runs read false differences behind register copies on earlier releases (Closed and open) |
| `make idle_registers` | flops of the synthesized netlist whose D is constant or whose output reaches nothing, each failing unless `scripts/idle_registers.keep` names it with a reason |
| `make picture` | layout picture |
| `make port_slacks` | worst setup and hold slack of each port group on the final database with the views' SPEF, at SS with the constraints' drivers and at FF without them, for the port table of the integration notes (after `make views`) |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |

A1's targets (`make a1`, `a1_checks`, `a1_views`, `a1_endpoints` and the rest) are not in this Makefile. They and the scripts in `eco/a1/` run at commit 6b85b71.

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
| `eco/a1/` | revision A1's metal fix on release 1.3's base layers: patches of the RTL, model, bench and scripts, the fix's scripts and its sign-off configuration, outside the build (they run at 6b85b71) |
| `signoff/` | sign-off configuration (`hollyhock_kf.toml`), the locked limits, the pending list, and in `repro/` a small case that reproduces a fault of the rtl check |
| `views/` | released LEF, Liberty and manifest |
| `runs/` | run table, run records and the layout picture |
