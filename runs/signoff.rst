Sign-off runs
=============

Each run is a whole ``signoff run signoff/hollyhock_kf.toml`` on a routed database, at ``-j 6``, with ``-D flow=`` naming the flow folder. A run takes about 35 minutes, most of it mutants, DRC and the RTL proof.

Signoff-A: layout-1
-------------------

The first whole run went on layout-1, the flow's first pass on place-6, with the older synthesized netlist beside it. It ended in SIGNOFF FAIL with 16 checks passing. Most failures came from one fault: the scan stitch gave each lockup latch and its output net the same name, which Yosys rejects in the written netlist::

    ERROR: Cannot add cell `\scan_lockup_0' because a signal with the same name was already created

That stopped gatesim, equiv, rtl, structure, crossings, power and ir before they could judge anything. The stitch now names the nets ``scan_lockup_N_out``. The run also showed:

- eight scan-in ports that meet a flop with no buffer (the chains are stitched after the ports are buffered), now buffered by the ECO,
- hold misses in shift at the reset synchronisers, which led to holding both resets by case analysis in shift, and
- three ``Rect Only`` markers and 17 deck markers (M4.W.3 and M5) on the double-width clock trunk.

Signoff-B: layout-3 before its ECO
----------------------------------

Signoff-B ran on a copy of layout-3's final database, GDS and synthesized netlist, taken before the ECO rewrote them (RTL 820b5a5). It ended in SIGNOFF FAIL with 22 checks passing: lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement, macros, grid, routing, lvs, power, corners, parasitics, exceptions, constrained, sdc and goals. Antenna, frozen, rebuilt, levels and faults are not applicable.

====================  =============================================================================
check                 failure
====================  =============================================================================
slack                 hold, func: -15.6 ps at FF on two scan-in pins; hold, shift: -64.7 ps at SS on 358 D pins
electrical            slew over 320 ps on 3,469 pins of the scan-enable tree, worst 600 ps
clocks                clock pin slew 101.5 ps at TT on nine pins, against 60 ps
ir                    3.45% on VDD and 3.44% on VSS, against 2%, at the SRAMs
drc                   12 M6.W.3 and 6 M7.W.3 markers on the double-width clock trunk
rtl                   242 registers differ from the RTL, all in ``u_coeff.counter`` and ``u_coeff.snapshot``
record                no ``runs/signoff.csv`` yet
====================  =============================================================================

The shift hold misses run from the ring clock's shadow bank to the core clock's active transform::

    u_ring_node/shadow_bank[4].value[4]$_DFF_P_ (ring_clk) -> u_coeff/transform[68]$_DFF_P_/D (core_clk)   -0.0647 slack (VIOLATED)

In shift both clocks come from one source, so these crossing paths are timed, and the ring tree arrives about 120 ps ahead of the core tree at those registers. OpenROAD's own session on the same database and SDC reported no path ending at those D pins, with and without case analysis on ``scan_en``. The cause is ``test_mode``: held at 1 in shift, it holds every clock gate's test enable high, and OpenSTA then passes no clock edge through the gate, so every gated register was untimed in the flow's shift sessions. The ECO's shift round and the shift timing report now free ``test_mode``.

The IR drop is measured with the SRAMs at 65.5 mW in all, since sign-off adds the specification's 2.0 mW to each SRAM's own Liberty power, where the specification asks for 2.0 mW per SRAM. We have not measured the drop at 16 mW.

Figures from signoff-B: setup +1.4 ps (func, SS), clock latency 248.7 ps and skew 53.0 ps (sign-off's own measure over registers), port skew 25.8 ps, power 90.9 mW on the workload (65.5 mW SRAM, 10.9 mW clock, 1.3 mW leakage), 78,083 placed cells, 60.1% utilization, 346,629 um of wire.

Signoff-C: layout-3 after its ECO
---------------------------------

Signoff-C ran every check but mutants on layout-3 after the ECO's functional round, with ``--record``, which wrote ``runs/signoff.csv``. It ended in SIGNOFF FAIL with 21 checks passing. Its three failures were pending rows under which nothing failed any more (functional hold, the trunk's DRC markers and the missing record), which are now removed. What is left is open in ``signoff/pending``:

====================  =============================================================================
check                 before the ECO (B)                         after the ECO (C)
====================  =============================================================================
setup, func, SS       +1.4 ps                                    +1.5 ps
hold, func            -15.6 ps at FF, 2 endpoints                +4.6 ps at FF, +20.3 ps at SS
hold, shift           -64.7 ps at SS, 358 endpoints              -63.2 ps at SS, 349 endpoints
slew                  3,469 pins, worst 600 ps                   189 pins, worst 380 ps
clock pin slew, TT    101.5 ps on 9 pins                         101.6 ps on 9 pins
drc                   18 markers                                 0 in the 50 of 247 windows drawn
ir                    3.45% VDD, 3.44% VSS                       unchanged
rtl                   242 registers differ                       unchanged
====================  =============================================================================

The DRC deck ran on 50 of the die's 247 windows, which the command draws at random (``--seed`` draws others), so the other windows are unchecked. 23,737 markers lie in 17 rules that stock blocks break too, and the command does not judge them.

Signoff-D: layout-5
-------------------

Layout-5 is the first ``make signoff`` of the current flow, whose ``signoff run`` ran with the command's defaults, from a fresh clone into an empty build folder under ``/var/cache``, at 8 threads. It was started at 64b0ade. Its ECO stopped twice, and each time the fix was committed, pulled into the same checkout and ``make signoff`` started again, so that only the stages whose inputs had changed were redone:

- ``[ERROR FLW-0040] eco_guides.odb holds no global route``. ``grt::have_routes`` read 0 on a database in which 74,445 nets had guides. The route script now counts the guides (74971e9). The same run had gone on to judge the database from before the ECO, so ``make signoff`` now stops after a failed build. The detailed route was redone, with the same result.
- ``[WARNING ODB-0232] Net scan_in[10] is not routed``, after a detailed route with 0 markers. The scan-in port buffer was inserted before ``global_route -start_incremental``, so its net had no guides. The incremental session now starts before every edit, and the ECO fails at once on a net without guides (6dbf2ae).

The flow figures at each stage, SS unless named:

========================================  ===========================================
stage                                     result
========================================  ===========================================
placement                                 WNS -108.3 ps, scan-enable tree worst slew 131 ps
tree                                      setup +9.9 ps, hold +9.9 ps func, +9.7 ps shift; 2,636 and 1,021 hold buffers
scan restitch                             leaf changes along the chains 7,412 before, 1,596 after
global route                              0 overflow, setup -5.6 ps, hold -12.2 ps (FF)
detailed route                            0 markers
final, extracted, before the ECO          setup +20.8 ps, hold -12.2 ps func, -21.8 ps shift (scan-in pins)
ECO                                       151 shift hold buffers, 8 hold buffers, 1 repair buffer, 165 cells changed; routed from the guides with 0 markers
final, extracted, after the ECO           setup +24.0 ps, hold +4.1 ps (FF) in both modes
========================================  ===========================================

Signoff-D ended in ``SIGNOFF FAIL hollyhock_kf (not signed off): 26 passed; failed: clocks; open: rtl, rebuilt``. Every class that signoff-C missed now passes: slack in both modes (36 of 36 items), electrical (13 of 13, slew included), ir, drc, and clocks apart from one item. The failing item::

    fail port_skew/func/SS/core_clk: 0.054576 ns (at most 0.04445), g_bank[1].u_bank/last_data[56]$_DFF_P_/CLK at 0.3031, mean 0.2485; 1 of 422 port registers over

``make clock_report`` failed on the same cause::

    core_clk SS: insertion min 225.2 mean 270.2 max 336.0 ps, skew 110.9 ps over 10723 sinks, limits 350 and 80 ps: FAIL
    core_clk FF: insertion min 132.1 mean 153.1 max 188.6 ps, skew 56.4 ps over 10723 sinks, limits 350 and 80 ps: PASS

We read the arrival of every sink at SS. Most of the tree lies between 240 and 300 ps (10,564 sinks), and 88 sinks arrive between 225 and 240 ps. All 71 sinks after 320 ps hang on the eight leaves ``clkbuf_3_*__f_g_bank[1].u_bank/last_clk``, the third level of BUFx16f below one clock gate, whose outputs arrive at 326 to 329 ps. At the tree stage this subtree was the latest branch too (326 ps on estimated wires), and balancing lifted the rest toward it. Extracted, the rest of the tree came out about 30 ps earlier than estimated (mean 301 to 270 ps), while this subtree did not. At the early end, three reset-tree flops on single-sink leaves arrive at 225 ps. Rebuilding that subtree with fewer levels and balancing against extracted clock wires is the next fix. It needs a new routed run, which did not fit in this session.

The rtl check reads 82 of 11,563 registers differing, as on layout-4 (runs/closure.rst). The rebuilt check failed because ``views/`` held layout-3's views; this run's views are now committed.

Other figures of signoff-D: 66,983 synthesized cells, 10,874 um2 of cells, 358,782 um of wire, 90.6 mW on the workload, bench 1000 cells per kcycle with latency 15 and spread 0, make check 27 of 27, make fanout 21 sinks at most, SLVT 16.2%, scan_sim 13 of 13, reset_sim 13 of 13, integration check 20 of 20.

Signoff-E: layout-7
-------------------

Layout-7 is ``make signoff`` at 8 threads from a fresh clone of b31c0b7 into an empty build folder: the clock gates split by channel, and synthesis that keeps every register. It ended in ``SIGNOFF FAIL hollyhock_kf (not signed off): 25 passed; failed: equiv, rtl, clocks, rebuilt``. Setup was +19.1 ps (func, SS) and hold +3.5 ps (shift, FF), with electrical 13 of 13, IR 1.33%, DRC clean in the 50 windows drawn and LVS clean. The clocks check failed only on its pending row: port skew, the miss of layout-5, now passes, as does ``make clock_report`` (core_clk 56.3 ps skew at SS).

====================  =============================================================================
check                 failure
====================  =============================================================================
rtl                   ``yosys exited with -9``: the machine ran out of memory while layout-6 ran beside it; the same check on layout-7's global-route database gave the registers item passing and 17 random differences (runs/closure.rst)
equiv                 18 registers of ``u_update.u_recip.product_low`` differ, behind the copy of a tied register (runs/closure.rst)
clocks                nothing fails under the pending row for port skew
rebuilt               ``views/`` held layout-5's views
floorplan check       ``routing_layers: stage.tcl: no -clock range``: the check read only literal ranges, and the stage session takes its range as an option; the check now reads that option
====================  =============================================================================

Layout-6 (aaa6953, stock synthesis, 6 threads) was stopped before its views, so that layout-7's sign-off had the memory. The rtl check on its global-route database read the 82 differing registers of layout-5.

Signoff-F: layout-8
-------------------

Layout-8 is ``make signoff`` at 8 threads from a fresh clone of 5c46a7c: layout-7 with the enable nets of the clock gate copies repaired in the tree stage, tied registers left out of the register copies, and the floorplan check reading the stage session's clock range. It ended in ``SIGNOFF FAIL hollyhock_kf (not signed off): 27 passed; failed: electrical, rebuilt``. The rtl check passed 7 of 7, with 102 points resting on its random runs and no difference in them, and equiv passed 6 of 6. Setup was +15.5 ps (func, SS) and hold +4.2 ps (FF, both modes). The two failures were::

    fail slew/func/SS: 1 pins over; worst g_bank[4].u_bank/read_column[5]$_DFF_P_/SI 0.3216 ns (at most 0.32)
    fail views/hollyhock_kf.lef: differs from build/flow/views/hollyhock_kf.lef

The ECO routes every net again, and its ``repair_design`` had found no slew over the limit on the final SPEF. It now repairs with a 5% margin. ``views/`` held layout-5's views. Of the project's checks, ``make fanout`` failed on the one tied register that is no longer copied (26 sinks against 24), and the others passed.

Signoff-G: layout-9
-------------------

Layout-9 is ``make signoff`` at 8 threads from a fresh clone of b26b2cf into an empty build folder under ``/var/cache``, with no stage run by hand. It differs from layout-8 only in the ECO, whose ``repair_design`` now keeps slews 5% under their limit (``Found 1 slew violations``, 2 buffers). Its ``signoff run`` ended in ``SIGNOFF FAIL hollyhock_kf (not signed off): 28 passed; failed: rebuilt``, since ``views/`` still held layout-5's views, and wrote ``runs/signoff.csv``. Every other check passed: setup +17.3 ps (func, SS), hold +4.1 ps (FF, both modes), electrical 13 of 13, clocks 16 of 16 (port skew 22.4 ps at SS), rtl 7 of 7 (102 points resting on random runs, no difference), equiv 6 of 6, IR 1.18% VDD and 1.33% VSS, DRC clean in the 50 windows drawn, LVS clean, gatesim 24 of 24, mutants 27 of 30 and 18 of 20.

Of the project's checks, ``make check`` passed 27 of 27, ``make clock_report`` read core_clk at 239.7 to 294.4 ps at SS (skew 54.7 ps), ``make vt_share`` 14.8% SLVT, ``make scan_sim`` 13 of 13 and ``make reset_sim`` 13 of 13. ``make fanout`` failed on the one tied register (26 sinks against 24), which is listed in signoff/pending.

The release run, ``signoff run signoff/hollyhock_kf.toml --release`` on layout-9's build at 2950d73 with this run's views committed, ended in ``SIGNOFF PASS hollyhock_kf: 30 passed; not applicable: frozen, antenna, levels, faults``. Its record check compared the run's figures with ``runs/signoff.csv`` (19 of 19 within 2%).

Signoff-H: layout-10
--------------------

Layout-10 is ``make signoff`` at 8 threads from a fresh clone of 2493d1a into an empty build folder. Its RTL differs from layout-9's only in ``kf_recip``, which no longer registers the fraction bits that a 13-bit input leaves at zero (runs/closure.rst, Register fanout). Its ``signoff run`` ended in ``SIGNOFF FAIL hollyhock_kf (not signed off): 27 passed; failed: rtl, rebuilt``. ``rebuilt`` failed because ``views/`` held layout-9's views, whose pins sit elsewhere along their edges. The rtl check failed its random item::

    fail random: 39 differences from the RTL in 64 random runs of 20000 cycles: u_predict.u_recip.seed_entry[27] in cycle 5, ...
    note: not a full proof: 99 of 36444 compare points rest on 20000 random cycles (u_predict.partial[101], ...)

The seed entries read ``g_normalize_stage.index_register``, which sits on the seed stage's gated clock and has 77 copies in the final netlist (72 on layout-9, whose random runs read no difference). It is the fault that signoff/repro/rtl_random_copies shows on a small design: the random runs start a copy apart from its original, while the proof and the equiv check take them as equal. We ran the repro again on signoff 1.6d after layout-10, and it still gives rtl PASS without the copies, FAIL with them (31 differences in cycle 0) and equiv PASS. The row ``hollyhock_kf:rtl:random`` in signoff/pending is a 'tool:' row again. ``make rtl_synth`` stands in: the rtl check on a database of the synthesized netlist, which has no copies, passed 7 of 7 (6 points on random runs, no difference). The equiv check proves the final netlist equal to that netlist, and gatesim passes on the final netlist from three random starts and from all ones.

Every other check passed: setup +26.8 ps (func, SS), hold +4.0 ps (FF, both modes), electrical 13 of 13, clocks 16 of 16 (port skew 24.6 ps at SS), equiv, IR 1.26% VDD and 1.38% VSS, DRC clean in the 50 windows drawn, LVS clean, gatesim 24 of 24, mutants 27 of 30 and 18 of 20, coverage 99.5% of lines and 98.8% of branches. Of the project's checks, ``make check`` passed 27 of 27, ``make fanout`` read 21 sinks at most (972 copies of 548 registers), ``make clock_report`` read core_clk at 240.6 to 293.3 ps at SS (skew 52.7 ps), ``make vt_share`` 15.4% SLVT, ``make scan_sim`` 13 of 13, ``make reset_sim`` 13 of 13, and the integration check passed 20 of 20.

Signoff-I: layout-11, the run of record
---------------------------------------

Layout-11 is ``make signoff`` at 8 threads from a fresh clone of d941536, which holds layout-10's views, the 'tool:' row for the rtl check's random runs and ``make rtl_synth``. No stage input differs from layout-10's, and the build repeated it exactly: the synthesized netlist, the placed database and the final database and DEF are byte-identical, the SPEF differs only in its date line and the GDS only in its library and structure dates. Its ``signoff run`` ended in ``SIGNOFF OPEN hollyhock_kf (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record``. ``rebuilt`` passed 4 of 4 against layout-10's committed views, and the rtl check's random item failed as on layout-10 (39 differences, ``u_predict.u_recip.seed_entry[27]`` in cycle 5), now open under its 'tool:' row. Every figure equals signoff-H's, and ``runs/signoff.csv`` was rewritten unchanged. All ten project steps passed, ``make rtl_synth`` included.

The release run, ``signoff run signoff/hollyhock_kf.toml --release`` on layout-11's build at 72b3800, ended in ``SIGNOFF FAIL hollyhock_kf (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, faults``. The rtl item is the same random-run failure, which a release run counts as failed although it is listed. Its record check compared the run's figures with ``runs/signoff.csv`` (19 of 19 within 2%).

Signoff-J: layout-12
--------------------

Layout-12 is ``make signoff`` at 8 threads from a fresh clone of f6e06e7, the first build of release 1.3's changes together: the RTL without idle registers (runs/idle_registers.rst), the signal pins fixed from the pin plan with one global placement pass (runs/pins.rst), 78 clusters of spare cells (runs/spare_cells.rst), and GDS and SPEF written without dates. Its ``signoff run`` ended in ``SIGNOFF FAIL hollyhock_kf (not signed off): 25 passed; failed: slack, clocks, rebuilt; open: rtl``. ``rebuilt`` compared with release 1.2's views and was expected to fail. The project's steps failed twice: ``make clock_report`` and ``make views``. The misses were::

    fail hold/func/FF: -0.000392 ns (at least 0), g_bank[2].u_bank/write_valid$_SDFF_PP0_/QN to g_bank[2].u_bank/u_ram/u_macro/wen_in
    fail slew/func/TT: 64.582 ps (at most 60), u_read_select/read_bank[0]$_DFF_P__copy1_19/CLK; 4 of 11380 pins over
    core_clk SS: insertion min 245.6 mean 274.1 max 326.9 ps, skew 81.3 ps over 10739 sinks, limits 350 and 80 ps: FAIL
    [ERROR FLW-0046] 156 scan flops are on no chain

Each has its own cause.

- Hold. The ECO repaired hold to 5 ps on the final database's parasitics, and the ECO's new routes then took more than that at the SRAM's write enable. The ECO now repairs hold to 10 ps, as the tree stage does.
- Skew. The tree stage built leaves of up to 24 sinks within 50 um and then split every leaf with a clock pin over 45 ps. On this placement it split 27 times, and 15 of the copies hung on one net of the predictor's ``stage_clock[1]``, which then spanned 79 by 37 um. Its sinks came last (``u_predict/g_partial_row[1].g_partial_term[0].operand[7]``, 326.9 ps). The builder now keeps leaves within 35 um.
- Clock pin slew. Two leaves of band-wide registers (copies of ``u_read_select/read_bank[0]`` and ``u_splat/broadcast_entry``) read 71.3 and 46.8 ps at SS on the tree stage's estimate, although the split rounds had passed them. The rounds measured the builder's unlegalized places, and the legalization after them moved the leaf buffers off an SRAM and away from their sinks. Each round now legalizes first, in up to six rounds.
- Views. The spare flops are SDFH cells with their scan pins tied off, and the scan order counted them as flops off the chains. They are now counted apart.

On layout-12's placement the tree stage with both tree changes gave, on its own estimate, no clock pin over 45 ps at SS and core_clk at 274.5 to 337.0 ps (skew 62.5 ps), against 279.5 to 353.5 ps (74.0 ps) before. The views, run again on layout-12's final database, passed the integration check 21 of 21, with the pins equal to the pin plan.

The rtl check's random item read 74 differences (``u_splat.u_skid.out_data[88]`` in cycle 0, ``u_predict.u_recip.correction_base[10]`` in cycle 5 and more). Both read registers with copies in the final netlist (``u_splat/u_skid/in_ready[1]`` has 6, the predictor reciprocal's ``error_delta`` and ``error_seed`` bits up to 6 each). This is the listed fault of the command. ``make rtl_synth`` passed 7 of 7, and equiv passed 6 of 6. The other figures were setup +21.0 ps (func, SS), port skew 23.3 ps, IR drop 1.24% at most, power 91.3 mW, 76,672 placed cells with the spares, DRC clean in the 50 windows drawn, and LVS, gatesim, coverage and mutants as in the run of record below.

Signoff-K: layout-13
--------------------

Layout-13 is ``make signoff`` at 8 threads from a fresh clone of e2fedd3: layout-12's inputs with the three fixes above (leaves within 35 um, leaf slew judged on legal places, ECO hold repaired to 10 ps). Its ``signoff run`` ended in ``SIGNOFF FAIL hollyhock_kf (not signed off): 26 passed; failed: slack, rebuilt; open: rtl; not applicable: frozen, antenna, levels, faults, record``. ``rebuilt`` compared with release 1.2's views and was expected to fail. All ten project steps passed, ``make clock_report`` with core_clk at 240.5 to 298.0 ps at SS (skew 57.5 ps) and ring_clk at 272.4 to 319.4 ps (47.0 ps). Clocks passed 16 of 16 (clock pins 36.9 ps at TT, port skew 26.1 ps at SS). One endpoint missed hold, the same pin as on layout-12::

    fail hold/func/FF: -0.000573 ns (at least 0), g_bank[2].u_bank/write_valid$_SDFF_PP0_/QN to g_bank[2].u_bank/u_ram/u_macro/wen_in; 1 of 22876 endpoints miss

The ECO had repaired every endpoint to at least 10 ps, so the pin lost more than 10 ps in the ECO's own routing, on both layouts. We timed the database before the ECO, with its own extraction: the write enable read +19.6 ps there, the SRAM's clock pin arrived within 0.1 ps of its place after the ECO, and the path had changed. The ECO's ``repair_design`` had split the inverter ahead of the write enable, whose long wire gave a 38 ps edge, with a BUFx3 (``load_slew11751``). The ECO times on the SPEF of the route before it, in which the inverter's net keeps its whole old wire, so after the split the path read +25.3 ps, later than before. Once routed, the inverter drives a short stub and the path is 20 ps faster. Placement estimates read that pin at -4.1 ps, 3.5 ps under the routed figure. The ECO now times the endpoints behind the nets that ``repair_design`` splits on placement estimates, and puts a hold buffer in front of each pin under 10 ps for each 10 ps missing (2beea06). On layout-13's route the ECO then split 2 nets, and only the write enable was under 10 ps, and got 2 buffers. Judging every net changed in the session this way, hold buffers' nets included, gave 281 endpoints under 10 ps and 467 buffers, since the estimates read up to 8 ps apart from the SPEF on unchanged nets, so it was kept to the split nets.

The other figures were setup +18.0 ps (func, SS), hold at SS +22.9 ps, IR drop 1.07% VDD and 1.24% VSS, power 91.2 mW, 973 register copies of 532 registers, SLVT 15.1%, DRC clean in the 50 windows drawn, LVS clean, gatesim 24 of 24, mutants 26 of 30 and 18 of 20, coverage 99.5% of lines and 98.8% of branches. The rtl check's random item read 38 differences behind register copies (``u_splat.u_skid.out_data[88]`` in cycle 0, ``u_predict.u_recip.correction_base[0]`` in cycle 6), the listed fault of the command.

Signoff-L: layout-14, the run of record of release 1.3
-------------------------------------------------------

Layout-14 is ``make signoff`` at 8 threads from a fresh clone of 2beea06 into an empty build folder, with no stage run by hand. Its stage inputs differ from layout-13's only in the ECO script, and the build repeated layout-13 exactly up to the ECO: the routed database before the ECO is byte-identical. The ECO split the same 2 nets, read the SRAM bank 2 write enable at -4.1 ps on estimates, and put 2 hold buffers in front of it. A trial of the same ECO script on layout-13's routed database, run apart before layout-14 reached its ECO, gave a byte-identical ECO database and, with the date line cleared, a byte-identical SPEF.

Its ``signoff run`` ended in ``SIGNOFF FAIL hollyhock_kf (not signed off): 27 passed; failed: rebuilt; open: rtl; not applicable: frozen, antenna, levels, faults, record``. ``rebuilt`` compared with release 1.2's committed views: the LEF passed, byte-identical to release 1.2's, and the three Liberty files and the manifest differed, as expected of a new netlist. They were then copied into ``views/`` with ``runs/signoff.csv``. All ten project steps passed. The figures, against release 1.2 (layout-11, signoff-I):

==========================================================  ==========================  ==========================
figure                                                      release 1.2 (layout-11)     release 1.3 (layout-14)
==========================================================  ==========================  ==========================
setup, func SS                                              +26.8 ps                    +18.0 ps
hold, worst of every corner and mode                        +4.0 ps (FF, both modes)    +2.1 ps (shift FF), +8.6 ps (func FF)
hold, func SS                                               +21.4 ps                    +23.7 ps
static IR drop, worst rail                                  1.38% (VSS)                 1.24% (VSS), 1.07% VDD
core_clk insertion at SS (``make clock_report``)            240.6 to 293.3 ps           240.3 to 298.0 ps
core_clk skew, SS and FF                                    52.7 and 31.0 ps            57.7 and 37.5 ps
ring_clk skew, SS and FF                                    37.1 and 22.4 ps            46.8 and 33.7 ps
port skew (sign-off, SS)                                    24.6 ps                     26.1 ps
clock pin slew (sign-off, TT)                               35.4 ps                     37.2 ps
power at the workload                                       91.35 mW                    91.22 mW
register fanout, routed                                     21 (972 copies of 548)      21 (973 copies of 532)
SLVT share                                                  15.4%                       15.1%
placed cells (sign-off)                                     76,676                      76,564, 1,170 spare cells among them
==========================================================  ==========================  ==========================

The worst hold path at FF in shift mode runs from ``u_coeff/snapshot[4]`` into the ring clock's ``u_ring_node/counter_copy[4]``, a path between the clocks that the constraints time in shift mode. The rtl check's random item read 38 differences behind register copies (``u_splat.u_skid.out_data[88]`` in cycle 0, ``u_predict.u_recip.correction_base[0]`` in cycle 6), the listed fault of the command. ``make rtl_synth`` passed 7 of 7. Equiv passed 6 of 6, gatesim 24 of 24, DRC clean in the 50 windows drawn, LVS clean (0 of 76,118 nets open), mutants 26 of 30 and 18 of 20, coverage 99.5% of lines and 98.8% of branches. The integration check passed 21 of 21, with 231 of 231 signal pins equal to the pin plan.

The release run, ``signoff run signoff/hollyhock_kf.toml --release`` on layout-14's build at 7d7d1b8, ended in ``SIGNOFF FAIL hollyhock_kf (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, faults``. The rtl item is the listed random-run failure, which a release run counts as failed. ``rebuilt`` passed 5 of 5, the LEF, the three Liberty files and the manifest (GDS, netlists, SPEF, SDC and scan order) equal to the committed ones, and ``record`` compared the run's figures with ``runs/signoff.csv`` (19 of 19). Its figures equal signoff-L's::

    figures: ... synth_cells=67281 ... cell_area_um2=11203 wire_length_um=3.6681e+05 power_mw=91.216 period_ns=0.889 setup_slack_ns=0.018022 hold_slack_ns=0.002149 timed_endpoints=47248 exceptions=11 excepted_endpoints=1300
    SIGNOFF FAIL hollyhock_kf (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, faults

Signoff-M and signoff-N: release 1.4, A0 and A1
-----------------------------------------------

One clean ``make signoff`` of 76c7288 at 8 threads from a fresh clone into an empty build link built A0 (layout-15) and then A1 on A0's final database (a1-2), with no stage run by hand. It took 2 h 23 min, and its script ended ``16 passed, 0 open, 1 failed``, the failure being A1's sign-off run.

Signoff-M, A0's run, ended in ``SIGNOFF OPEN hollyhock_kf (not signed off): 28 passed; open: rtl``. Every figure equals signoff-L's on layout-14, and ``rebuilt`` passed 2 of 2: the LEF, and release 1.3's manifest in ``views/a0/MANIFEST``, whose sums cover the GDS, both netlists, the SPEF, the SDC files and the scan order. So the start database of A1 is release 1.3's. The rtl item is the listed random-run fault (38 differences, as on layout-14).

Signoff-N, A1's run, ended in ``SIGNOFF FAIL hollyhock_kf_a1 (not signed off): 28 passed; failed: rtl, rebuilt``::

    FAIL  rebuilt      1 of 5 items passed, 0 s
            fail views/hollyhock_kf_ss.lib: 10 entries differ from build/a1/flow/views/hollyhock_kf_ss.lib: hollyhock_kf/bus/ring_in_data[10]/timing/rise_constraint/values (-112.40305 against -111.00297), ...
            error run: rebuilt.committed: there is no file views/MANIFEST
    FAIL  rtl          6 of 7 items passed, 637 s
            fail random: 25 differences from the RTL in 64 random runs of 20000 cycles: u_splat.u_skid.out_data[88] in cycle 0, u_predict.u_recip.product_high[0] in cycle 6, ...
    PASS  frozen       12 of 12 items passed, 299 s
    PASS  goals        8 of 8 items passed, 0 s

``rebuilt`` compared release 1.3's Liberty, and A1's views were then committed from this build. The rtl failure is the command's fault behind the register copies, now listed for A1 too. The figures of both runs, and the cause of A1's lower setup slack, are in a1_metal_fix.rst.

The release run, ``signoff run signoff/hollyhock_kf_a1.toml --release`` on that build at 984569d, ended in ``SIGNOFF FAIL hollyhock_kf_a1 (not signed off): 30 passed; failed: rtl; not applicable: antenna, levels, faults``. ``rebuilt`` passed 5 of 5 (A1's LEF, three Liberty files and manifest, committed from a1-2), ``frozen`` 12 of 12, ``goals`` 8 of 8 and ``record`` 19 of 19 against the rows that signoff-N wrote. The rtl item is A1's listed random-run fault, which a release run counts as failed::

    figures: ... synth_cells=66771 ... cell_area_um2=11203 wire_length_um=3.677e+05 power_mw=91.129 period_ns=0.889 setup_slack_ns=0.008707 hold_slack_ns=0.002011 timed_endpoints=47252 exceptions=11 excepted_endpoints=1300
    SIGNOFF FAIL hollyhock_kf_a1 (not signed off): 30 passed; failed: rtl; not applicable: antenna, levels, faults

Signoff-O and signoff-P: the rework of A1, layout-16 and a1-6
-------------------------------------------------------------

One clean ``make signoff`` of 3a92ce1 at 8 threads from a fresh clone into an empty build link built A0 (layout-16) and then the reworked A1 (a1-6), with no stage run by hand. It took 4 h 12 min beside a CI run, a copy of its A1 stage and the trials, and its script ended ``14 passed, 0 open, 3 failed``: ``a1_checks`` and ``a1_views``, which stopped at the spare XNOR2 in the chain traces, and A1's sign-off run.

Signoff-O, A0's run, ended in ``SIGNOFF OPEN hollyhock_kf (not signed off): 28 passed; open: rtl``. Every figure equals signoff-L's and signoff-M's, ``rebuilt`` passed 2 of 2 against release 1.3's manifest, and the rtl item read the same 38 differences.

Signoff-P, A1's run, ended in ``SIGNOFF FAIL hollyhock_kf_a1 (not signed off): 25 passed; failed: routing, drc, rebuilt, goals; open: rtl``. Frozen passed 16 of 16 with M6 to M9 and V5 to V8 held. Routing found 27 corner-spacing and end-of-line violations and the deck 6 corner-to-corner markers between rerouted nets and held neighbours, goals failed on setup in shift mode at SS (4.7524 against 4.7528 ns) and hold in func mode at SS (0.02307 against 0.023222 ns), and rebuilt found no views. The record of the rework, runs/a1_metal_fix.rst (Release 1.5 rework), has the figures and causes. No release run was made, since release 1.5 is not declared.

Signoff-Q: revision B0, layout-17
---------------------------------

Layout-17 is ``make signoff`` at 8 threads from a fresh clone of ec3fd7f into an empty build folder, with no stage run by hand: B0's RTL, with A1's changes and the acknowledge delay line, laid out by release 1.4's flow. The build took 1 h 20 min and the whole script 1 h 55 min. Every own check passed (idle registers 0 of 10,415 flops, floorplan, fanout, SLVT 14.4%, insertion 235.0 to 295.2 ps and skew 60.2 ps at SS over 10,733 sinks, scan shift on 12 chains of 947 and 948 flops, reset 13 of 13, rtl_synth 7 of 7). Its ``signoff run`` ended in ``SIGNOFF FAIL hollyhock_kf (not signed off): 27 passed; failed: clocks, rebuilt``::

    FAIL  rebuilt      1 of 5 items passed, 0 s
            fail views/hollyhock_kf_ff.lib: 932 entries differ from build/flow/views/hollyhock_kf_ff.lib: ...
            fail views/MANIFEST: differs from build/flow/views/MANIFEST
    FAIL  clocks       14 of 16 items passed, 625 s
            fail slew/func/TT: 63.242 ps (at most 60), u_splat/candidate_entry[28]$_DFF_P_/CLK; 11 of 11376 pins over
            fail slew/shift/TT: 63.242 ps (at most 60), u_splat/candidate_entry[28]$_DFF_P_/CLK; 11 of 11376 pins over
    PASS  rtl          6 of 6 items passed, 685 s

``rebuilt`` compared release 1.4's Liberty and manifest. Its LEF item passed, so B0's LEF is byte-identical to release 1.4's. The rtl check proved all 11,468 registers, 87 outputs and 1,168 macro inputs equal to the RTL and ran no random item, so the fault behind the register copies did not arise. Setup was +25.7 ps (func, SS), hold +4.8 ps (shift, FF) and +9.4 ps (func, FF), IR 1.18% VDD and 1.26% VSS, power 91.0 mW, mutants 26 of 30 and 18 of 20.

The eleven pins over the clock slew limit are registers of one leaf, ``clknet_3_0_0_u_splat/candidate_clk``, whose BUFx16f the tree builder left at (43.2, 30.6) um in the first SRAM channel while its 12 registers lie at x 15 to 22 um beyond the first SRAM. The tree stage splits leaves over 45 ps at SS on placement estimates, which do not see the route round the macro. Read on the final SPEF, the net's slew is 65.0 ps at SS and 63.2 ps at TT, so the wire sets it and the corner hardly does. Two ``u_splat/broadcast_clk`` leaves of the same kind read 58.7 and 56.9 ps at SS (57.7 and 55.5 ps at TT). The ECO now moves the buffer of each leaf with a clock pin over 55 ps at SS, on the parasitics it reads, to the centre of its sinks (b6487b7). A session on layout-17's final database with that step picked the three leaves and legalized each within 0.8 um of its centre.

Layout-18 is b6487b7's final stage and ECO run again on layout-17's route in the same clone at 8 threads, its earlier stages kept because their inputs had not changed. The ECO moved the three leaves, and every register clock pin then read under 45 ps at TT on the final SPEF. But the two moved ``broadcast_clk`` leaves clock their registers a few ps later, which the ECO's old parasitics did not show, and the flow's final timing found hold misses at FF in both modes (``tns min -73.55``)::

    u_splat/broadcast_entry[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  200.46  192.24   -8.22 (VIOLATED)
    u_splat/broadcast_entry[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  200.43  193.14   -7.29 (VIOLATED)

Fifteen endpoints missed, all ``broadcast_entry`` and ``bank_column`` registers fed from ``u_splat/u_skid/out_data``. Placement estimates read ``broadcast_entry[9]`` at +0.3 ps, so judging the moved leaves' endpoints on estimates, as the ECO does behind split nets, would not have caught them. The run was stopped before its ``signoff run``. The moved ``candidate_clk`` leaf left no hold slack under 3 ps at its own registers. Since the routed slew of these nets reads slightly higher at SS than at TT, the ECO now moves only leaves over 60 ps at SS, which catches every leaf that fails at TT and leaves the two broadcast leaves (57.7 and 55.5 ps at TT) where they are (740b88e).

Signoff-R: layout-19
--------------------

Layout-19 is 740b88e's final stage and ECO run again on layout-17's route in the same clone, at 6 threads, with the later steps of ``make signoff``. The ECO moved the ``candidate_clk`` leaf alone, the flow's final timing read no setup or hold miss, and every own check passed (insertion 234.9 to 296.0 ps and skew 61.1 ps at SS over 10,733 sinks). Its ``signoff run`` ended in ``SIGNOFF FAIL hollyhock_kf (not signed off): 28 passed; failed: rebuilt``, because ``views/`` held release 1.4's Liberty and manifest. Clocks passed 16 of 16, with the worst clock pin at 56.4 ps at TT (``u_splat/broadcast_entry[45]``, one of the broadcast leaves left in place), and setup was +25.6 ps (func, SS), hold +4.4 ps (shift, FF) and +8.2 ps (func, FF), IR 1.18% VDD and 1.26% VSS, power 91.0 mW.

==========================================  ==========================  ==========================
figure                                      layout-17 (signoff-Q)       layout-19 (signoff-R)
==========================================  ==========================  ==========================
clock pin slew at TT, ps                    63.2 (11 pins over 60)      56.4
setup, func SS, ps                          +25.7                       +25.6
hold, shift FF and func FF, ps              +4.8, +9.4                  +4.4, +8.2
clock skew over every sink, SS, ps          60.2                        61.1
==========================================  ==========================  ==========================

Signoff-S: layout-20, the run of record of release 2.0
------------------------------------------------------

Layout-20 is ``make signoff`` at 8 threads from a fresh clone of 740b88e into an empty build folder, with no stage run by hand, beside layout-19 and the trials. It took 1 h 37 min. Its script ended ``10 passed, 0 open, 1 failed``: every own check passed, and its ``signoff run`` ended in ``SIGNOFF FAIL hollyhock_kf (not signed off): 28 passed; failed: rebuilt``, because ``views/`` still held release 1.4's Liberty and manifest. Its final database, GDS, netlists, SPEF, SDC, scan chain order, LEF and Liberty are byte-identical to layout-19's, so every figure equals signoff-R's, and its views were committed from this build::

    PASS  clocks       16 of 16 items passed, 493 s
    PASS  rtl          6 of 6 items passed, 508 s
    figures: ... synth_cells=66914 ... cell_area_um2=11170 wire_length_um=3.6585e+05 power_mw=91.042 period_ns=0.889 setup_slack_ns=0.025609 hold_slack_ns=0.004354 ...
    SIGNOFF FAIL hollyhock_kf (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The release run, ``signoff run signoff/hollyhock_kf.toml --release`` on layout-20's build at 1833a7c, where this build's views are committed, ended in ``SIGNOFF PASS hollyhock_kf: 30 passed; not applicable: frozen, antenna, levels, faults``. ``rebuilt`` passed 5 of 5 (LEF, three Liberty files and manifest). The same run on layout-19's build with the same views in its working tree had also ended in SIGNOFF PASS with 30 checks.
