# Hollyhock-KF

Hollyhock-KF is the disparity-state Kalman tracker of a stereo driver-assist SoC, built as one flat hard macro, `hollyhock_kf`, in ASAP7 at 1.125 GHz (889 ps at SS). Each cycle it takes one cell's previous-frame state, moves it through the frame's ego-motion and splats it into a window of eight row memories (`fakeregfile_128x64`), and updates one window cell against the new subpixel measurement. Streams are AXI4-Stream on the north edge, configuration is on a register ring at 100 MHz on the east edge.

![Routed layout of run layout-3 before its ECO: SRAM band on the south edge, M8 and M9 mesh over the core](runs/layout.png)

The design is **not signed off**. The RTL was frozen at 820b5a5 and changed once since, at b96221b, to give each event counter a single writer. The figures below come from run layout-3 and its sign-off runs (signoff-B, signoff-C). The flow has since been changed at the cause of each miss (runs/closure.rst), and those changes have been judged at placement, the tree, global route or on trial databases, but no whole sign-off run has yet been made on them. Every miss is listed under Open and in `signoff/pending`.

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
| cells | about 50,000, corrected to about 67,000 at 8 rows (runs/synthesis_window_rows.rst) | 66,989 synthesized, 78,196 placed with tree, repair and ECO | signoff-C |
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

Open (the sign-off misses stand in `signoff/pending` with their figures). Each has a fix in the flow at commit d1f2d1d or later, described with its trial figures in runs/closure.rst, and none has been through a sign-off run yet:

- Hold in shift, -63.2 ps at SS on 349 ring-to-core D pins (signoff-C). The tree stage now matches the ring clock to the core clock and repairs hold in a shift session with `test_mode` free; run layout-4 read -11.9 ps before its ECO, on scan-in pins only, and the ECO now mends shift hold from a shift session's list.
- Scan-enable slew, 189 SE pins over 320 ps (signoff-C). `scan_en` now has a buffer tree built at placement (114 ps worst at global route on layout-3's placement).
- Clock pin slew, 101.6 ps at TT on nine register copies (signoff-C). The tree stage now splits slow leaves (123 to 41 ps at SS on placement estimates).
- Static IR drop, 3.45% and 3.44% against 2% (signoff-C), with each SRAM analysed at its own Liberty power plus the specification's 2.0 mW, about 8.2 mW on the workload. A grid that holds 2% under that load also holds it at 2.0 mW per SRAM. The new grid read 1.42% and 1.23% in sign-off's IR check on layout-3 with the grid put in.
- The `rtl` check: the counter array is fixed, and on layout-4's netlist 82 registers differ behind registers that synthesis merges under other names. Those are now listed as retimed; not rerun.
- Hold buffers after the tree: about 7,900 on layout-3, 2,945 with the chains reordered by clock leaf (layout-3's placement).
- The ECO's incremental detailed route stopped with DRT-1231 on layout-4; it now routes every net from the guides in a fresh session, not yet finished in a trial.
- `views/` holds layout-3's LEF and Liberty, so the rebuilt check fails until they are replaced from the first full run of the current flow.
- `make signoff` has not yet completed from a clean checkout. A run of d1f2d1d was started and is expected to take about three and a half hours.

## Building and testing

The tools are those installed on the machine: `signoff` (the sign-off command, which judges every check and is the only sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. `build/` is where everything is written.

| command | does |
|---|---|
| `bash .ci/run` | installs pytest if missing and runs `make ci`, the landing checks (the test command) |
| `make ci` | model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, `make place`, `signoff run --early` on the placed database, `make check`, `make fanout` on the placed database |
| `make signoff` | rebuilds to GDS with the ECO (`make eco`), runs the project's own checks on the result (`check`, `fanout`, `vt_share`, `clock_report`, `scan_sim`, `reset_sim`) and then `signoff run` on the whole design; hours long |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `global_route`, `detail_route`, `final`, `eco` | the flow stages, each redone only when the content of its inputs changes |
| `make views` | from the final database: LEF, Liberty at SS, TT and FF (one corner per session), netlists with and without physical cells, SPEF, SDC by mode, scan chain order and a manifest, in `build/flow/views`, then the integration check (`flow/check_views.tcl`) |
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
