Plan review
===========

The plan and the sign-off limits were reviewed before design work by readers who had only the requirements and the plan. A second reading of the plan added R9 to R11, and the review of revision A1 (release 1.4), a metal-only change on A0's base layers (Hollyhock-KF specification, Revisions), added R12 to R16. Release 1.4's record of A1 gave R17 to R21, and the rework's first clean run (a1-6) gave R22 to R24. The rework was not released, and the rows say which fixes a1-6 showed to work. Revision B0's change to the commit handshake across a core reset gave R25, and its review by a reader who had no part in it R26 to R28. Each row gives the failing case, its severity, the fix now in the specification (or the reason for none) and the test or run that covers it. Bench runs are named as ``signoff`` names them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Eight rows with a reach of three leave no spare slot. Source row s+1 writes row s+4, which shares a slot with row s-4 while the update still reads it. Admitting row s+1 only after the release costs the predictor latency every row (about 900 cells per 1,000 cycles). Admitting it early with a measurement gap near a row end corrupts an entry that is not read yet.
     - high
     - Early admission with an exact hold. A candidate for row t waits until the update's last read of row t-8, the predictor stops on its registered enable, and a two-entry skid takes what is in flight. The update reads through the bank bypass.
     - ``test=workload`` (cells_per_kcycle 1000 with three-row motion), ``test=gaps`` on the ``collisions`` case (far targets across a row end, bit-exact)
   * - R2
     - The block can't tell where a stripe ends. Source row 1535 of a 1,536-row stripe targets row 1537, which lands in a slot that is never cleared. Rows at the stripe's end can't drain until the next stripe arrives, so the block deadlocks if the DMA sends the next stripe's state only after this stripe's measurements.
     - high
     - The stripe height is a frame coefficient. Targets above row 0 or at row height or below are edge drops, and the stripe drains after its last source row, before the next stripe's first state beat is admitted.
     - ``test=drain`` on the ``frames`` case (heights 1 to 9, motion at the top and bottom rows, next stripe's state after this stripe's last measurement)
   * - R3
     - The draft latency figure stopped one edge early, at the load of the posterior register rather than its transfer. A design with 17 cycles of real latency would have read 16.
     - medium
     - Latency is counted from the edge that transfers the measurement to the edge that transfers its posterior, with ``post_tready`` high. The pipeline reads 15.
     - ``test=workload`` figures latency_cycles and latency_spread_cycles against their goals
   * - R4
     - A late commit lets a frame start on the previous frame's coefficients, and every later frame then runs one set behind without any sign. A ring reset between commit and frame start, or both resets with the core released first, do the same.
     - high
     - The swap is mandatory. A frame start waits at the state port until a commit is pending, waits are counted, and the acknowledge is a level in a four-phase handshake.
     - ``test=frames`` (late commit), ``test=reset_ring`` (reset between commit and frame start), ``test=reset_both``
   * - R5
     - Ports accept while the logic behind them is in reset. The reset reaches leaf flops through a register tree several edges after the pin, so ``state_tready`` stays high while the skid buffer is already cleared and a completed transfer is lost.
     - medium
     - Port handshake registers are cleared straight from the synchroniser. The interface document gives the edge from which each port is closed and each reset's minimum length.
     - ``test=reset_core``, ``test=reset_ring``, ``test=reset_both`` (fail on any transfer from the specified edge)
   * - R6
     - Clock gates push skew past 80 ps. About 60 gates each add 45 to 65 ps at SS, and a tree built below a hand-placed trunk does not balance gated against free branches.
     - medium
     - Gates at the first level below the trunk taps, every gated net listed for the tree builder, ungated registers behind a matched delay. A trial tree at the first placement measures insertion and skew before the outline is frozen.
     - trial-tree run record, and the project's insertion and skew script over every sink, SRAM clock pins included
   * - R7
     - The SRAM pair channel is too small. A 12 um channel with 2 um halos leaves 134 um2 of rows a bank, and bypass flops, compare logic and SRAM hold buffers fill 66 to 92% of it before routing growth.
     - medium
     - ``wmask_in`` tied high, only hold buffers, compare and bypass select in the channel at no more than 60%, bypass and write registers above the band, and the channel width taken from the first placement.
     - placement run record, and channel density in the CI floorplan check
   * - R8
     - A port budget ``ring_*`` also matched ``ring_rst_n`` and asked for a 4 ns input delay on an input bounded by a 889 ps maximum delay.
     - medium
     - The ring budget names ``ring_in_*`` and ``ring_out_*``. The cell ceiling stays at 100,000 because synthesis settings alone move the count by half. Insertion delay and skew stay out of the limits because the sign-off figures count registers only, so our own script measures them over every sink.
     - ``signoff validate`` on the limits, and the first full sign-off run in both modes
   * - R9
     - A measurement with confidence 0 restarts the track from a meaningless disparity. An occupied entry with disparity 400 and an occluded measurement (confidence 0, disparity 0) leaves as a live track at disparity 0, which the next frame predicts and splats. An empty entry with no match creates a false track the same way.
     - high
     - No match never restarts. An occupied entry with age above 0 coasts (prediction out, age less one), and any other case leaves a dead state whose epoch the next frame ignores. Both are counted as no match.
     - ``test=stream`` on the ``update`` case (confidence 0 with every age and with empty entries)
   * - R10
     - With uniform motion of three rows down, a registered ``meas_tready`` that rises only after the last candidate of source row s-1 is broadcast starts the update of row s-4 two cycles late. The first candidate of source row s+1 then waits for the slot, which costs two cycles every two rows (992 cells per 1,000 cycles), and a workload with smaller motion would not show it.
     - medium
     - ``meas_tready`` for a row rises in the cycle in which its last source row is resolved, so the update reads two cycles after the last broadcast, and the hold uses the fact that the update pipeline never stalls.
     - ``test=workload`` with three-row motion (cells_per_kcycle 1000)
   * - R11
     - Ports leave reset before the logic behind them. With a two-level ring reset tree, the ring's valid register takes a word one edge after the synchroniser releases while the node logic is still in reset, so the word is lost and the rest of the message is misread. The ring has no ready signal to hold the sender.
     - high
     - Port registers are cleared straight from the synchroniser but released only after the last level of the reset tree. The interface document gives the first edge at which the ring accepts a word.
     - ``test=reset_ring`` and ``test=reset_both`` (a message in the first cycle after release is ignored whole or processed whole)
   * - R12
     - The ``update`` case's gate-0 frame and the testbench's ring noise check A0's behaviour exactly where A1 changes it. On A1 the gate-0 frame expects restarts and ``GATE_FAIL`` 175 where the design updates and counts none, and the noise reads unmapped addresses, 0x02 among them, and expects ``done`` clear.
     - high
     - In A1's copy the ``update`` case is generated again from the patched model, so its gate-0 frame expects updates and ``GATE_FAIL`` 0. Besides y = 0, 1 and -1 the frame gains innovations that fail every non-zero gate, so it tells a gate turned off from a wide one. The testbench's map of mapped addresses gains 0x02 with 16'h0001.
     - ``test=stream`` on the ``update`` case on A1, in signoff-N, the A1 sign-off run of release 1.4 (a1-2)
   * - R13
     - The testbench already has twelve runs, the most that ``signoff`` takes, so the new checks can't have runs of their own.
     - medium
     - The ``REVISION`` check runs at the end of every run, next to the final ``ID`` read.
     - all twelve A1 testbench runs, in signoff-N, the A1 sign-off run of release 1.4 (a1-2)
   * - R14
     - A spare flop put to use must join a chain, but A0's scripts skip ``spare_*`` by name: the ``scan_spares`` item of ``make check``, the scan netlist's flop count that the scan testbench compares, the chain count of the views and the fanout check. The ``REVISION`` select flop on chain 3 fails the first two and is left out of the others.
     - medium
     - A patch in ``eco/a1/``, applied to A1's copy, counts a spare flop whose clock pin is no longer on its tie cell as a functional flop.
     - A1's scan shift simulation and views, in signoff-N, the A1 sign-off run of release 1.4 (a1-2)
   * - R15
     - A write to 0x02 is refused on A0 and A1 alike (forwarded unchanged, ``done`` clear), so a check built on the write alone passes on A0's RTL and can't tell the revisions apart.
     - medium
     - The testbench follows the write with a read of 0x02, which must return 16'h0001 with ``done`` set. The read fails on A0.
     - the patched testbench fails in all twelve runs on A0's RTL and passes on A1's
   * - R16
     - ``make rtl_synth`` names A0's sign-off configuration, whose design names A0's RTL, so it can't stand in for A1's rtl check.
     - medium
     - The configuration is a variable of the target (``RTL_SYNTH_CONFIG``), and ``make signoff`` runs the target a second time with A1's configuration on A1's reference netlist.
     - the ``a1_rtl_synth`` step of ``make signoff``, in signoff-N, the A1 sign-off run of release 1.4 (a1-2)
   * - R17
     - Release 1.4's fix destroys the whole wire of every touched net and reroutes it in an incremental detailed route over the whole block. The router also moves neighbours and clock trunks on layers that the fix has no reason to touch, whatever their wire type, and lowering the top layer on the routed database stops at the old guides (DRT-0155). A1 then changes M1 to M7 and V1 to V6, 13 masks.
     - high
     - The fix routes in a session of its own from the patched DEF, in which every net that it does not change is a special net with its A0 shapes as special wires, on M2 to M5 only. The routed nets are spliced into the patched database. ``[frozen]`` holds M6 to M9 and V5 to V8, so A1 needs 9 masks.
     - ``[frozen]`` in A1's sign-off run of a1-6: 16 of 16, no change on M6 to M9 or V5 to V8
   * - R18
     - A bound on the touched paths that takes only the worst slack of each mode and corner passes a touched endpoint that is itself A0's worst path, if the fix makes it worse by less than the margin to the next path, so the figures can't tell a path that the fix slowed from one it left alone.
     - medium
     - Every endpoint behind a changed net is held to A0's worst slack of its mode, corner and check less 0.5 ps. An endpoint that is A0's worst is held to its own A0 slack less 0.5 ps, which is the same figure. The report lists each endpoint's A0 and A1 slacks side by side.
     - ``make a1_endpoints`` in a1-6 (206 endpoints a mode, passed), and on release 1.4's A1 database (failed, 4 below the bound)
   * - R19
     - A bound that is only written in the record holds nothing: release 1.4's A1 passed sign-off with its worst setup path at +8.7 ps against A0's +18.0 ps.
     - high
     - The bound fails a check. Goals in A1's sign-off configuration hold setup and hold of each mode and corner to release 1.3's figures less 0.5 ps, and ``make a1_endpoints`` fails on any touched endpoint below the bound or any figure that is missing.
     - A1's goals in a1-6, which fail on two figures (R23), and ``make a1_endpoints`` on release 1.4's A1 database, which fails
   * - R20
     - A route that ends with violations or open nets still writes a database, so ``make signoff`` goes on to sign off a dirty A1 and reports the failure only at the end, if at all.
     - high
     - The route session stops with an error before it writes anything while a violation is left after three rounds. A round may free a held net in a violation only if it has no A0 wiring above M5, and the stage stops on any other. The write session stops on an unrouted net. This holds only for what the router sees (R22).
     - the ``a1_fix`` stage in a1-6 (two rounds, the second clean by the router's count)
   * - R21
     - The zero test reads each ``gate_local`` bit from its least loaded copy, whose paths may be the tightest, and the new branch then sets A1's worst setup path. A second branch off a register can't be balanced by one spare buffer in each cluster, which is all the spare plan has.
     - medium
     - Each bit is read from the copy whose paths already have the most setup slack, and each first-level NAND2 is the free spare nearest the two registers that it reads. The spare BUFx4 of a cluster is kept for the one place that needs delay, the new scan link.
     - ``make a1_endpoints`` in a1-6: worst touched setup +29.5 ps at SS, scan link hold +23.7 ps at FF
   * - R22
     - The router checks its new wires against special wires for shorts and plain spacing, but not for corner-to-corner spacing or the end-of-line rules. The held-layer route of a1-6 ended with 0 violations by the router's count, and the spliced database has 27 routing violations (corner spacing on M2 to M4, end-of-line on M3) and 6 deck markers (M2.S.6, M3.S.6), each between a rerouted net and a held neighbour.
     - high
     - Open. The spliced database must be checked with every net as a normal net, and a held net in a violation freed for the next round, as the route rounds do now. ``drt::check_drc`` run after a1-6 finds 28 markers on A1 that A0 lacks, 27 of them sign-off's 27.
     - routing and drc in A1's sign-off run of a1-6 (failed)
   * - R23
     - A changed net that is routed whole moves its old branches too, and a new neighbour adds coupling to nets that the fix does not touch. In a1-6 the output of ``gate_local[2]`` now runs on the next M3 track beside ``scan_lockup_1_out``, A0's worst setup path in shift mode, which loses 0.84 ps at SS. A0's worst func hold path at SS, from ``scan_in[11]``, loses 0.65 ps. Neither endpoint is behind a changed net, so ``make a1_endpoints`` can't see them.
     - medium
     - Open. An existing net should keep its A0 wiring and gain only the branch to its new pin. Keeping the rerouted nets one track away from the nets of A0's paths within 2 ps of each worst (trial a1-7) left the shift path at +4752.76 ps, on the bound.
     - goals in A1's sign-off run of a1-6 (failed), a1-7
   * - R24
     - The spare XNOR2 that inverts the new scan link, with its other input on the tie, stops the project's own chain traces, which follow only buffers and inverters. ``make a1_checks`` failed on chain 3 (39 of 949 flops traced) and ``make a1_views`` stopped at FLW-44 in a1-6.
     - medium
     - A1's copy of the scan netlist's trace and of the views' trace passes an XOR2 or XNOR2 with exactly one input on a tie cell, inverting for an XNOR2 on a low tie (b90d5c6).
     - ``make a1_checks`` on a1-6's database at b90d5c6: scan shift 13 of 13, chain 3 at 949 flops and 950 inversions
   * - R25
     - A core reset that falls within a few cycles after a swap, or while a frame start waits at the state port, consumes the pending commit in some tries and not in others, by the phase of the two clocks. The reset tree's leaf clears the acknowledge about five edges after the pin, cutting it into a pulse that the ring node's synchroniser catches or misses, and the scheduler can still swap for a frame start whose port has already closed.
     - high
     - The acknowledge rises 11 edges after the swap through a delay line that the core reset's synchroniser output clears, and a raised acknowledge falls only after the commit flag, never by the core reset. The interface gives the outcome by the edge after which ``core_rst_n`` falls (Resets).
     - ``test=reset_core``: resets aimed at each edge from T - 6 to T + 7 of a first frame start after a reset, and 14 to 25 edges after the last measurement of a stripe with the next frame start waiting. It fails on A1's handshake with 10 errors (runs/core_reset_commit.rst)
   * - R26
     - A frame start that follows a stripe transfers 4 edges after its swap, not 3, because the previous stripe's ``port_done`` holds the port closed through the set-up cycle. With the acknowledge at 10 edges, a reset falling 3 cycles after such a transfer fell in the synchroniser's band, against the table and the case that must keep the commit.
     - medium
     - The acknowledge rises 11 edges after the swap, and the interface gives the edges for both kinds of frame start.
     - ``test=reset_core`` (frame 1 trials)
   * - R27
     - The reset run's core reset after a commit accepted either outcome. A delay line cleared by the leaf reset, or an acknowledge at 3 edges, passed every run.
     - medium
     - The run checks ``CONTROL``, the snapshot copy and whether the first frame after the reset waits, against the interface's table.
     - both cases fail ``test=reset_core`` (4 and 10 errors)
   * - R28
     - A ring reset that clears the flag after a swap but before the acknowledge rises leaves the frame running on the new set with no counter copy, which the interface did not state.
     - low
     - The interface's ring reset paragraph gives the edges at which a commit stands or is withdrawn, and when its snapshot is copied.
     - not tested by a run of its own. Edges measured with a probe bench outside the repository
