Runs
====

Each row is one run of the flow on the full design. WNS and TNS are setup at the SS corner from ``place.tcl``'s report (ideal clocks, placement parasitics, 5% OCV, 27 ps uncertainty), area is ``report_design_area``. Hold, overflow and DRC are blank until a run reaches the tree and routing. The records beside this file explain the runs that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - scan
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - area um2 (util.)
     - record
   * - place-1
     - before the predictor rework
     - placement
     - no
     - -35
     - -768
     -
     -
     -
     - 11,001 (54%)
     - placement.rst
   * - place-2
     - predictor rounding in one stage
     - placement
     - no
     - -453
     - -34,452
     -
     -
     -
     - 11,100 (55%)
     - placement.rst
   * - place-3
     - 6a91426 with predictor and update splits
     - placement
     - no
     - +7.7
     - 0
     -
     -
     -
     - about 11,300 (54%)
     - placement.rst
   * - place-4
     - same, scan scripts mid-edit
     - placement
     - yes
     - -62.9
     - -263
     -
     -
     -
     - 12,102 (54%)
     - placement.rst
   * - place-5
     - 7f0929f (local gate copy)
     - placement
     - no
     - +6.2
     - 0
     -
     -
     -
     - 11,317 (54%)
     - placement.rst
   * - place-6
     - 7f0929f
     - placement
     - yes
     - -11.67
     - -22.48
     -
     -
     -
     - 12,329 (55%)
     - placement.rst
   * - cts-trial
     - 7f0929f, before scan
     - trial tree
     - no
     - -82.6
     - -1,548
     - -71.4 (FF)
     -
     -
     -
     - clock_tree_trial.rst
   * - place-7
     - 260d306 (frozen RTL, register copies)
     - placement
     - yes
     - -20.18
     - -76.53
     -
     -
     -
     - 12,492 (55%)
     - placement.rst, register_fanout.rst
   * - layout-1
     - 7f0929f placement (place-6)
     - GDS, ECO unfinished
     - yes
     - +19.2
     - 0
     - -17.3 (SS), -19.2 (FF)
     - 0
     - 3
     - 13,172 (59%)
     - layout.rst
   * - layout-2
     - 820b5a5
     - detailed route, stopped
     - yes
     - -21.7 (global route)
     - -50.5
     - -2.5 (global route)
     - 0
     - 181 (stopped)
     - 13,549 (60%)
     - layout.rst
   * - layout-3
     - 820b5a5
     - GDS and ECO
     - yes
     - +1.5 (sign-off)
     - 0
     - +4.6 func, -63.2 shift (sign-off)
     - 0
     - 0 (router and deck, after the ECO)
     - 13,484 (60%)
     - layout.rst, signoff.rst
   * - layout-4
     - b96221b, scripts of effc660
     - final stage; ECO stopped (DRT-1231)
     - yes
     - +26.1 (final, extracted)
     - 0
     - -8.1 func, -11.9 shift (final, extracted)
     - 0
     - 0 (router, before the ECO)
     - 13,556 (60%, global route)
     - closure.rst
   * - layout-5
     - b96221b, scripts of 6dbf2ae, clean make signoff
     - GDS, ECO, views and sign-off
     - yes
     - +22.2 (sign-off)
     - 0
     - +4.1 (sign-off, both modes)
     - 0
     - 0 (router, and deck in 50 of 247 windows)
     - 13,224 (59%)
     - signoff.rst, closure.rst
   * - layout-6
     - b96221b, scripts of aaa6953 (clock gates by channel), make signoff at 6 threads
     - GDS and ECO; stopped before the views to free memory for layout-7's sign-off
     - yes
     - -108.3 (place), +18.7 (final, extracted)
     - 0
     - -7.3 (final, extracted, before the ECO)
     - 0
     - 0 (router)
     - 13,234 (59%, final)
     - closure.rst
   * - layout-7
     - b96221b, scripts of b31c0b7 (synthesis keeps every register), make signoff at 8 threads
     - GDS, ECO, views and sign-off
     - yes
     - +3.2 (place), +19.1 (sign-off)
     - 0
     - +3.5 (sign-off, shift FF)
     - 0
     - 0 (router, and deck in 50 of 247 windows)
     - 13,548 (60%)
     - signoff.rst, closure.rst
   * - layout-8
     - b96221b, scripts of 5c46a7c (enable nets, no copies of tied registers), make signoff at 8 threads
     - GDS, ECO, views and sign-off
     - yes
     - +3.2 (place), +15.5 (sign-off)
     - 0
     - +4.2 (sign-off, FF)
     - 0
     - 0 (router, and deck in 50 of 247 windows)
     - 13,548 (60%)
     - signoff.rst
   * - layout-9 (release 1.1)
     - b96221b, scripts of b26b2cf (ECO slew margin), clean make signoff at 8 threads
     - GDS, ECO, views and sign-off
     - yes
     - +3.2 (place), +17.3 (sign-off)
     - 0
     - +4.1 (sign-off, FF, both modes)
     - 0
     - 0 (router, and deck in 50 of 247 windows)
     - 13,562 (60%)
     - signoff.rst, closure.rst
   * - layout-10
     - 3dd2d85 (no register for the zero fraction bits), scripts of 2493d1a, clean make signoff at 8 threads
     - GDS, ECO, views and sign-off
     - yes
     - -16.1 (place, at post_tready), +26.8 (sign-off)
     - -189.6 (place), 0
     - +4.0 (sign-off, FF, both modes)
     - 0
     - 0 (router, and deck in 50 of 247 windows)
     - 13,573 (60%)
     - signoff.rst, closure.rst
   * - layout-11 (release 1.2)
     - 3dd2d85, scripts of d941536 (rtl_synth step), clean make signoff at 8 threads
     - GDS, ECO, views and sign-off; byte-identical database to layout-10
     - yes
     - -16.1 (place, at post_tready), +26.8 (sign-off)
     - -189.6 (place), 0
     - +4.0 (sign-off, FF, both modes)
     - 0
     - 0 (router, and deck in 50 of 247 windows)
     - 13,573 (60%)
     - signoff.rst
   * - place-pins
     - 3dd2d85 (layout-11's synthesis), signal pins fixed from the pin plan, one global pass, 4 threads
     - placement
     - yes
     - -39.7 (at scan_out[10]), functional paths +9.5 or better
     - -47.6
     -
     -
     -
     - 12,772 (57%)
     - pins.rst
   * - spare-1
     - 3dd2d85 (layout-11's synthesis, floorplan and grid), spare cells added, place and ECO at 4 threads
     - GDS and ECO; sign-off checks on the final database, not the full run
     - yes
     - -15.9 (place), +28.4 (sign-off)
     - -185.2 (place), 0
     - +4.2 (sign-off, FF, both modes)
     - 0
     - 0 (router)
     - 12,933 (57%, place)
     - spare_cells.rst
   * - layout-12
     - RTL without idle registers, pins from the pin plan, spare cells; scripts of f6e06e7, clean make signoff at 8 threads
     - GDS, ECO, views and sign-off
     - yes
     - -28.7 (place), +21.0 (sign-off)
     - -413.0 (place), 0
     - -0.4 (sign-off, FF, SRAM bank 2 write enable)
     - 0
     - 0 (router, and deck in 50 of 247 windows)
     - 13,562 (60%)
     - signoff.rst
   * - layout-13
     - as layout-12; scripts of e2fedd3 (leaves within 35 um, leaf slew on legal places, ECO hold to 10 ps), clean make signoff at 8 threads
     - GDS, ECO, views and sign-off
     - yes
     - -28.7 (place), +18.0 (sign-off)
     - -413.0 (place), 0
     - -0.6 (sign-off, FF, SRAM bank 2 write enable)
     - 0
     - 0 (router, and deck in 50 of 247 windows)
     - 13,552 (60%)
     - signoff.rst
   * - layout-14 (release 1.3, run of record)
     - as layout-12; scripts of 2beea06 (ECO judges split nets on estimates), clean make signoff at 8 threads
     - GDS, ECO, views and sign-off; identical to layout-13 up to the ECO
     - yes
     - -28.7 (place), +18.0 (sign-off)
     - -413.0 (place), 0
     - +2.1 (sign-off, shift FF), +8.6 (func FF)
     - 0
     - 0 (router, and deck in 50 of 247 windows)
     - 13,553 (60%)
     - signoff.rst
   * - a1-1 (trial)
     - A1 patches of 76c7288, metal fix on layout-14's final database at 8 threads
     - metal fix and detailed route of the touched nets; equiv, slack, electrical, structure and frozen
     - yes (spare flop on chain 3)
     - +18.0 (sign-off checks run, unchanged)
     - 0
     - +2.1 (shift FF, unchanged)
     - 0
     - 0 (router)
     - 13,553 (60%)
     - a1_metal_fix.rst
   * - layout-15 (A0 of release 1.4)
     - as layout-14; scripts of 76c7288, clean make signoff at 8 threads
     - GDS, ECO, views and sign-off; every sign-off figure equal to layout-14's, views equal to release 1.3's manifest
     - yes
     - -28.7 (place), +18.0 (sign-off)
     - -413.0 (place), 0
     - +2.1 (sign-off, shift FF), +8.6 (func FF)
     - 0
     - 0 (router, and deck in 50 of 247 windows)
     - 13,553 (60%)
     - signoff.rst
   * - a1-2 (release 1.4, run of record)
     - A1 patches of 76c7288, metal fix on layout-15's final database, same make signoff
     - metal fix, A1 checks, views and sign-off
     - yes (spare flop on chain 3)
     - +8.7 (sign-off)
     - 0
     - +2.0 (shift FF), +5.7 (func FF) (sign-off)
     - 0
     - 0 (router, and deck in 50 of 247 windows)
     - 13,553 (60%)
     - a1_metal_fix.rst
   * - a1-3 (trial)
     - A1 patches of 1859788, held-layer route of the changed nets on M2 to M5, on a copy of layout-15's final database at 8 threads
     - route: 1 violation after the first round; a second round in the same session stopped at DRT-0218
     - yes (spare flop on chain 3)
     - -
     - -
     - -
     - 0
     - 1 (router)
     - 13,553 (60%)
     - a1_metal_fix.rst
   * - a1-4 (trial)
     - as a1-3, each round in a session of its own, splice into the patched database
     - route clean in the second round; ``make a1_endpoints`` failed on 2 endpoints
     - yes (spare flop on chain 3)
     - +12.1 (touched endpoint, flow's extraction)
     - 0
     - +8.0 (func FF, touched endpoint)
     - 0
     - 0 (router)
     - 13,553 (60%)
     - a1_metal_fix.rst
   * - a1-5 (trial)
     - as a1-4 with ``A1_TOP_LAYER=M4``
     - stopped at once (FLW-207): an output that the fix rewires has A0 wiring on M5
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - a1_metal_fix.rst
   * - layout-16 (A0 of release 1.5)
     - as layout-14; scripts of 3a92ce1, clean make signoff at 8 threads
     - GDS, ECO, views and sign-off; every sign-off figure equal to layout-14's, views equal to release 1.3's manifest
     - yes
     - -28.7 (place), +18.0 (sign-off)
     - -413.0 (place), 0
     - +2.1 (sign-off, shift FF), +8.6 (func FF)
     - 0
     - 0 (router, and deck in 50 of 247 windows)
     - 13,553 (60%)
     - signoff.rst
   * - a1-6 (clean run of the rework)
     - A1 patches of 3a92ce1, held-layer metal fix on layout-16's final database, same make signoff
     - metal fix (clean by the router's count in the second round), A1 endpoints and sign-off; A1 checks and views failed at the scan traces and passed at b90d5c6
     - yes (spare flop on chain 3)
     - +18.0 (sign-off, func SS); +4752.4 (shift SS, 0.8 below A0)
     - 0
     - +2.1 (shift FF), +8.5 (func FF), +23.1 (func SS, 0.65 below A0) (sign-off)
     - 0
     - 27 (sign-off routing rules), 6 deck markers
     - 13,553 (60%)
     - a1_metal_fix.rst
   * - a1-7 (trial)
     - as a1-6, with the 364 nets of A0's paths within 2 ps of each worst kept a track clear of the rerouted nets, at 4 threads
     - route clean in the second round; the flow's timing only
     - yes (spare flop on chain 3)
     - +18.0 (flow's extraction), shift SS +4752.76
     - 0
     - +2.1 (shift FF), +8.6 (func FF) (flow's extraction)
     - 0
     - 0 (router)
     - 13,553 (60%)
     - a1_metal_fix.rst
   * - a1-8 (trial)
     - as a1-6, with each held wire 20 nm longer at both ends in the route session only, at 4 threads
     - first round stopped by hand after 33 iterations at 5 violations (end-of-line between a rerouted and a held net, and the short that a1-6 freed)
     - yes (spare flop on chain 3)
     - -
     - -
     - -
     - 0
     - 5 (router, first round)
     - 13,553 (60%)
     - a1_metal_fix.rst
   * - layout-17 (revision B0, first run)
     - B0 (A1's changes and the acknowledge delay line in the RTL) of ec3fd7f, clean make signoff at 8 threads
     - GDS, ECO, views and sign-off; clock pin slew failed (63.2 ps at TT on 11 pins of one leaf), rebuilt failed against release 1.4's views
     - yes
     - -69.0 (place), +3.7 (global route), +25.7 (sign-off)
     - -1837.9 (place), 0
     - +4.8 (sign-off, shift FF), +9.4 (func FF)
     - 0
     - 0 (router and deck)
     - 13,520 (60%)
     - signoff.rst
   * - layout-18 (trial)
     - as layout-17; b6487b7's final stage and ECO on layout-17's route in the same clone at 8 threads
     - GDS and ECO; the flow's final timing read hold misses at FF in both modes (-8.2 ps, 15 endpoints behind two moved broadcast_clk leaves), stopped before sign-off
     - yes
     - -
     - 0
     - -8.2 (flow's final timing, FF)
     - 0
     - 0 (router)
     - -
     - signoff.rst
   * - layout-19
     - as layout-17; 740b88e's final stage and ECO on layout-17's route in the same clone at 6 threads
     - GDS, ECO, views and sign-off; only rebuilt failed, against release 1.4's views
     - yes
     - +25.6 (sign-off)
     - 0
     - +4.4 (sign-off, shift FF), +8.2 (func FF)
     - 0
     - 0 (router and deck)
     - 13,520 (60%)
     - signoff.rst
   * - layout-20 (release 2.0, run of record)
     - B0 of 740b88e, clean make signoff at 8 threads
     - GDS, ECO, views and sign-off; byte-identical to layout-19; only rebuilt failed, against release 1.4's views, which were then replaced by this build's
     - yes
     - -69.0 (place), +3.7 (global route), +25.6 (sign-off)
     - -1837.9 (place), 0
     - +4.4 (sign-off, shift FF), +8.2 (func FF)
     - 0
     - 0 (router and deck)
     - 13,520 (60%)
     - signoff.rst
