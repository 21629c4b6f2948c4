Mutants
=======

``signoff run --only mutants`` draws 30 mutants over all modules and 20 in control logic. The first run on the RTL of 6a91426 caught 25 of 30 (the bar is 26) and 17 of 20. We answered the survivors with better cases and no change to the RTL.

- ``kf_predict`` disparity operand bit 10 inverted survived because no case had disparity terms in the x, y and w rows and few disparities reached 64 px. The ``collisions`` and ``random`` cases now carry lateral, vertical and forward motion with its parallax terms, and disparities over the full 13-bit range. The mutant is caught by ``test=stream,case=collisions``.
- No case saturated a counter. The ``drops`` case now has a 520-row stripe in which every state is stale and every measurement has confidence 0, a wrong column and a wrong ``tlast``, so STALE, NO_MATCH, COLUMN and FRAMING read 65535. A scratch copy with wrapping counters fails that run. It also has a one-row frame that drives x and y past their clamps.

The run on 7f0929f with the new cases caught 26 of 30 and 17 of 20 (1,058 s on six threads). Coverage rose to 99.5% of lines and 98.8% of branches. These survivors remain, each shown unobservable by reasoning over the RTL and, where noted, by a scratch probe:

=======================================================  ============================================================
survivor                                                  why no input shows it
=======================================================  ============================================================
``kf_update`` ``rate_sum[5]`` stuck at 1 in ``> 2047``    bit 5 takes no part in the compare of a 16-bit value with 2047
``kf_predict`` ``y_shifted[5]`` in ``< -131072``          bit 5 takes no part in the compare with -2**17
``kf_sched`` ``available_stay[4]`` stuck at 0             the hold keeps the count at most 11 (a probe saw at most 10)
``kf_sched`` ``phase == SETUP`` forced for the last row   height changes only at a swap, which is always followed by SETUP
``kf_coeff`` counter write index bit 1 inverted          the target counter is written in the same cycle by its own process
``kf_coeff`` WAIT's saturating write forced               WAIT counts at most one wait a frame and restarts at each swap
``kf_coeff`` ``~acknowledge`` forced in commit_pending    the window lasts about 35 core cycles, a frame at least 144
=======================================================  ============================================================

Not run: gate-level simulation, whose runs are longer on the larger ``drops`` case.

Revision B0
-----------

On B0's sources (ec3fd7f: the acknowledge delay line in ``kf_coeff`` and the new ``reset_core`` trials), ``signoff run --only lock,design,bench,coverage,mutants -j 4`` caught 26 of 30 and 18 of 20 in 577 s, with coverage at 3 of 3. The survivors are ``rate_sum[5]``, ``y_shifted[5]`` and ``available_stay[4]`` of the table above and ``normalized[77]`` (runs/idle_registers.rst) in the draw over all modules, and ``phase == SETUP`` and ``~acknowledge`` in ``commit_pending`` of the table above in the control draw. The ``~acknowledge`` term still matters only while the acknowledge is high and the flag not yet seen low, about 25 to 40 cycles from the 11th edge after a swap, and the next frame start comes at least 144 cycles after it.
