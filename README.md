# Hollyhock-KF

Hollyhock-KF is the disparity-state Kalman tracker of a stereo driver-assist SoC, built as one flat hard macro, `hollyhock_kf`, in ASAP7 at 1.125 GHz (889 ps at SS). Each cycle it takes one cell's previous-frame state, moves it through the frame's ego-motion and splats it into a window of eight row memories (`fakeregfile_128x64`), and updates one window cell against the new subpixel measurement. Streams are AXI4-Stream on the north edge, configuration is on a register ring at 100 MHz on the east edge.

![Routed layout of run layout-3 before its ECO: SRAM band on the south edge, M8 and M9 mesh over the core](runs/layout.png)

The design is **not signed off**. The RTL is frozen (commit 820b5a5), and the frozen design has been taken to a routed database and GDS with an ECO round. The `signoff run` on it does not pass; every miss is listed below and in `signoff/pending`.

## Targets

Figures come from the runs named in each row. The frozen RTL is commit 820b5a5. The flow figures come from run layout-3, made with the scripts of commit a9eb486 up to the final stage and with the functional ECO round of this commit. Signoff-B is the whole `signoff run` on layout-3 before its ECO; signoff-C is the run on layout-3 after it, with every check but mutants. Runs are described under [runs/](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1000 cells per 1000 cycles | 1000 | bench `test=workload`, signoff-B |
| measurement to posterior latency | at most 16 cycles | 15 | bench `test=workload`, signoff-B |
| latency spread over cells | 0 | 0 | bench `test=workload`, signoff-B |
| bench, 12 runs, bit-exact with the model | pass | pass, on RTL and on both netlists (gatesim) | signoff-B |
| coverage of lines and branches | 90% | 99.5% and 98.8% | signoff-B |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7% and 85% | signoff-B |
| setup at SS, routed and extracted | met | +1.5 ps (func), +4.76 ns (shift, before the ECO) | signoff-C, signoff-B |
| hold at every corner, routed and extracted | met | func met after the ECO (-15.6 ps on 2 endpoints before); shift -63.2 ps at SS on 349 endpoints | signoff-C |
| insertion delay, every sink, SRAM clock pins included | at most 350 ps | 296.6 ps at SS, 170.0 ps at FF | `make clock_report`, layout-3 extracted |
| clock skew, every sink | at most 80 ps | 59.1 ps at SS, 34.3 ps at FF | `make clock_report`, layout-3 extracted |
| register fanout, routed, through buffers and inverters | at most 24 sinks | 21 | `make fanout`, layout-3 |
| SLVT share | at most 35% of cells | 14.8% | `make vt_share`, layout-3 |
| utilization and outline | 54%, 3:2 | 53.4% at the floorplan, 55.4% placed, 60.2% routed; core 183.17 x 123.12 um | layout-3, signoff-C |
| cells | about 50,000 | 66,989 synthesized, 78,196 placed with tree, repair and ECO | signoff-C |
| static IR drop | within 2% per rail | 3.45% VDD, 3.44% VSS | signoff-C |
| DRC, LVS | clean | DRC clean after the ECO in the 50 of 247 windows that the run drew (18 trunk markers before); LVS clean | signoff-C, signoff-B |
| power at the workload | | 90.9 mW (65.5 mW of it SRAM, see Open) | signoff-C |
| slew and capacitance | Liberty's limits | 189 scan-enable pins over 320 ps at SS (3,469 before the ECO) | signoff-C |
| clock pin slew at TT | at most 60 ps | 101.6 ps on 9 pins | signoff-C |

## Closed and open

Closed:

- Specification, interface notes, plan review, bit-exact model with its generated cases, full RTL at eight rows, self-checking testbench with twelve runs, constraints for both modes.
- RTL freeze at 820b5a5, with the outline fixed at 183.17 x 123.12 um. No stream input reaches a clock-gate enable, and every handshake and sideband output is known after reset (four-state run in Icarus).
- The flow from synthesis to GDS in our own stages: floorplan, grid, scan (12 chains of 945 and 946 flops, two lockup latches, every chain flushed in simulation on the routed database before its ECO), register copies for fanout, placement, a clock tree with our own trunk, taps and balancing, global and detailed routing (no overflow, no router markers), fill, extraction, GDS and a functional ECO round. Hand-off views (`make views`), written and read back on layout-3.
- Own sign-off scripts, each seen failing once (runs/own_checks.rst): floorplan and scan targets, register fanout, SLVT share, insertion and skew over every sink, scan shift through every chain, four-state reset.
- Sign-off checks that pass on layout-3 after its ECO (signoff-C): lock, design, bench, coverage, gatesim, size, equiv, structure, crossings, placement, macros, grid, routing, drc (in the windows drawn), lvs, power, corners, parasitics, exceptions, constrained, sdc, goals. Mutants passed in signoff-B on the same RTL (86.7% and 85%). The main figures are recorded in `runs/signoff.csv`, which `signoff run --record` wrote from signoff-C.

Open (the sign-off misses stand in `signoff/pending` with their figures):

- Hold in shift, -63.2 ps at SS on 349 D pins of core registers fed from the ring clock. The flow's shift sessions held `test_mode` high, which makes OpenSTA pass no clock through the clock gates, so they never saw these paths. An ECO round for shift that frees `test_mode` found them, but its routing failed (runs/layout.rst), so the ECO runs the functional round only.
- Static IR drop 3.45% against 2%, worst at the SRAMs. Sign-off adds the specification's 2.0 mW to each SRAM's own Liberty power, which gives 65.5 mW for the eight SRAMs where the specification asks for 16 mW, so the figure overstates the SRAM load. The grid over the band needs more straps in any case.
- Clock pin slew of 101.5 ps at TT on nine register copies behind one leaf buffer, against 60 ps.
- The `rtl` check finds 242 registers differing from the RTL, all in the coefficient counters and their snapshot, while `equiv` and the bench on both netlists pass.
- The clock trunk's double-width rule breaks the kit's width rules (18 markers before the ECO). The ECO reroutes the trunk with a spacing-only rule, which cleared them, and the tree stage still has to take that rule itself.
- Hold repair after the tree adds about 7,900 buffers, most of them on scan-in pins, because chains are stitched by location before the tree. Stitching again after the tree would save most of them.
- Window depth: we kept 8 rows (65,139 / 66,916 / 69,028 cells at 6 / 8 / 10 rows; runs/synthesis_window_rows.rst).
- Scan-enable slew: 189 SE pins in the SRAM banks over 320 ps at SS after the ECO's repair.
- `make signoff` has not been run from a clean checkout. Layout-3 was built stage by stage, and after a script edit stopped the ECO's make, its final views were run by hand with the Makefile's own commands.

## Building and testing

The tools are those installed on the machine: `signoff` (the sign-off command, which judges every check and is the only sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. `build/` is where everything is written.

| command | does |
|---|---|
| `bash .ci/run` | installs pytest if missing and runs `make ci`, the landing checks (the test command) |
| `make ci` | model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, `make place`, `signoff run --early` on the placed database, `make check`, `make fanout` on the placed database |
| `make signoff` | rebuilds to GDS with the ECO (`make eco`), runs the project's own checks on the result (`check`, `fanout`, `vt_share`, `clock_report`, `scan_sim`, `reset_sim`) and then `signoff run` on the whole design; hours long |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `global_route`, `detail_route`, `final`, `eco` | the flow stages, each redone only when the content of its inputs changes |
| `make views` | LEF, Liberty at SS, TT and FF (one corner per session), netlist, SPEF and SDC of the final database, in `build/flow/views` |
| `make check`, `fanout`, `clock_report`, `scan_sim`, `reset_sim` | floorplan and scan targets, register fanout through buffers and inverters, insertion and skew over every sink, scan shift through every chain, four-state reset run in Icarus |
| `make picture` | layout picture |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, plan review |
| `rtl/` | SystemVerilog, one module per file, top `hollyhock_kf.sv` |
| `sim/` | simulation models of the SRAM and the clock gate cell |
| `tb/` | top-level testbench, scan shift bench, four-state reset bench |
| `model/` | reference model, case generator and its self-checks |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the Tcl stages |
| `scripts/` | landing and sign-off scripts, scan netlist and simulation |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, run records and the layout picture |
