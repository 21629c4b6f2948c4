Pins fixed at release 1.2's positions
=====================================

Up to release 1.2 the signal pins followed the placement. ``place_pins`` ran in each interface's edge section at the floorplan and again in the placement stage after a first global placement pass, so the pins moved whenever the netlist did (``meas_tdata[0]`` went from x 66.732 um in release 1.1 to 78.252 um in release 1.2). The SoC is placed against release 1.2's LEF, so from now on the pins must stay where that LEF has them.

Change
------

- ``flow/pin_plan.py`` reads a LEF from git and writes ``flow/pin_plan.tsv``: port, edge, layer, centre and size of every signal pin, in um. The table was generated once from ``views/hollyhock_kf.lef`` at 63d61a5 (231 pins: 28 on the west edge on M4, 167 on the north edge on M5, 36 on the east edge on M4) and says in its first lines that it is not edited by hand. VDD and VSS stay as the grid stage makes them.
- The floorplan stage fixes every pin from the table with ``place_pin``, which leaves it FIRM in the database and FIXED in the DEF. It stops when a netlist port is missing from the table or a row names a port the netlist lacks (FLW-0071), and when a built rectangle, layer or edge differs from its row (FLW-0072).
- ``place_pins`` is run nowhere. The placement stage has one timing-driven, routability-driven pass. The spreading pass with ``-skip_io`` only served the second pin placement and was dropped (see below).
- The integration check (``flow/check_views.tcl``) compares every LEF signal pin with its row in edge, layer and rectangle. ``make check`` compares the placed pins the same way (``pins plan``).

Checks
------

Both FLW errors were seen on a copy of the floorplan stage, once with ``scan_en`` left out of the table and a row ``spare_port`` added, and once with ``core_clk`` moved 0.5 um into the die::

    [ERROR FLW-0071] pin plan and netlist differ: 1 ports not in the plan (scan_en), 1 planned ports not in the netlist (spare_port)
    [ERROR FLW-0072] 1 pins differ from the plan: core_clk (built inside M4 500 6048 584 6072, planned west M4 500 6048 584 6072)

``make check_views`` on release 1.2's views (layout-11's LEF and Liberty copied to a folder of our own, ``VIEW_DEF`` its ``6_final.def``) passes::

    PASS 231 of 231 signal pins equal the DEF in direction, layer, shape and edge (west M4 28, north M5 167, east M4 36)
    PASS 231 of 231 signal pins equal the pin plan (231 rows) in edge, layer and rectangle
    21 passed, 0 failed

With ``meas_tdata[0]`` moved one track east (x 78.24 to 78.336 um) in a copy of that LEF, it fails::

    FAIL pin meas_tdata[0]: LEF north M5 78336 127356 78360 127440, plan north M5 78240 127356 78264 127440
    FAIL 230 of 231 signal pins equal the pin plan (231 rows) in edge, layer and rectangle
    19 passed, 4 failed

The comparison with the DEF fails there too. With the pin moved in a copy of the DEF as well, as a rebuild would move both, only the plan items fail (20 passed, 2 failed).

Placement
---------

The run reused layout-11's synthesis (``synth: inputs unchanged``) and ran ``make place NUM_CORES=4``. The floorplan reported ``231 signal pins fixed from pin_plan.tsv``, and ``make check`` on the placed database passes 28 of 28, including::

    PASS pins plan: 231 signal pins equal pin_plan.tsv (231 rows) in edge, layer and rectangle

Layout-11's pins equal the table as well. Its floorplan database, whose pins came from the first ``place_pins``, fails the new item with 217 of 231 pins elsewhere. ``signoff run --early`` on the new placed database passes lock, placement, constrained, exceptions and sdc (SIGNOFF PARTIAL, as every early run).

Port slack below is setup at SS from a session of its own on each ``place.odb`` (placement parasitics, func constraints), the worst path of each group. HPWL is the log's figure after detailed placement.

.. list-table::
   :header-rows: 1

   * - figure
     - layout-11 (two passes, ``place_pins``)
     - pins fixed, one pass
     - pins fixed, two passes (trial)
   * - WNS, ps
     - -16.10 (``post_tready``)
     - -39.65 (``scan_out[10]``)
     - -12.30 (``post_tready``)
   * - TNS, ps
     - -189.55
     - -47.57
     - -140.39
   * - ``state_*`` in
     - +31.0
     - +57.4
     - +53.5
   * - ``state_tready`` out
     - +216.8
     - +224.9
     - +217.4
   * - ``meas_*`` in
     - +19.4
     - +10.4
     - +30.1
   * - ``meas_tready`` out
     - +223.3
     - +233.1
     - +237.8
   * - ``post_tready`` in
     - -16.1
     - +38.7
     - -12.3
   * - ``post_*`` out
     - +237.9
     - +241.1
     - +255.0
   * - ``ring_in_*``, ``ring_out_*``
     - +5,829.5, +5,764.4
     - +5,835.4, +5,766.6
     - +5,829.3, +5,743.5
   * - ``scan_out`` (func)
     - -1.7
     - -39.7
     - +3.1
   * - HPWL after detailed placement, um
     - 285,888
     - 288,143
     - 285,637
   * - design area, utilization
     - 12,772 um2, 57%
     - 12,772 um2, 57%
     - 12,773 um2, 57%
   * - standard cells
     - 69,756
     - 69,777
     - 69,779

With the pins fixed, one pass meets every functional path at placement. The worst is ``meas_tvalid`` into ``u_splat/release_window[1]`` at +10.4 ps, and the ``post_tready`` paths into the read pointer copies that layout-11 missed by 16.1 ps now pass with +38.7 ps. The two misses are both scan-out paths in functional mode::

    u_output_queue/read_pointer[3]$_SDFFE_PP0P__copy1_14 -> scan_out[10]   -39.65 slack (VIOLATED)
    u_output_queue/g_entry[9].entry[12]$_DFF_P_ -> scan_out[0]             -7.92 slack (VIOLATED)

Chains end wherever the serpentine cut falls, often in the north-east, while the scan-out pins sit at the south-west corner. In all three databases these wires are 260 to 295 um long and unbuffered at placement, and the slack follows which flop ends the chain (here a read pointer copy with eight loads, 755 ps slew at the pin). Layout-11 had the same wire at ``scan_out[0]`` (-1.7 ps). The repair after the clock tree is left to buffer them, as it did for layout-11.

The trial kept the ``-skip_io`` pass in front of the timing-driven one. It gave 0.9% less wire and met the scan-out paths, but missed ``post_tready`` by 12.3 ps as layout-11 did, and it adds about two minutes. We keep one pass. The differences between the two are of the size that the scan chain cut and a single placement seed give, so one run of each does not separate them firmly.

Not run
-------

- The clock tree, routing, the ECO and sign-off were not run on the fixed pins, so the scan-out paths, hold and the port budgets of the routed design are unchecked.
- The views were not rebuilt. The integration check was run on release 1.2's views only.
- Layout-11 was placed at eight threads and these runs at four.
