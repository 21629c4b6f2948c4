Hollyhock-KF interface
======================

This note specifies what is seen at the ports and registers of ``hollyhock_kf``, fully enough to verify the block from outside. The arithmetic behind the posteriors and counters is in the Hollyhock-KF specification.

The behaviour described is that of revision B0. Revisions A1 (release 1.4) and A0 (release 1.3) differ in the ``REVISION`` register and in what a core reset does to a commit, and A0 also in the gate rule. Each difference is stated where the rule is given.

Ports
-----

=====================  =====  ==========  ========  ===================================================
port                   dir    width       clock     use
=====================  =====  ==========  ========  ===================================================
``core_clk``           in     1                     core clock, 1.125 GHz
``core_rst_n``         in     1           async     core reset, active low
``state_tdata``        in     64          core_clk  previous frame's posterior, state word
``state_tvalid``       in     1           core_clk
``state_tready``       out    1           core_clk
``state_tlast``        in     1           core_clk  last cell of a stripe row
``state_tuser``        in     2           core_clk  [0] first cell of a stripe, [1] first cell of a frame
``meas_tdata``         in     24          core_clk  measurement word
``meas_tvalid``        in     1           core_clk
``meas_tready``        out    1           core_clk
``meas_tlast``         in     1           core_clk  last cell of a stripe row
``meas_tuser``         in     2           core_clk  as on the state stream
``post_tdata``         out    64          core_clk  posterior, state word
``post_tvalid``        out    1           core_clk
``post_tready``        in     1           core_clk
``post_tlast``         out    1           core_clk  last cell of a stripe row
``post_tuser``         out    2           core_clk  as on the state stream
``ring_clk``           in     1                     register ring clock, 100 MHz
``ring_rst_n``         in     1           async     ring reset, active low
``ring_in_valid``      in     1           ring_clk
``ring_in_data``       in     16          ring_clk
``ring_out_valid``     out    1           ring_clk
``ring_out_data``      out    16          ring_clk
``scan_en``            in     1                     scan shift enable, 0 in functional mode
``test_mode``          in     1                     clock gate test enable, 0 in functional mode
``scan_in``            in     12                    scan chain inputs
``scan_out``           out    12                    scan chain outputs
=====================  =====  ==========  ========  ===================================================

Every output leaves a register. Every input reaches registers through a few gates at most and never a clock gate's enable. A stream's ``tvalid`` and ``post_tready`` select the next value of the handshake counters and of the port's data registers, which therefore load in the same edge as the transfer. ``tuser[1]`` comes only with ``tuser[0]``. ``scan_out`` is driven low in the RTL and joined to the chains after placement.

The top has one parameter, ``WINDOW_ROWS``, the window depth in stripe rows (8 as delivered). The splat reach, in rows up or down, is ``REACH = (WINDOW_ROWS - 2) / 2`` rounded down, which is 3 at eight rows.

Streams
-------

All three streams are AXI4-Stream. A beat transfers at a rising ``core_clk`` edge at which both ``tvalid`` and ``tready`` are high. Each stream carries stripes in the same order. A stripe is ``height`` rows of 128 cells, each row sent from column 0 to 127, rows from 0 to ``height - 1``. A frame is one or more stripes, and the first stripe of a frame starts with a beat whose ``tuser`` is 3.

The block keeps its own column, row and stripe counts and does not depend on ``tlast`` or ``tuser`` except at a stripe start. A state or measurement beat whose ``tlast`` or ``tuser`` disagrees with these counts is counted as a framing error and is otherwise processed as the counts say. The measurement's column field is checked the same way and a mismatch is counted as a column mismatch. The posterior stream's ``tlast`` and ``tuser`` come from the block's counts.

- At a stripe start the expected ``tuser`` is 3 for the first stripe of a frame and 1 otherwise. A state beat at a stripe start with ``tuser[1]`` set starts a frame whatever its ``tuser[0]``, and the measurement stream follows the state stream's frame starts.
- A beat counts at most one framing error, however many of its sideband bits are wrong. A measurement beat can count a framing error and a column mismatch together.
- Every event caused by a frame's beats counts in that frame. The drain rules keep the frames apart, so the attribution is exact.

State stream
~~~~~~~~~~~~

- The first beat of a stripe is admitted only after the last measurement beat of the previous stripe has transferred.
- A first beat with ``tuser[1]`` set starts a frame. It is admitted only after the update pipeline is empty and a coefficient commit is pending. The block then swaps the coefficient banks and takes the counter snapshot in one cycle (Coefficient swap). A frame start is counted in ``WAIT`` if no commit is pending when its beat is at the port and the update pipeline has emptied behind the previous stripe.
- The first state beat after a core reset starts a frame whatever its ``tuser``.
- ``state_tready`` is registered and backed by a two-entry skid buffer. It falls when the predictor holds a candidate long enough to fill the skid, and after the last beat of every stripe. It rises again once the stripe's last measurement has transferred and, at a frame start, once the commit is pending and the update pipeline is empty (15 cycles after the last measurement). With its beat waiting, a stripe start transfers 4 ``core_clk`` edges after the previous stripe's last measurement, and a frame start whose commit is pending 20 edges after it.

Measurement stream
~~~~~~~~~~~~~~~~~~

The measurements of row ``q`` are accepted only once row ``q`` of the window is complete, that is once every state of source rows up to ``q + REACH`` (up to the stripe's last row) has been predicted and resolved. In steady state the measurement stream runs about ``REACH + 1`` rows and the predictor's latency behind the state stream. The DMA must be able to supply them at that offset.

Posterior stream
~~~~~~~~~~~~~~~~

One posterior leaves for every measurement, in the same order. With ``post_tready`` held high and no earlier posterior waiting in the output queue, the posterior of a measurement transfers exactly 15 ``core_clk`` edges after the measurement, for every cell. Otherwise it leaves behind the posteriors ahead of it. ``post_tvalid`` and ``post_tdata`` hold while ``post_tready`` is low. The posteriors sit in an output queue, and ``meas_tready`` is held low while the queue could not take every beat already in flight, so back-pressure on the posterior port holds the measurement port.

Throughput
~~~~~~~~~~

With both input streams valid in every cycle and ``post_tready`` high, one posterior leaves per cycle from the first to the last posterior of each stripe, for any motion within the splat reach and any collisions. A stripe start costs the drain of the previous stripe (the last ``REACH + 1`` rows and the pipelines), and a frame start also costs the update pipeline's latency.

Register ring
-------------

The register ring is a chain of nodes on ``ring_clk``. A word sampled on ``ring_in_*`` at one ``ring_clk`` edge is driven on ``ring_out_*`` after the next edge, so the next node samples it two edges after this one. A message is two words, a header and a data word, each marked by ``ring_in_valid``. The words of a message may be separated by idle cycles, but no other word may come between them.

=====  ======  ===============================================================
bits   field   use
=====  ======  ===============================================================
15     write   1 for a write, 0 for a read
14     done    0 from the initiator, set to 1 by the node that performed the access
13:8   node    node number, ``RING_NODE_ID`` (6'h15) for this block
7:0    addr    register address
=====  ======  ===============================================================

A message for another node is forwarded unchanged. For a message to this node:

- A read of a mapped address is forwarded with ``done`` set and the data word replaced by the value that the register holds as the data word passes the node. A read of an unmapped address is forwarded unchanged.
- A write to a writable address is performed and forwarded with ``done`` set. A write that is refused (a shadow write while a commit is pending, or a ``CONTROL`` write while a commit is not allowed) or a write to a read-only or unmapped address is forwarded unchanged, with ``done`` clear.
- The node decides ``done`` at the header, before the data word arrives, so a write to ``CONTROL`` is refused while a commit is not allowed, whatever its bit 0. An accepted write to ``CONTROL`` with bit 0 clear changes nothing.

Registers
~~~~~~~~~

Unused bits read as 0 and are ignored on write. The shadow registers have no reset value and must be written before the first commit. The snapshot and the counter copy have no reset value either, so the counter registers are undefined until the ring node sees the first frame start's acknowledge.

==========  ==============  ======  ================================================================
address     name            access  contents
==========  ==============  ======  ================================================================
0x00        ``ID``          R       16'h4B46
0x01        ``CONTROL``     R/W     write bit 0 = 1: commit. Read: bit 0 commit pending, bit 1 acknowledge seen
0x02        ``REVISION``    R       16'h0010 on B0: bits 7:4 base-layer revision (1 = B), bits 3:0 metal revision (0). 16'h0001 on A1, unmapped on A0
0x10-0x1F   ``TRANSFORM``   R/W     shadow ``a[0][0] a[0][1] a[0][2] t[0] ... b[0] b[1] b[2] b[3]``
0x20        ``ORIGIN``      R/W     shadow ``origin`` [11:0]
0x21        ``STRIDE``      R/W     shadow ``stride`` [11:0]
0x22        ``HEIGHT``      R/W     shadow ``height`` [11:0]
0x23        ``GATE``        R/W     shadow ``gate`` [15:0], Q8.8. 0 turns the gate off (Gate)
0x24        ``Q11``         R/W     shadow ``q11`` [11:0]
0x25        ``Q22``         R/W     shadow ``q22`` [11:0]
0x26        ``P22_INIT``    R/W     shadow ``p22_init`` [11:0]
0x27        ``EPOCH``       R/W     shadow ``epoch_current`` [0], ``epoch_previous`` [1]
0x30        ``STALE``       R       states not predicted (epoch not ``epoch_previous``)
0x31        ``DROP_W``      R       states dropped by the projection (w out of range)
0x32        ``DROP_EDGE``   R       candidates off the stripe's columns or rows
0x33        ``DROP_REACH``  R       candidates beyond the splat reach
0x34        ``COLLISION``   R       candidates whose target entry was occupied
0x35        ``GATE_FAIL``   R       restarts after a failed gate
0x36        ``RESTART``     R       restarts of an empty entry
0x37        ``NO_MATCH``    R       measurements with confidence 0
0x38        ``COLUMN``      R       measurement column mismatches
0x39        ``FRAMING``     R       state and measurement framing errors
0x3A        ``WAIT``        R       frame starts that waited for a commit
0x3B        ``FRAMES``      R       frame starts since the core reset, wrapping
==========  ==============  ======  ================================================================

The counters at 0x30 to 0x3A count events between two frame starts and saturate at 65535. An event in the cycle of a swap, and a frame start's own wait, count in the frame that is ending. At each frame start the block copies them into a snapshot and clears them. The ring reads a copy of that snapshot, taken when the ring node sees the frame start's acknowledge. So after the acknowledge of frame F's start, the registers hold the counts of frame F - 1 (and ``FRAMES`` the number of frames started before frame F).

On A0, 0x02 is unmapped, so a read of it is forwarded unchanged with ``done`` clear. A write to 0x02 is refused on every revision (forwarded unchanged, ``done`` clear). Software tells the revisions apart by a read of 0x02, which B0 answers with ``done`` set and 16'h0010, and A1 with 16'h0001.

Gate
~~~~

A measurement with confidence above 0 that meets an occupied entry updates the track if it passes the gate of the active coefficient set, and otherwise restarts it and is counted in ``GATE_FAIL``. A non-zero gate passes when ``16*y*y <= gate*S``, with the innovation ``y`` and its variance ``S`` as the Hollyhock-KF specification defines them (Update). A gate of 0 turns the gate off. Every such measurement then updates its track, and ``GATE_FAIL`` does not count. The outcomes of confidence 0 and of an empty entry do not depend on the gate.

On A0 a gate of 0 passes only ``y = 0``, so nearly every track restarts and ``GATE_FAIL`` counts each restart.

Coefficient swap
~~~~~~~~~~~~~~~~

Every frame needs its own committed coefficient set. The ring writes the shadow registers and then writes ``CONTROL`` bit 0, which sets the commit flag. A four-phase handshake then runs between the clocks.

#. The commit flag is set. ``CONTROL`` bit 0 reads 1.
#. The core sees the synchronised flag. When a frame start is at the head of the state stream and the update pipeline is empty, it swaps: it copies the shadow bank into the active bank, copies the counters into the snapshot and clears the counters. The frame start's first beat transfers 4 edges after the swap (3 for the first frame start after a core reset), and the acknowledge rises 11 edges after the swap unless a core reset comes first (Resets).
#. The ring node sees the synchronised acknowledge, clears the flag and copies the snapshot into its read registers.
#. The core sees the flag low and lowers its acknowledge. ``CONTROL`` bit 1 reads 0 again once the ring node sees it low. A core reset does not lower a raised acknowledge.

A commit is allowed only while both the flag and the seen acknowledge are low. Shadow writes are refused while the flag is set, so the core always copies a stable bank. The active bank and the snapshot change only at a swap, so the ring's copy never meets a change.

Resets
------

Each reset is asynchronous at its pin, synchronised into its own clock by two flops and distributed through registered levels as a synchronous reset. Port handshake registers are cleared straight from the synchroniser and are released only after the last level has released, so no port accepts a transfer while the logic behind it is in reset.

=====================  ===========================================================================
item                   rule
=====================  ===========================================================================
``core_rst_n``         at least 16 ``core_clk`` cycles low, with ``core_clk`` running
``ring_rst_n``         at least 16 ``ring_clk`` cycles low, with ``ring_clk`` running
core ports closed      no transfer on the state, measurement or posterior port completes at the 5th ``core_clk`` edge after ``core_rst_n`` falls or later, until the reset is released
ring port closed       ``ring_out_valid`` is low from the 4th ``ring_clk`` edge after ``ring_rst_n`` falls, and ring words arriving from then on are dropped
core ports open        ``post_tvalid`` stays low and ``state_tready`` rises only after the window clear (128 cycles) that follows the release
ring port open         a ring word is accepted from the 8th ``ring_clk`` edge after ``ring_rst_n`` rises. Earlier words may be dropped, so a message must lie wholly before or wholly after the opening, and the initiator sends nothing from the 3rd to the 7th edge
=====================  ===========================================================================

A core reset alone returns every core register but the snapshot and the acknowledge (Coefficient swap) to its reset state: streams, pipelines, window (cleared after the release), output queue and counters. The snapshot keeps its contents until the next swap reloads it, because clearing it could meet the ring's copy. The ring node is unaffected. The active coefficient set is marked absent, so the first frame after the reset starts only on a pending commit.

A core reset near a frame start either leaves the commit pending or consumes it. The outcome depends only on the ``core_clk`` edge after which ``core_rst_n`` falls, counted from edge T at which the frame start's first beat transfers (the swap is at edge T - 4). For the first frame start after a core reset the swap is at T - 3, and every edge in the table is one later. The one-edge band between the two outcomes is the resolution of the reset synchroniser.

============================================  ===============================================================
``core_rst_n`` falls                          commit
============================================  ===============================================================
before edge T + 4                             stays pending. ``CONTROL`` reads 1 after the reset, the ring node copies no snapshot, and the first frame after the reset takes the same set without a new commit
between edges T + 4 and T + 5                 stays pending or is consumed
after edge T + 5                              consumed. The acknowledge rises at edge T + 7 and the handshake completes. ``CONTROL`` reads 0 after it, and the first frame after the reset waits for a new commit
============================================  ===============================================================

A commit that the core has not swapped in stays pending, as does one whose frame start's beat was waiting at the port while the reset fell and never transferred. A core reset in no case withdraws a pending commit.

On A0 and A1 the core reset's leaves cleared the acknowledge, so a core reset within a few cycles after a swap either consumed the commit or left it pending by the phase of the two clocks.

A ring reset alone clears the ring node's message state, its commit flag and its view of the acknowledge. The shadow registers and the counter copy keep their contents. The commit flag and the view of the acknowledge are cleared at the 6th ``ring_clk`` edge after ``ring_rst_n`` falls. The core sees the flag through a two-flop synchroniser, and a commit that it takes up to the 2nd ``core_clk`` edge after that ``ring_clk`` edge stands. Its snapshot is copied only if the acknowledge rises while the flag is still set and the ring node sees it by the 5th ``ring_clk`` edge. A commit that the core has not taken by the 2nd ``core_clk`` edge is withdrawn, so the next frame start waits for a new commit. The 3rd ``core_clk`` edge is a one-edge band in which either outcome is possible, by the resolution of the synchroniser. Words on the ring during the reset are lost, and a message cut by it may be forwarded damaged. The core domain is unaffected, and a frame in progress completes.

Both resets together return every register that has a reset value to it. They may be released in either order.

Every handshake output, ``post_tlast`` and ``post_tuser`` are known from the edge at which the port closes. ``post_tdata`` and ``ring_out_data`` have no reset and are undefined until the first posterior or ring word, and they must be read only while their valid is high.

Where requests meet
-------------------

=================================================  ==========================================================================
requests                                           outcome
=================================================  ==========================================================================
two candidates to one window entry                 applied in source order. The later one wins if its disparity is greater or equal, and each one that meets an occupied entry is counted as a collision
an update clear and a splat write to one entry     cannot meet. A splat to row ``t`` waits until the update has finished row ``t - WINDOW_ROWS``, and the bank's bypass orders the clear before any later write
a shadow write and the frame-start swap            a shadow write while a commit is pending is refused (``done`` clear), so the swap copies a stable bank
a commit and an acknowledge still high             the commit is refused until the seen acknowledge is low
a counter read and the copy of a new snapshot      the read returns the value before the copy if both fall on one ``ring_clk`` edge
a frame start and no committed set                 the frame start waits at the state port and is counted
=================================================  ==========================================================================
