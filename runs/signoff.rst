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

