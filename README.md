# Hollyhock-KF

Hollyhock-KF is the disparity-state Kalman tracker of a stereo driver-assist SoC, built as one flat hard macro, `hollyhock_kf`, in ASAP7 at 1.125 GHz (889 ps at SS). Each cycle it takes one cell's previous-frame state, moves it through the frame's ego-motion and splats it into a window of eight row memories (`fakeregfile_128x64`), and updates one window cell against the new subpixel measurement. Streams are AXI4-Stream on the north edge, configuration is on a register ring at 100 MHz on the east edge.

![Placed layout, run place-6](runs/layout.png)

The design is **not signed off**. It is placed with scan, and a trial clock tree has been measured. Routing, the full sign-off run and the hand-off views are still to come.

## Targets

Figures come from the runs named in each row, all on the RTL of commit 7f0929f. The flow figures come from the scripts of commit c330715, and the bench, coverage and mutant figures from the cases of commit 1fb9141. Runs are described under [runs/](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1000 cells per 1000 cycles | 1000 | bench `test=workload` (`signoff --only bench`) |
| measurement to posterior latency | at most 16 cycles | 15 | bench `test=workload` |
| latency spread over cells | 0 | 0 | bench `test=workload` |
| bench, 12 runs, bit-exact with the model | pass | pass | `signoff --only lock,design,bench` |
| coverage of lines and branches | 90% | 99.5% and 98.8% | `signoff --only coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | `signoff --only mutants` |
| setup at SS, placed with scan | within 5% of the period before the tree | -11.67 ps (TNS -22.48 ps) | place-6 |
| setup and hold at SS and FF, routed | met | not run | |
| insertion delay, every sink | at most 350 ps | 366.8 ps at SS (trial tree, before scan) | cts-trial |
| clock skew, every sink | at most 80 ps | 76.6 ps at SS | cts-trial |
| utilization and outline | 54%, 3:2 | 54.7% placed, core 183.17 x 123.12 um | place-6, `make check` |
| SLVT share | at most 35% of cells | 16.2% | place-6 |
| cells | about 50,000 | 67,274 placed | place-6, see the window depth record |
| register fanout, routed | at most 24 sinks | not measured | |
| static IR drop | within 2% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## Closed and open

Closed: the specification and interface notes, the plan review table, the bit-exact Python model and its generated cases, the full RTL at eight rows, the self-checking testbench (twelve runs), constraints for both modes, and a flow from synthesis through scan stitching and placement that meets the trial-netlist timing target.

Open:

- Window depth. At 65,139, 66,916 and 69,028 cells for 6, 8 and 10 rows, the depth nearest 50,000 cells is 6. We kept 8, because 6 rows cut the splat reach to two rows for a 2.7% saving (runs/synthesis_window_rows.rst).
- `meas_tvalid` and `post_tready` reach logic before a register (the resolver's release window and the output queue's clock gate enables). They are the worst setup paths at placement and after the trial tree.
- The trial tree misses the 350 ps insertion cap by 17 ps. The planned M6/M7 trunk is not built yet.
- Register fanout. Synthesis-level counts show coefficient, `advance` and reciprocal outputs above 24 sinks (up to about 60 in `kf_predict`).
- Clock tree on the scan database, timing repair, routing, GDS, the full `signoff run`, the project's own sign-off scripts (scan shift simulation, four-state reset simulation, fanout, insertion and skew over every sink) and the hand-off views.

## Building and testing

The tools are those installed on the machine: `signoff` (the sign-off command, which judges every check), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, KLayout and Python 3 with pytest. `build/` is where everything is written.

| command | does |
|---|---|
| `bash .ci/run` | installs pytest if missing and runs `make ci`, the landing checks (the test command, about 22 minutes on 12 threads) |
| `make ci` | model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, `make place`, `signoff run --early` on the placed database, `make check` |
| `make synth`, `floorplan`, `pdn`, `place` | the flow stages, each redone only when the content of its inputs changes |
| `make cts`, `clock_report`, `picture` | trial clock tree, insertion and skew over every sink, layout picture |
| `make check` | floorplan and scan targets on the placed database |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, plan review |
| `rtl/` | SystemVerilog, one module per file, top `hollyhock_kf.sv` |
| `sim/` | simulation models of the SRAM and the clock gate cell |
| `tb/` | top-level testbench |
| `model/` | reference model, case generator and its self-checks |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the Tcl stages |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and the layout picture |
