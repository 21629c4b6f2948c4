Hollyhock-KF releases
=====================

Release 2.0
-----------

Release 2.0 of ``hollyhock_kf`` is revision B0, new base layers laid out from its own RTL. It is the build of commit 740b88e, run layout-20, with its views, record and picture committed at 1833a7c. It is signed off: the release run on its build ends in SIGNOFF PASS.

- ``make signoff`` at 8 threads from a fresh clone of 740b88e into an empty build folder, with no stage run by hand. Its ``signoff run`` is signoff-S, which ended in SIGNOFF FAIL (28 passed; failed: rebuilt) because ``views/`` then held release 1.4's views. Every own check passed, and the build is byte-identical to layout-19's.
- ``signoff run signoff/hollyhock_kf.toml --release`` on that build at 1833a7c: SIGNOFF PASS (30 passed; not applicable: frozen, antenna, levels, faults).

Against release 1.4 (revision A1):

- A core reset near a frame start keeps or consumes the pending coefficient commit by the edge at which ``core_rst_n`` falls, counted from the frame start's transfer, with a one-edge band at the reset synchroniser (Hollyhock-KF interface, Resets). On A0 and A1 the outcome depended on the phase of the two clocks. The acknowledge rises 11 edges after the swap, so ``CONTROL`` bit 0 clears about 8 ns later than on A1.
- ``REVISION`` reads 16'h0010. The gate-off rule and the ``REVISION`` register are in the RTL, model, cases and bench, and A1's metal fix (``eco/a1/``) runs at 6b85b71 only.
- The interface notes state the outcome where the text left it open (refused ``CONTROL`` writes, ``WAIT``, depth figures, registers without a reset value, latency after back-pressure, admission edges, the moment of a ring read, a ring reset's edges).
- Every mask is new. The LEF is byte-identical to releases 1.2 to 1.4, and the Liberty models and other views come from B0's database.
- Setup +25.6 ps (was +8.7), hold +4.4 ps at FF in shift mode and +8.2 ps in func (was +2.0 and +5.7), IR drop 1.18% VDD and 1.26% VSS (was 1.07% and 1.24%), core_clk insertion 234.9 to 296.0 ps and skew 61.1 ps at SS (was 240.3 to 298.0 and 57.7 ps), ring_clk 279.7 to 315.0 ps and 35.3 ps over 659 sinks, port skew 25.4 ps (was 26.1), clock pin slew 56.4 ps at TT (was 37.2), power 91.0 mW (was 91.1). The rtl check proves every register of the final netlist equal to the RTL and runs no random item.
- The ECO moves the buffer of a clock leaf whose routed edge is over 60 ps at SS to the centre of its sinks (runs/signoff.rst, Signoff-Q).

Open: nothing. ``signoff/pending`` has no row. The delivered views are as listed for release 1.0 below, from this build.

Release 1.4
-----------

Release 1.4 of ``hollyhock_kf`` is revision A1: release 1.3's base layers (revision A0) with a metal-only fix that turns the gate off at ``GATE`` = 0 and maps a read-only ``REVISION`` register at ring address 0x02 (Hollyhock-KF interface, Registers and Gate). It is the build of commit 76c7288, run layout-15 (A0) and a1-2 (A1), with its views, record and picture committed at 984569d. The block is not signed off.

- ``make signoff`` at 8 threads from a fresh clone of 76c7288 into an empty build folder, with no stage run by hand. It rebuilt A0 (layout-15), whose ``signoff run`` (signoff-M) ends in SIGNOFF OPEN (28 passed; open: rtl), and then A1 on A0's final database (a1-2), whose ``signoff run signoff/hollyhock_kf_a1.toml`` (signoff-N) ends in SIGNOFF FAIL (28 passed; failed: rtl and rebuilt, the latter because it compared release 1.3's Liberty and had no manifest yet; A1's views were then committed from this build).
- ``signoff run signoff/hollyhock_kf_a1.toml --release`` on that build at 984569d: SIGNOFF FAIL (30 passed; failed: rtl), since a release admits no open item; rebuilt passes 5 of 5 there, frozen 12 of 12 and record 19 of 19.

Against release 1.3:

- A0 rebuilds as release 1.3: A0's configuration compares the rebuilt views with release 1.3's manifest (``views/a0/MANIFEST``, GDS sum included), and rebuilt passes 2 of 2 in signoff-M with every sign-off figure equal to signoff-L's.
- A1 changes no cell. The frozen check of A1's configuration holds the ports, pins, pin order, outline, placement, base layers and clock tree to A0's final database, with one listed exception, the spare flop that joins the ring clock's select leaf. 40 spare cells are in use. 98 nets were rerouted, on M1 to M7 and V1 to V6 (13 masks), and M8, M9, V7 and V8 are held (runs/a1_metal_fix.rst).
- The RTL, model, bench and scripts of A1 are patches in ``eco/a1/`` applied to a copy. The patched bench passes its twelve runs on A1's RTL and fails all twelve on A0's (``make a1_bench_on_a0``).
- Setup +8.7 ps (was +18.0; the worst path now starts at a ``gate_local`` register that the fix loads), hold +2.0 ps at FF in shift mode and +5.7 ps in func (was +2.1 and +8.6), IR drop 1.07% VDD and 1.24% VSS (unchanged), core_clk insertion 240.3 to 298.0 ps and skew 57.7 ps at SS (unchanged), ring_clk 273.6 to 320.5 ps and 46.9 ps over 658 sinks (was 273.3 to 320.2 ps and 46.8 ps over 657), port skew 26.1 ps (unchanged), power 91.1 mW (was 91.2). Register fanout passes, and the registers that gained a load reach 22 sinks at most.

Open: the rtl check's random runs report differences behind register copies, a fault of the command (README, Closed and open). On A1 the random runs read 25 differences behind the same copies, listed in a row of its own. ``make rtl_synth`` stands in for both revisions, on each one's synthesized netlist. The delivered views are as listed for release 1.0 below, from A1's database, with A0's manifest kept in ``views/a0/``.

Release 1.3
-----------

Release 1.3 of ``hollyhock_kf`` is the build of commit 2beea06, run layout-14, with its views, manifest, sign-off record and layout picture committed at 7d7d1b8. The block is not signed off. Its ``signoff run`` (signoff-L) ends in SIGNOFF FAIL with 27 checks passing, rebuilt failing against release 1.2's Liberty and manifest (the views were then committed from this build) and the rtl check open under its 'tool:' row. The release run, at 7d7d1b8, ends in SIGNOFF FAIL (29 passed; failed: rtl), since a release admits no open item; rebuilt passes 5 of 5 there and record 19 of 19. Every target of the plan, both job targets included, is met.

- ``make signoff`` at 8 threads from a fresh clone of 2beea06 into an empty build folder, with no stage run by hand. Its ``signoff run`` is signoff-L.
- ``signoff run signoff/hollyhock_kf.toml --release`` on that build at 7d7d1b8.

Against release 1.2:

- The pins are release 1.2's. The floorplan stage places every signal pin from ``flow/pin_plan.tsv``, generated from release 1.2's LEF by ``flow/pin_plan.py``, and the LEF of release 1.3 is byte-identical to release 1.2's (outline, supply pins, signal pins and obstructions).
- The RTL no longer builds registers that hold one value or drive nothing: 206 such flops went, and the synthesized netlist has 10,405 flops and 67,281 cells (was 10,622 and 69,168). The function and the interface are unchanged; bench, coverage, mutants, gatesim, equiv and rtl on the synthesized netlist pass.
- 78 clusters of spare cells (1,170 cells, 1.5% of the cell area) stand on a regular grid for metal-only fixes (integration notes, Spare cells).
- The GDS and SPEF are written without dates, so a rebuild of the same commit gives the same manifest, which sign-off's rebuilt check now compares.
- Setup +18.0 ps (was +26.8), hold +2.1 ps at FF in shift mode and +8.6 ps in func (was +4.0 in both), IR drop 1.07% VDD and 1.24% VSS (was 1.26% and 1.38%), core_clk insertion 240.3 to 298.0 ps and skew 57.7 ps at SS (was 240.6 to 293.3 and 52.7 ps), port skew 26.1 ps (was 24.6), power 91.2 mW (was 91.3).
- Clock tree: leaves within 35 um, slow leaves judged after legalization. ECO: hold repaired to 10 ps, and endpoints behind nets that the ECO's own slew repair splits judged on placement estimates (runs/signoff.rst, Signoff-J and Signoff-K).

Open: the rtl check's random runs report differences behind register copies, a fault of the command that signoff/repro/rtl_random_copies reproduces (run again twice with signoff 1.6d on 2026-12-24). ``make rtl_synth`` stands in (README, Closed and open). The delivered views are as listed for release 1.0 below, from this build.

Release 1.2
-----------

Release 1.2 of ``hollyhock_kf`` is the build of commit d941536, run layout-11, with its views committed at 0bb5fa8 and its manifest and record at 72b3800. The block is not signed off. Its ``signoff run`` (signoff-I) ends in SIGNOFF OPEN, with 28 checks passing and the rtl check open under a 'tool:' row, and the release run ends in SIGNOFF FAIL (29 passed; failed: rtl), since a release admits no open item. Every target of the plan, both job targets included, is met.

- ``make signoff`` at 8 threads from a fresh clone of d941536 into an empty build folder, with no stage run by hand. Its ``signoff run`` is signoff-I.
- ``signoff run signoff/hollyhock_kf.toml --release`` on that build at 72b3800.
- Layout-10 (signoff-H) built the same database from 2493d1a, whose stage inputs are the same, and gave the views committed in ``views/`` and ``runs/signoff.csv``.

Against release 1.1, ``kf_recip`` no longer registers the fraction bits that a 13-bit input leaves at zero (3dd2d85), so no register output reaches more than 21 sinks and both job targets are met. Setup is met by 26.8 ps at SS and hold by 4.0 ps at FF over both modes, with extracted parasitics, 5% OCV and the specified uncertainty. Pins moved along their edges with the new placement, so the LEF differs from release 1.1's.

Open: the rtl check's random runs report differences behind register copies on a gated clock, a fault of the command that signoff/repro/rtl_random_copies reproduces. ``make rtl_synth`` stands in (README, Closed and open). Layout-9, the build of release 1.1, had 72 copies of the same register, and its random runs read no difference there. The delivered views are as listed for release 1.0 below, from this build.

Release 1.1
-----------

Release 1.1 of ``hollyhock_kf`` is the build of commit b26b2cf, run layout-9, with its views, sign-off record and layout picture committed at 2950d73. The release run ends in SIGNOFF PASS (30 checks passed; frozen, antenna, levels and faults not applicable). One target of the plan that sign-off does not measure is missed: register fanout on one register with a tied input.

- ``make signoff`` at 8 threads from a fresh clone of b26b2cf into an empty build folder, with no stage run by hand. Its ``signoff run`` is signoff-G, which wrote ``runs/signoff.csv``.
- ``signoff run signoff/hollyhock_kf.toml --release`` on that build at 2950d73, with this run's LEF, Liberty and manifest committed in ``views/``.

Against release 1.0, synthesis keeps every RTL register as a flip-flop of its own, so the rtl check pairs the netlist with the RTL. Clock gates whose registers lie on both sides of an SRAM have a copy in each channel, so clock skew over every sink at SS fell from 110.9 to 54.7 ps and port skew passes. Setup is met by 17.3 ps at SS and hold by 4.1 ps at FF over both modes, with extracted parasitics, 5% OCV and the specified uncertainty.

Open: one register with a tied input drives 26 sinks against the plan's 24 (README, Closed and open). The delivered views are as listed for release 1.0 below, from this build.

Release 1.0
-----------

Release 1.0 of ``hollyhock_kf`` is the build of commit f7ac5ea, run layout-5. The block is not signed off: the release run ended in SIGNOFF FAIL, with 28 checks passing and rtl and clocks failing.

Build and runs
~~~~~~~~~~~~~~

- ``make signoff`` from a fresh clone into an empty build folder, started at 64b0ade and continued in the same build at 6dbf2ae after two fixes to the ECO stage. Only stages whose inputs had changed were redone. Its ``signoff run`` is signoff-D, which wrote ``runs/signoff.csv``.
- ``signoff run signoff/hollyhock_kf.toml --release`` on that build at f7ac5ea, with this run's LEF, Liberty and manifest committed in ``views/``.

Delivered
~~~~~~~~~

- The routed macro: GDS with the eight SRAMs as empty ``fakeregfile_128x64`` cells, LEF abstract, netlists with and without physical cells, SPEF, SDC for ``func`` and ``shift``, scan chain order, and Liberty models at SS, TT and FF. The LEF and Liberty are in ``views/``, and ``views/MANIFEST`` holds the SHA-256 of the rest.
- Integration notes (doc/integration.rst) and the sign-off record (runs/signoff.rst, runs/signoff.csv).

Results
~~~~~~~

Setup is met by 22.2 ps at SS and hold by 4.1 ps over both modes and all three corners, with extracted parasitics, 5% OCV and the specified uncertainty. IR drop, slew, clock pin slew, DRC (50 of 247 windows drawn), LVS, gatesim and mutants pass. Latency is 15 cycles with no spread on the RTL and on the final netlist, and no register output reaches more than 21 sinks.

Open
~~~~

- Port skew at SS, 54.6 ps against 44.45 ps on one register, and skew over every sink, 110.9 ps against 80 ps, both from one gated subtree in SRAM bank 1.
- The rtl check, 82 registers unpaired behind registers that synthesis merged or renamed.
- The flow's repeated session set-up is not merged.
