Core reset and the coefficient commit
=====================================

On A0 and A1 a core reset that fell shortly after a swap, or while a frame start waited at the state port, consumed the pending commit in some tries and left it in others. The interface promised that such a commit stays pending. The first frame after the reset then waited at the state port for a commit that the driver believed was still there.

Cause
-----

``kf_coeff`` cleared its acknowledge from its core reset leaf, which ``kf_reset_tree`` asserts five ``core_clk`` edges after the pin (two synchroniser stages and three levels). A reset after a swap therefore cut the four-phase acknowledge into a pulse of 2 to 10 ns. ``kf_ring_node`` samples the acknowledge through ``kf_sync`` on ``ring_clk`` (10 ns), and any rise that it caught cleared the commit flag and copied the snapshot, although the core was in reset and marked its set absent. Whether the pulse was caught depended on the phase of the two clocks. The scheduler's phase machine is cleared by the same late leaf, after the port reset has closed the state port, so it could still swap for a frame start whose beat never transferred.

The bench's core reset after a commit (``reset_core``) accepted both outcomes and logged a consumed commit as taken before the reset, so it could not fail.

Fix
---

The acknowledge now rises 11 edges after the swap, through a 9-stage delay line (``taken``) that the port reset clears. The port reset is the synchroniser's output, high from the second or third edge after the pin until one edge after the leaves release. A reset that reaches the synchroniser before the acknowledge is due cancels it, so the commit stays pending. A raised acknowledge is not cleared by the core reset and falls only after the commit flag, so the ring node never sees a cut pulse. ``commit_pending`` stays low while the delay line runs, so one commit serves one swap.

A frame start that follows a stripe transfers 4 edges after its swap (edge T), and the first frame start after a core reset 3 edges after it, because the previous stripe's ``port_done`` holds the port closed through the set-up cycle. The first version of the fix (237ac9c) raised the acknowledge at 10 edges and was written from the second kind only. The review of that version showed, with a probe bench, that a reset falling 3 cycles after the transfer of the first kind then fell in the synchroniser's band. At 11 edges (abb5f50), for a frame start that follows a stripe:

====================================  =====================================================
``core_rst_n`` falls                  commit
====================================  =====================================================
before edge T + 4                     stays pending
between edges T + 4 and T + 5         either, by the resolution of the reset synchroniser
after edge T + 5                      consumed, the acknowledge rising at T + 7
====================================  =====================================================

For the first frame start after a core reset every edge is one later. 11 edges is the least at which every reset falling within 2.7 ns (three cycles) after the transfer keeps the commit.

Test
----

``reset_core`` now aims the reset pin at each edge from T - 6 to T + 7 of a first frame start after a reset, and 14 to 25 edges after a stripe's last measurement with the next frame start waiting and its commit pending. Each trial is at a random point of the ``core_clk`` cycle and a random ring phase, with the reset at its 16-cycle minimum. After the window clear it reads ``CONTROL``, checks it against the table (either outcome only in the band), checks that no snapshot was copied where the commit stays pending, and runs the first frame after the reset, which must start without a new commit and match the model, or wait and be counted in ``WAIT``.

===================================================================  ==============================================
RTL                                                                  ``reset_core``, seed 5
===================================================================  ==============================================
A1's handshake (``kf_coeff.sv`` and ``hollyhock_kf.sv`` of 6b85b71)  BENCH FAIL, 10 errors (seeds 1 to 6: 10 to 13)
delay line and acknowledge gated by the leaf reset                   BENCH FAIL, 4 errors
acknowledge at 3 edges                                               BENCH FAIL, 10 errors
B0 (abb5f50)                                                         BENCH PASS
===================================================================  ==============================================

One of A1's failures::

    ERROR at 27766.106 ns: core reset after edge T-2 of frame 1's start: commit consumed, expected pending
    ERROR at 188976.106 ns: core reset after edge T+4 of frame 0's start: commit consumed, expected pending
    BENCH FAIL: 10 errors

A1 also consumed the commit when the reset fell 14 edges after the last measurement, with the next frame start's beat never transferred. All twelve runs pass on B0 in 10.1 s together, ``reset_core`` in 3.1 s (0.6 s before).

Not covered
-----------

- RTL simulation resolves the synchroniser the same way every time, so the band always comes out as pending, and the test passes with the 10-edge version too. The band absorbs the difference.
- Each offset gets one trial a run, at one random phase, with seed 5.
- A frame start that follows a stripe and waits for a late commit is not among the trials, whose commits are always pending.
- Where the previous trial consumed its commit and the next reset came before any frame 1 started, the counter copy already equals the snapshot, so the check that no snapshot was copied cannot see a wrong copy.
- A ring reset after a swap and before the acknowledge has no run of its own. Its edges in the interface were measured with a probe bench outside the repository.
