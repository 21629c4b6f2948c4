Placement runs
==============

Every run is ``make place`` on the full design at eight window rows: ORFS synthesis, our floorplan (3:2 at 54%), power grid and placement stages, four threads. Timing is setup at SS with ideal clocks and placement parasitics, 5% OCV and 27 ps uncertainty, before any ``repair_timing``.

=======  ===================================  ======  =========  ===========  ===================
run      RTL and flow                          scan    WNS ps     TNS ps       cells (util.)
=======  ===================================  ======  =========  ===========  ===================
place-1  RTL before the predictor rework       no      -35        -768         65,575 (54%)
place-2  predictor rounding add in one stage   no      -453       -34,452      65,294 (55%)
place-3  6a91426 plus stage splits             no      +7.7       0            65,984 (53%)
place-4  same RTL, scan scripts mid-edit       yes     -62.9      -263         66,425 (54%)
place-5  7f0929f, local gate copy              no      +6.2       0            66,100 (54%)
place-6  7f0929f, scan stitched                yes     -11.67     -22.48       67,274 (55%)
place-7  260d306, register copies, frozen     yes     -20.18     -76.53       67,327 (55%)
=======  ===================================  ======  =========  ===========  ===================

Place-2 failed on a new path inside ``kf_predict``, from ``weight_mantissa`` to ``weighted_piece`` through about 24 logic levels, after the rounding add of the divide's products had been folded into the product stage::

    u_predict/weight_mantissa[33]$_DFF_P_ -> u_predict/weighted_piece[143]$_DFF_P_   -453.19 slack (VIOLATED)

The predictor was given one more stage (latency 14 to 15), with the rounding add split over two stages, and place-3 met timing.

Place-4 was the first run with scan flops. Its worst paths all started at the gate coefficient::

    u_coeff/gate[15]$_DFF_P_ -> u_update/threshold_piece[66]$_DFF_P_   -62.89 slack (VIOLATED)

The coefficient bank sits between the predictor and the update, so the gate threshold crossed half the block and entered a multiplier in the same cycle. ``kf_update`` now registers a local copy first. The coefficient is static within a frame and the update pipeline is empty at every swap, so the cycle of lag is never seen, and the bench passes unchanged. This run also stitched its chains before the pins were placed, which scrambled the block placement.

Place-6 is the reference placement (build/flow/place.odb). With scan flops, clock gates, OCV and uncertainty in, it misses by 11.67 ps, within the 5% (44 ps) asked of this stage. The SDFH scan flop costs about 18 ps a path (28.6 ps setup against 16.4 ps for DFFHQN, and 5.7 ps later arrival). The five worst paths all run from the ``meas_tvalid`` port through the scheduler into the resolver's release window::

    meas_tvalid -> u_splat/release_window[1]$_SDFFE_PP1P_   -11.67 slack (VIOLATED)
    meas_tvalid -> u_splat/release_window[2]$_SDFFE_PP1P_    -8.39 slack (VIOLATED)

That input does not meet a register first, which the plan requires of every port. It stays open for the next RTL change.

Other figures of place-6: core 183.17 x 123.12 um (die 186.62 x 127.44 um), 10,390 SDFH flops in 12 chains of 865 and 866 with two lockup latches, SLVT 16.2% of cells, channel fill beside the SRAMs 28.7% to 29.9%. ``make check`` passes 27 of 27 and ``signoff run --early`` on the database passes lock, placement, exceptions, constrained and sdc in both modes.

Not yet run: ``repair_timing``, the tree on the scan database, routing, hold at FF.

Place-7 is the first run on the frozen RTL (commit 260d306), now at eight threads. The port valid and ready signals no longer reach any clock-gate enable, and 970 register copies hold every register output to 21 sinks or fewer (runs/register_fanout.rst). The ``meas_tvalid`` paths are gone from the worst list. The worst path is now a copy of a predictor weight register placed at the centre of its loads, away from its own input::

    u_predict/weight_magnitude[8]$_DFF_P__copy1_1 -> u_predict/weighted_piece[90]$_DFF_P_   -20.18 slack (VIOLATED)
    post_tready -> u_output_queue/read_pointer[0]$_SDFFE_PP0P__copy1_15                      -4.72 slack (VIOLATED)

Both are left to the repair after the clock tree. Chains are 946 and 947 flops, with both lockup latches inside one chain, and ``make check`` passes 27 of 27. Two runs of ``make place`` from the same floorplan at eight threads gave byte-identical databases.

