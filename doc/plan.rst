Hollyhock-KF specification
==========================

Hollyhock-KF is the disparity-state Kalman tracker of the stereo driver-assist SoC. It is one flat hard macro, ``hollyhock_kf``, in ASAP7 at 1.125 GHz (889 ps at the SS corner). It holds one two-state track per image cell. For each stripe of a frame it takes the previous frame's posterior of every cell, moves it to where the frame's ego-motion puts it, and writes it into a window of eight row memories. It then reads each finished window row against the current frame's measurements and emits the posterior. One cell enters and one cell leaves per ``core_clk`` cycle.

The block is time-shared across the front 8 MP stereo pair and two 3 MP surround pairs at 60 frames/s. Each pair is processed in stripes 128 cells wide that overlap by 8 cells on each side, which comes to about 1.0 G cells/s. At one cell per cycle the block has about 11% in hand for stripe changes and DMA gaps.

The ports, registers, stream framing and reset behaviour are specified in the interface document (Hollyhock-KF interface). This document gives the arithmetic, the pipelines, the window schedule, the clocks and the floorplan. The Python reference model (``model/``) implements the arithmetic below exactly and is the reference for every bit of every posterior and counter.

This document describes revision B0 (release 2.0) and states where the earlier revisions A0 (release 1.3) and A1 (release 1.4) differ (Revisions).

Numbers and rounding
--------------------

All arithmetic is fixed point and integer exact. Two operations are used everywhere.

- ``rshift(v, s)`` divides a signed integer ``v`` by ``2**s`` and rounds to nearest with ties away from zero. For ``v >= 0`` it is ``(v + 2**(s-1)) >> s``, for ``v < 0`` it is ``-((-v + 2**(s-1)) >> s)``, and for ``s = 0`` it is ``v``.
- ``sat(v, lo, hi)`` clamps ``v`` into ``[lo, hi]``. ``sat_u(v, n)`` clamps to ``[0, 2**n - 1]`` and ``sat_s(v, n)`` to ``[-2**(n-1), 2**(n-1) - 1]``.

Every intermediate below is wide enough that nothing wraps before the stated saturation. An implementation may use any width that gives the same results.

Formats
-------

State word
~~~~~~~~~~

The state word (64 bits) is the same on the state input and on the posterior output.

=========  ======  ====================================================
bits       field   format
=========  ======  ====================================================
12:0       d       disparity, unsigned, 1/16 px (0 to 511.9375 px)
24:13      v       disparity rate, signed, 1/16 px per frame
36:25      p11     variance of d, unsigned, 1/16 px squared
48:37      p12     covariance of d and v, signed, 1/16 px squared
60:49      p22     variance of v, unsigned, 1/16 px squared
62:61      age     frames of history, 0 to 3
63         epoch   frame parity of the track
=========  ======  ====================================================

A window entry has the same layout, except that bit 63 is the occupied flag. An entry with bit 63 clear is empty, and the rest of its bits are zero.

Measurement word
~~~~~~~~~~~~~~~~

==========  ==========  ================================================
bits        field       format
==========  ==========  ================================================
12:0        z           measured disparity, unsigned, 1/16 px
16:13       confidence  0 means no match, 1 to 15 rising confidence
23:17       column      stripe column of the cell, 0 to 127
==========  ==========  ================================================

Frame coefficients
~~~~~~~~~~~~~~~~~~

The coefficients are written over the register ring into a shadow bank and take effect at the next frame start (interface document, Coefficient swap). Their register addresses are in the interface document.

====================  ======  ==============================================================
name                  width   format
====================  ======  ==============================================================
``a[i][j]`` i,j < 3   16      signed, 14 fraction bits (Q1.14), range -2 to 2
``t[i]`` i < 3        16      signed, 1/16 px
``b[j]`` j < 3        16      signed, units of 2**-26 per 1/16 px
``b[3]``              16      signed, Q1.14
``origin``            12      column of the frame's first stripe, whole px
``stride``            12      column step from one stripe to the next, whole px
``height``            12      stripe height in rows, 1 to 4095 (0 means 4096)
``gate``              16      unsigned, 8 fraction bits (Q8.8), gate threshold in sigma squared, 0 turns the gate off
``q11``, ``q22``      12      unsigned, process noise, 1/16 px squared
``p22_init``          12      unsigned, rate variance of a restarted track
``epoch_current``     1       epoch bit written into this frame's live tracks
``epoch_previous``    1       epoch bit of the tracks that this frame predicts
====================  ======  ==============================================================

The transform is the 4x4 matrix of the frame's ego-motion in disparity space, acting on (column, row, disparity, 1). Rows 0 to 2 give x, y and d, row 3 gives the projective weight w. Its register order is row-major: ``a[0][0] a[0][1] a[0][2] t[0] a[1][0] ... t[2] b[0] b[1] b[2] b[3]``. The identity transform is ``a[i][i] = 16384``, ``b[3] = 16384`` and zero elsewhere.

Measurement noise
~~~~~~~~~~~~~~~~~

The measurement variance ``R`` (1/16 px squared) is a fixed table of the confidence ``c``: ``R[c] = rshift_div(1024, c*c)`` for ``c`` from 1 to 15, where ``rshift_div`` is the quotient rounded to nearest with ties away from zero. This gives 1024, 256, 114, 64, 41, 28, 21, 16, 13, 10, 8, 7, 6, 5, 5.

Reciprocal
----------

Both divides (1/w in the predictor and 1/S in the update) use the same reciprocal, ``recip(u, n)`` for an unsigned ``u > 0`` of ``n`` bits. It returns a mantissa ``r`` (unsigned, 16 fraction bits, 1/2 < r/2**16 <= 1) and an exponent ``k``, with 1/u close to ``r * 2**(-16-k)``.

#. ``k`` is the position of the leading one of ``u`` (0 for u = 1).
#. ``m`` is ``u`` normalised to 16 bits with its leading one at bit 15: ``m = (u << (15 - k))`` when ``k <= 15``, else ``m = u >> (k - 15)`` (truncated).
#. The seed ``y0 = seed[(m >> 8) & 127]``, from a table of 128 entries, ``seed[i] = rdiv(2**24, 257 + 2*i)`` (rounded to nearest). ``seed[0] = 65281``, ``seed[127] = 32832``.
#. One Newton step: ``p = m * y0`` (32 bits), ``e = rshift(2**32 - p, 16)`` (about 2**15), ``r = min(rshift(y0 * e, 15), 65536)``.

The relative error of ``r`` against 1/u is below 2**-14 over every input (about 1.7 times 2**-15 at worst, because ``m`` truncates wide inputs). For u a power of two the result is exact (r = 65536 for u = 1 << k).

Predictor
---------

The predictor maps each state of the previous frame through the frame's transform. A state is predicted only if its epoch bit equals ``epoch_previous``. Any other state is stale, is counted, and produces no candidate.

For a state at stripe column ``j`` (0 to 127) of row ``r`` (0 to height-1), the image column is ``c = origin_s + j``, where the stripe origin ``origin_s`` is ``origin`` at the first stripe of a frame and grows by ``stride`` at every later stripe, modulo 4096. ``c`` is 13 bits and does not wrap. ``d`` and ``v`` are the state's disparity and rate.

Projection::

    Sx = ((a[0][0]*c + a[0][1]*r) << 4) + a[0][2]*d + (t[0] << 14)      (and Sy, Sd with rows 1, 2)
    W  = ((b[0]*c + b[1]*r) << 4) + b[2]*d + (b[3] << 12)
    X  = sat_s(rshift(Sx, 14), 18)                                   (1/16 px; Y and D alike)

The state is dropped as a projection fault (counted) unless ``2**25 <= W < 2**27``, that is 0.5 <= w < 2. Otherwise ``(r_w, k_w) = recip(W, 27)`` and::

    x = rshift(X * r_w, k_w - 10)            (1/16 px; y and dp alike, from Y and D)

Target and drops (the splat stage):

- Target column ``tc = rshift(x, 4)`` and target row ``tr = rshift(y, 4)``, both whole px. The stripe column is ``tj = tc - origin_s``.
- The candidate is an edge drop if ``tj < 0``, ``tj > 127``, ``tr < 0`` or ``tr >= height``.
- Otherwise it is a reach drop if ``|tr - r| > REACH``. ``REACH = (WINDOW_ROWS - 2) / 2``, rounded down (3 for eight rows).
- A state is counted under one drop class only, tested in the order stale, projection, edge, reach.

Prediction (constant-rate model with process noise)::

    d'   = sat_u(rshift(D * r_w, k_w - 10) + v, 13)
    v'   = v
    p11' = sat_u(p11 + 2*p12 + p22 + q11, 12)
    p12' = sat_s(p12 + p22, 12)
    p22' = sat_u(p22 + q22, 12)
    age' = age

The candidate's entry is (d', v', p11', p12', p22', age', occupied = 1), targeted at stripe column ``tj`` of row ``tr``.

Forward-splat resolver
~~~~~~~~~~~~~~~~~~~~~~

Candidates are applied to the window in source order (row by row, column by column within a row). A candidate is written if its target entry is empty or if its d' is greater than or equal to the entry's d, so a tie goes to the later candidate. Every candidate whose target entry was occupied is counted as a collision, whether it won or lost, because one prediction is lost either way.

Update
------

Each measurement meets the window entry at its row and column. Let ``(dp, v, p11, p12, p22, age)`` be the entry and ``z``, ``c`` the measurement's disparity and confidence. The outcome is chosen in this order.

#. No match (``c = 0``): if the entry is occupied and its age is above 0, the track coasts and the posterior is the entry with ``age - 1`` and ``epoch = epoch_current``. Otherwise the posterior is dead: every field zero and ``epoch = not epoch_current``, so that the next frame ignores it. Both are counted as no match.
#. Empty entry: the track restarts from the measurement (counted as an empty restart).
#. Gate: ``y = z - dp`` and ``S = p11 + R[c]``. A non-zero gate passes if ``16*y*y <= gate*S``, and a gate of 0 always passes. A failed gate restarts the track (counted as a gate failure). On A0 a gate of 0 keeps the comparison and passes only ``y = 0``.
#. Otherwise the track is updated.

Restart::

    d = z,  v = 0,  p11 = R[c],  p12 = 0,  p22 = p22_init,  age = 0,  epoch = epoch_current

Gain and posterior, with ``(r_s, k_s) = recip(S, 13)``::

    K1  = min(rshift(p11 * r_s, k_s), 65536)                       (16 fraction bits)
    K2  = sat(rshift(p12 * r_s, k_s), -131072, 131071)             (16 fraction bits, signed)
    d   = sat_u(dp  + rshift(K1 * y,   16), 13)
    v   = sat_s(v   + rshift(K2 * y,   16), 12)
    p11 = sat_u(p11 - rshift(K1 * p11, 16), 12)
    p12 = sat_s(p12 - rshift(K1 * p12, 16), 12)
    p22 = sat_u(p22 - rshift(K2 * p12, 16), 12)                    (p12 before the update)
    age = min(age + 1, 3),  epoch = epoch_current

Note that ``16*y*y <= gate*S`` compares y squared (1/256 px squared) against gate (Q8.8) times S (1/16 px squared) with no rounding.

Window and row schedule
-----------------------

The window holds ``WINDOW_ROWS`` (8) stripe rows, one per memory. The depth is fixed at 8 rows, the depth for which the three-row reach and the eight SRAMs are specified. No depth from 6 to 10 brings the design within 30% of the 50,000-cell estimate, since a row costs only about 1.3% of the cells, so the planned size is corrected to about 67,000 synthesized cells. Image row ``q`` of the stripe lives in slot ``q mod WINDOW_ROWS``. A source row ``s`` writes rows ``s - REACH`` to ``s + REACH``, so row ``q`` is complete once source row ``min(q + REACH, height - 1)`` has been resolved (its last candidate broadcast or dropped). With eight rows the slot of row ``q + 8`` is the slot of ``q``, and there is no spare slot.

The schedule keeps four rules.

- A memory's read port serves either splat reads or update reads. The update reads row ``q`` only after every candidate that targets row ``q`` has made its splat read.
- A candidate for row ``t`` makes its splat read only after the update's last read of row ``t - WINDOW_ROWS``. Until then the resolver holds it, the predictor stops on its common registered enable, and a two-entry skid in front of the resolver takes the candidates still in flight. ``state_tready`` falls when the state skid fills.
- Each bank keeps its last two writes (splat writes and clears) and compares every read against them, so a read sees every earlier write whatever the memory's own read-during-write behaviour.
- The update clears each entry that it reads, through the bank's write port, one cycle after the read.

Stream flow follows from these rules.

- State beats are admitted ahead of the slot release. In steady state no candidate is held.
- ``meas_tready`` for the first beat of row ``q`` rises, at the earliest, in the cycle in which source row ``min(q + REACH, height - 1)`` is resolved (its last candidate broadcast or dropped), so that the update's first read of row ``q`` comes two cycles after that broadcast (the splat read comes one cycle after it). The measurements of a row are accepted only after every measurement of the previous row.
- With uniform motion of three rows down, the first candidate of source row ``q + 5`` targets row ``q + 8``. It is broadcast 128 cycles after the last candidate of row ``q + 3``, and makes its splat read one cycle after the update's last read of row ``q``. So the schedule keeps one cell per cycle for every motion within the reach, with no cycle to spare.
- After a measurement gap or posterior back-pressure the predictor waits rather than writing into a row that is still being read.
- A stripe drains on its own. Rows ``height - 3`` to ``height - 1`` are complete once source row ``height - 1`` is resolved. The first state beat of the next stripe is admitted only after the last measurement beat of this stripe, and a frame start also waits until the update pipeline is empty.
- After a core reset the scheduler writes every entry of every bank empty (128 cycles) before any stream beat is accepted.

The hold logic stays for every depth, since correctness must not depend on it. An odd ``WINDOW_ROWS`` leaves one spare slot and never holds.

Pipelines
---------

Predictor
~~~~~~~~~

The predictor latency is free, because it only sets the offset between the two streams. Its stages advance together on one registered enable from the resolver. A typical split: column and row operands, the twelve products (two stages), the four sums, W normalisation and seed, the Newton step (four stages), the three products by ``r_w`` (two stages), the rounding shifts, and the target and drop checks in the resolver. The covariance propagation runs beside it.

Update
~~~~~~

The latency from the edge that transfers a measurement beat to the edge that transfers its posterior is 15 cycles for every cell while ``post_tready`` is high. The job target is at most 16 and the same for every cell.

=====  ===========================================================================
edge   work
=====  ===========================================================================
0      measurement registered at the port
1      window read issued to the update row's bank (address from the column count)
2      bank data with bypass selected and registered near the band, with the delayed measurement
3      y, S, R from the confidence table, empty and no-match flags
4      normalise S, reciprocal seed, y squared, gate times S
5-8    Newton step, two multiplies of two stages each, gate compare
9-10   K1 and K2 (products by r_s, shift by k_s, clamp)
11-12  K1 y, K2 y, K1 p11, K1 p12, K2 p12
13     sums, rounding, saturation, outcome select
14     posterior register (head of the output queue) driving ``post_tdata``
15     transfer
=====  ===========================================================================

``kf_update`` covers edges 3 to 13. It takes its inputs from the registers of edge 2 and registers its outputs at edge 13. The update pipeline never stalls. Posteriors enter an output queue whose head register drives ``post_tdata``, and ``meas_tready`` is held low unless the queue has room for every beat already in flight. With ``post_tready`` high the queue passes each posterior straight to its head.

Units
-----

=====================  =========  ==============================================================
module                 clock      job
=====================  =========  ==============================================================
``hollyhock_kf``       both       ports, skid buffers, output queue, reset synchronisers, instances
``kf_ring_node``       ring_clk   ring protocol, shadow coefficient bank, counter read-out
``kf_coeff``           core_clk   active coefficient bank, swap, crossings to and from the ring, counters
``kf_sched``           core_clk   stripe, row and column counts, slot release, stream flow control, window clear
``kf_predict``         core_clk   transform, projective divide, rate add, covariance propagation
``kf_recip``           core_clk   pipelined reciprocal (two instances, 1/w and 1/S)
``kf_splat``           core_clk   target rounding, stripe and reach checks, hold, candidate broadcast
``kf_window_bank``     core_clk   one row memory with its compare, bypass and write control
``kf_window_ram``      core_clk   wrapper of ``fakeregfile_128x64``
``kf_update``          core_clk   innovation, gate, gain, posterior, outcome select
``kf_clock_gate``      any        wrapper of the ICG cell
``kf_sync``            any        wrapper of a two-flop synchroniser
=====================  =========  ==============================================================

The candidate (slot, column, entry) is registered once and broadcast to every bank. The bank whose slot matches reads the entry, applies its bypass and compares locally, so only one bit a bank (a collision) crosses the band, and each read reaches its compare in the cycle its data registers. A splat read-modify-write reads at the edge after its broadcast and writes at a later edge. The bypass holds every write that has not reached the memory before the read's edge, so that back-to-back candidates for one entry resolve as if applied one at a time.

Clocks, resets and test
-----------------------

- ``core_clk`` is 889 ps at SS 0.63 V 100 C, with 27 ps setup and 8 ps hold uncertainty and 5% OCV. Hold is also checked at FF. ``ring_clk`` is 10 ns and asynchronous to ``core_clk``.
- Every crossing is a synchronised flag or data qualified by one (interface document, Coefficient swap). Crossings are bounded by ``set_max_delay 889 -ignore_clock_latency`` with ``set_false_path -hold``.
- ``kf_coeff`` raises its acknowledge 11 edges after a swap through a 9-stage delay line, which the synchroniser output of the core reset (the port reset) clears. A core reset that reaches the synchroniser in time thus cancels the acknowledge, so the commit stays pending, and the ring node never sees an acknowledge that the reset cuts short, because a raised acknowledge falls only after the commit flag. The delay is the shortest that keeps the commit for every core reset whose pin falls within three cycles after the frame start's first beat has transferred (interface document, Resets).
- Each reset is asynchronous at its pin, synchronised into its own clock by ``kf_sync``, and distributed as a synchronous reset through a tree of registers, each driving at most 24 sinks. No flop has an asynchronous reset, so every flop can be a scan flop.
- Port handshake registers close first and open last. They take the reset straight from the synchroniser when it asserts, and are released only after the last level of the reset tree has released. The interface document gives the edges.
- Modes: ``func`` (both clocks at speed, ``scan_en`` and ``test_mode`` at 0) and ``shift`` (both clocks at 10 ns from one tester source, in phase, ``scan_en`` and ``test_mode`` at 1).
- Full scan in 12 chains balanced to one flop, inserted after placement by our own script. After the clock tree each chain is reordered by clock leaf, with the same flops, ends and lockup latches, so that few scan-in pins see a clock from another leaf. ``scan_en`` has a buffer tree of its own, built at placement (at most 20 SE pins a leaf buffer, repeated trunks into the SRAM band). The scan flop (SDFH) has only an inverted output, so chains invert along their length. A chain that passes from one clock to the other does so through a lockup latch. No chain ends on a synchroniser's first stage. Spare flops are left off the chains until a fix puts one to use (Revisions).
- Register fanout is held to 24 sinks, counted through buffers and inverters, by copies made after global placement rather than in the RTL. A register whose output reaches more than 20 sinks gets copies next to its loads, at most 16 sinks each, with an inverter per copy where the loads took the inverted output. Synchroniser stages are never copied. The copies join the scan chains like any other flop.
- Clock gating: ``kf_clock_gate`` on each pipeline stage's data registers, enabled by the stage's valid (and the predictor's advance), and on the coefficient banks. Every gate takes ``test_mode`` on its test enable.

Floorplan
---------

The outline is a rectangle 3:2 wide at 54% utilization, sized from the synthesized netlist after the scan flop swap. The first placed run with scan had 9,788 um2 of standard cells and 2,247 um2 of SRAM (eight 8.36 x 33.6 um macros), so the core is (9,788 + 2,247) / 0.54 = 22,287 um2, rounded up to 183.17 x 123.12 um on the site and track grid (1.728 um wide, 2.16 um tall steps). The die adds one step on each side, 186.62 x 127.44 um. The RTL is frozen, and with it this outline: the floorplan stage now takes the core size as a constant and stops if the netlist fills it to less than 51% or more than 57%. The frozen RTL's netlist fills 53.4% at the floorplan.

- The eight SRAMs stand along the south edge, flush with the core edge, in four pairs. The left SRAM of each pair is mirrored, so both pin edges face a 14 um channel between them, and the pairs stand back to back. The band is centred, about 123 um wide and 34 um high. Each SRAM has a 2 um halo, and the middle 40% of each channel is blocked, so only the bank's compare, bypass select and the SRAM input hold buffers are placed there. The first placement filled the channels to 29% to 30%, against a limit of 60%.
- The predictor is placed under the state pins in the north-west, the update under the measurement and posterior pins in the north-east, and the resolver, active coefficients and read select between them above the band. The ring node sits on the east edge.
- ``core_clk`` and ``core_rst_n`` enter on the west edge at the south-west corner. Scan and test pins are on the west edge, the ring on the east edge, and the three streams on the north edge in thirds.
- Signals are routed on M2 to M7. The grid has M1 and M2 rails, M5 and M6 straps, M7 straps under the M9 straps, and an M8 and M9 mesh at a 21.6 um pitch whose M9 straps are the block's supply pins. M5 straps cross each SRAM's M4 supply stripes.
- The clock tree target is at most 350 ps insertion and 80 ps skew over every sink, SRAM clock pins included, at every corner.
- Spare cells for metal-only fixes stand in clusters on a grid of about 15.4 um over the standard-cell area, the SRAM channels included, at about 1.5% of the standard-cell area. Their inputs and the spare flops' clock pins are tied low (integration notes, Spare cells).

Clock tree
~~~~~~~~~~

Each clock is built in two parts. The top is our own: a BUFx16f root at the pin, a trunk with a repeater every 90 um to the centre of the clock's gates and flops (weighted by the flops behind each gate), one branch buffer per quadrant, and one tap buffer for each 30 um square of a quadrant's loads. Every clock gate hangs directly on its square's tap, so the gates are at the first level below the trunk. The square's ungated flops sit behind one buffer of their own on the same tap, which matches the gate's delay. Each SRAM gets a buffer beside its clock pins, fed from the nearest tap, so the SRAMs are clocked from the register tree. ``ring_clk`` gets the same top from the east edge, with one quadrant and one tap.

The trunk, centre and branch nets carry a double-width, double-spacing rule and are routed on M6 and M7. Below the taps, the tree builder makes a tree for every gated and ungated leaf net, and those are routed with the signals. The builder balances each listed net on its own but not the nets against each other, so a balancing loop follows. Branches whose latest sink arrives after 330 ps are moved up a level, and a delay buffer goes ahead of a branch whose earliest sink is more than 60 ps before the clock's latest sink, provided its own latest sink stays 40 ps clear of that. Port budgets are then taken from the built tree (the SDC is read again with propagated clocks), and setup and hold are repaired at both corners.

Revisions
---------

Release 2.0 is revision B0, new base layers laid out from its own RTL. Its ``REVISION`` register reads 16'h0010. It holds A1's two functional changes in its RTL, model and testbench, and changes what a core reset near a frame start does to a commit (Clocks, resets and test). A0 and A1 let the core reset clear the acknowledge, so a reset shortly after a swap could cut it into a pulse that the ring node caught or missed by the phase of the two clocks.

Release 1.3 was revision A0, the base layers of A1. Release 1.4 was revision A1, a metal-only fix on A0's base layers, built from spare cells. It made two functional changes: a gate of 0 turns the gate off (Update), and the ring maps a read-only ``REVISION`` register at 0x02 that reads 16'h0001 (Hollyhock-KF interface, Registers). A1's RTL, model, bench and script changes are the patches in ``eco/a1/``, and the fix itself is a script on A0's final database. The patches and scripts run at commit 6b85b71 and no longer run in the build, since B0 holds the changes in its own sources. A1's fix was made as follows.

- Gate off. ``kf_update`` tests its local copy of the gate (``gate_local``, 16 registers, static within a frame) for zero and ORs the result into the gate pass bit at stage 6 of its delay line, ``gate_pass[6] <= gate_pass[5] | (gate_local == 0)``. The term goes into the delay line because the stage-4 compare has the tight timing and the delay line has time to spare.
- ``REVISION``. ``kf_ring_node`` gets a select register of its own, ``select[38]``, loaded at the header on the select registers' gated clock like ``select[0..37]``. In the data phase it is read into bit 0 of the read value, the only bit of 16'h0001 that is set.

The select register was a spare flop. Its clock pin moved from the cluster's tie to the select registers' clock gate, and like every functional flop it was scanned. It joined scan chain 3 between two ring-clock flops, so on A1 chains 3, 8 and 9 held 949 flops and the other nine 948. The scan, view and fanout scripts skip every ``spare_*`` flop by name, and A1's copy of them counted a spare flop whose clock pin was no longer on its tie cell as a functional flop (Plan review, R14). On B0 the select register and the gate-off term are ordinary logic, and every spare cell is free.
