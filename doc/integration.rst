Hollyhock-KF integration notes
==============================

``hollyhock_kf`` is one flat hard macro in ASAP7. It runs ``core_clk`` at 1.125 GHz (889 ps at SS) and the register ring on ``ring_clk`` at 100 MHz, and it contains eight ``fakeregfile_128x64`` SRAMs in a band along its south edge. These notes give what chip integration needs to place, supply, clock, time and test it. The behaviour at the ports is specified in the Hollyhock-KF interface document, and the design in the Hollyhock-KF specification.

Release 2.0 is revision B0 of the block, new base layers laid out from its own RTL. Its LEF is byte-identical to releases 1.2 to 1.4, and what changes for the SoC is listed under Revisions below. Figures come from layout-20, the run of record of release 2.0, and its views, unless a run is named.

Views
-----

``make views`` writes the views below from the final database ``FLOW_DIR/6_final.odb`` into ``VIEW_DIR`` (``build/flow/views`` by default) and then runs the integration check. The GDS comes from the flow's final stage. The LEF and the three Liberty files are also committed in ``views/``, and ``views/MANIFEST`` holds the SHA-256 of the other views of the release run. The GDS and SPEF are written without dates (``flow/fixed_dates.py``), so a rebuild of the same commit gives the same sums, and sign-off's rebuilt check compares the manifest with the rebuilt one.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``6_final.gds`` (flow folder)
     - layout, written by the flow's final stage, with the SRAMs as empty cells
   * - ``hollyhock_kf.lef``
     - abstract: die size, signal pins on M4 and M5, supply pins on M9, obstructions
   * - ``hollyhock_kf_ss.lib``, ``_tt``, ``_ff``
     - timing models in functional mode
   * - ``hollyhock_kf.v``
     - netlist without fill and taps
   * - ``hollyhock_kf_physical.v``
     - netlist with every instance and the supply connections
   * - ``hollyhock_kf.spef``
     - parasitics of the one RC corner that the kit has
   * - ``hollyhock_kf_func.sdc``, ``_shift``
     - block constraints of each mode
   * - ``hollyhock_kf_scan_chains.txt``
     - scan chain order
   * - ``hollyhock_kf_ss_derates.rpt``, ``_tt``, ``_ff``
     - slack at every port with and without the OCV derates

Outline and pins
----------------

The die is 186.624 x 127.44 um with its origin at the lower left corner. The core sits one placement step inside it on each side (183.17 x 123.12 um). The LEF obstructs M1 to M8 over the whole die, and M9 carries only the supply pins. Signal pins are 0.084 um deep and 0.024 um wide, on M4 on the west and east edges and on M5 on the north edge. No pin is on the south edge.

Every signal pin stays where release 1.2 put it, so the SoC can keep the placement it made against that LEF. The floorplan stage fixes each pin from ``flow/pin_plan.tsv``, which ``flow/pin_plan.py`` generates from release 1.2's LEF (commit 63d61a5) and which is not edited by hand. The stage stops if the netlist's ports and the table's rows differ, and the integration check fails on any LEF pin that differs from its row in edge, layer or rectangle. The supply pins are made by the grid stage and are not in the table.

Positions are pin centres in um from the die's origin, y on the west and east edges and x on the north edge.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - position, um
   * - west
     - M4
     - ``core_clk``
     - 6.060
   * - west
     - M4
     - ``core_rst_n``
     - 6.156
   * - west
     - M4
     - ``scan_out[11:0]``
     - 6.252 to 16.620
   * - west
     - M4
     - ``test_mode``
     - 107.148
   * - west
     - M4
     - ``scan_en``
     - 124.716
   * - west
     - M4
     - ``scan_in[11:0]``
     - 125.292 to 126.348
   * - north
     - M5
     - ``state_tdata``, ``state_tlast``, ``state_tuser``, ``state_tvalid``, ``state_tready``
     - 1.548 to 53.676
   * - north
     - M5
     - ``meas_tdata``, ``meas_tlast``, ``meas_tuser``, ``meas_tvalid``, ``meas_tready``
     - 62.220 to 103.020
   * - north
     - M5
     - ``post_tready``
     - 140.748
   * - north
     - M5
     - ``post_tvalid``, ``post_tlast``, ``post_tdata``, ``post_tuser``
     - 141.516 to 184.716
   * - east
     - M4
     - ``ring_clk``
     - 78.636
   * - east
     - M4
     - ``ring_in_data``, ``ring_in_valid``, ``ring_out_data``, ``ring_out_valid``
     - 83.244 to 89.196
   * - east
     - M4
     - ``ring_rst_n``
     - 89.292

The exact shape of every pin is in the LEF, and the integration check holds it to the final DEF and to the pin plan.

Supply
------

The block's grid ends in an M8 and M9 mesh whose M9 straps are its supply pins. The SoC's grid must land on all of them.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - left edge of each strap, um
     - extent
   * - VDD
     - 9
     - 8.928, then every 21.6 um to 181.728
     - 1.6 um wide, y from 2.151 to 125.289 um
   * - VSS
     - 9
     - 4.928, then every 21.6 um to 177.728
     - 1.6 um wide, y from 2.151 to 125.760 um

Static IR drop was analysed with each SRAM at its own Liberty power plus 2.0 mW, about 8.2 mW each on the workload (65.5 mW for the eight). The block's power on the workload is 91.0 mW (signoff-S on layout-20). The limit is 2% per rail, measured from the M9 pins inward, so it is the block's share only, and the SoC's drop up to the pins adds to it. The block meets its share in signoff-S (1.18% VDD, 1.26% VSS).

Clocks
------

``core_clk`` enters on the west edge 6 um above the south-west corner, where the SoC's clock spine ends. Its tree has a root buffer at the pin, a trunk to the centre of the loads and one branch per quadrant. ``ring_clk`` enters on the east edge and has a tree of its own. The two clocks are asynchronous in functional mode.

Insertion and skew over every sink, SRAM clock pins included, from ``make clock_report`` on the routed and extracted database of layout-20:

==========  ======  ==========  ==========  ==========  ========
clock       corner  min, ps     mean, ps    max, ps     skew, ps
==========  ======  ==========  ==========  ==========  ========
core_clk    SS      234.9       275.8       296.0       61.1
core_clk    FF      137.1       157.2       170.5       33.5
ring_clk    SS      279.7       297.0       315.0       35.3
ring_clk    FF      146.4       157.8       176.8       30.4
==========  ======  ==========  ==========  ==========  ========

The limits are 350 ps insertion and 80 ps skew. A clock gate whose registers lie in more than one channel between the SRAMs has a copy in each channel, so no gated tree crosses a macro. The ring tree is delayed to arrive with the core tree, because both clocks come from one source in shift. The Liberty models carry the insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin, for a clock tree tool to balance against (200.1 and 271.9 ps for ``core_clk`` at SS, 241.5 and 289.9 ps for ``ring_clk``, rising edges). These are lower than the figures above, partly because the models have no derates. We have not traced the rest of the difference.

Port budgets
------------

Every port budget is an input or output delay counted from the mean clock arrival at the block's registers, so the SoC must clock the neighbouring registers in balance with the block's own, not with its clock pin. Each budget is the part of the period that the SoC takes outside the block.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget, ps
     - block slack at SS, ps
     - check slack at SS, ps
   * - ``state_*`` and ``meas_*`` inputs, ``post_tready``
     - core_clk
     - 400 in
     - +27.3
     - +62.5
   * - ``post_*`` outputs, ``state_tready``, ``meas_tready``
     - core_clk
     - 445 out
     - +214.5
     - +158.7
   * - ``ring_in_*``
     - ring_clk
     - 4,000 in
     - +5,665.0
     - +5,703.6
   * - ``ring_out_*``
     - ring_clk
     - 4,000 out
     - +5,766.0
     - +5,728.4
   * - ``core_rst_n``, ``ring_rst_n``
     - own clock
     - 400 in, at most 889 to the synchroniser
     - +165.2, +146.7
     -
   * - ``scan_in``
     - core_clk
     - 400 in (4,000 in shift)
     - +112.7
     -
   * - ``scan_out``
     - core_clk
     - 445 out (4,000 in shift)
     - +169.5
     -

The block slack is the worst over the group in the block's own session at SS, with extracted parasitics and the derates. The check slack is from the integration check on the Liberty model, which has no derates. Every input reaches its registers through a few gates at most, and every output leaves a register (Hollyhock-KF interface, Ports).

Hold at the inputs is timed with 0 ps minimum input delay behind a BUFx2 driver, and it is met at FF with little to spare. The model sessions have no driver. In a session at FF without drivers, as the models are written, the worst hold slack at an input is +3.9 ps at ``ring_in_data[10]`` on layout-20, and +13.5 ps over the stream inputs. It was -3.2 ps on layout-14 (release 1.3), +3.8 ps on layout-10 and -3.6 ps at a stream input on layout-9, so it moves with each layout. The SoC's paths into the stream and ring inputs must therefore be no faster than one BUFx2 stage. The block slacks in the table come from ``make port_slacks`` (``flow/port_slacks.tcl``) on layout-20's final database and the SPEF of its views, at SS with the functional constraints and their drivers, and the hold figures above from the same script at FF without the drivers.

Resets
------

Both resets are active low and asynchronous at the pin. Each is synchronised into its own clock inside the block, so the SoC may assert and release them without regard to either clock. The minimum lengths are:

===============  ===================================================
reset            minimum length
===============  ===================================================
``core_rst_n``   16 ``core_clk`` cycles low, with ``core_clk`` running
``ring_rst_n``   16 ``ring_clk`` cycles low, with ``ring_clk`` running
===============  ===================================================

When each port closes and opens around a reset, and what a reset of one domain alone does, is specified in Hollyhock-KF interface, Resets.

A core reset alone never withdraws a pending coefficient commit. Near a frame start it consumes the commit only if it falls more than four cycles after the frame start's first beat has transferred, and the interface gives the exact edges. After a core reset, once the window clear that follows the release has ended, the driver reads ``CONTROL``: bit 0 set means that the first frame after the reset takes the committed set again, and bit 0 clear means that it waits for a new commit.

Modes and test pins
-------------------

==============  =================================================  ===================================================
pin or clock    functional (``func``)                              scan shift (``shift``)
==============  =================================================  ===================================================
``scan_en``     0                                                  1
``test_mode``   0                                                  1, every clock gate held open
``core_clk``    889 ps                                             10 ns, in phase with ``ring_clk`` from one source
``ring_clk``    10 ns, asynchronous to ``core_clk``                10 ns, in phase with ``core_clk`` from one source
resets          asserted as the SoC needs                          both held high (released)
==============  =================================================  ===================================================

The integration SDC files are the block's own constraints for each mode, written with ideal clocks and port delays from the clock edge. Two kinds of lines in them concern the block alone: the 10% derate on the SRAM cell and the ``set_max_delay`` and ``set_false_path -hold`` pairs between ``core_clk`` and ``ring_clk``, which cover crossings inside the block. They must not be applied to the SoC's own paths between those clocks.

Note that OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so a shift-mode analysis with ``test_mode`` at 1 leaves the gated registers untimed. Our own shift sessions free ``test_mode`` for that reason.

Scan chains
-----------

Full scan runs in 12 chains, chain N from ``scan_in[N]`` to ``scan_out[N]``, reordered by clock leaf after the clock tree. Chains 0 and 10 hold 947 flops and the others 948 each (11,374 in all). Chain 3 passes into the ring clock's flops and back through two lockup latches (``scan_lockup_0`` and ``scan_lockup_1``), each open while the launching clock is low, so shift works with both clocks in phase.

Each flop's SI takes the previous flop's QN, so the chains invert along their length. ``hollyhock_kf_scan_chains.txt`` gives, for each chain, a header line (chain, scan-in port, scan-out port, flop count, polarity at the scan-out port) and then every flop and latch in shift order with its polarity, which is ``true`` where the cell's input carries the bit as it entered at ``scan_in`` and ``inverted`` otherwise. Names are those of the DEF. ``make views`` traces the chains on the final database from each ``scan_in`` port through SI and QN, hold buffers and lockup latches, and fails if a chain branches, breaks or leaves a scan flop out.

Spare cells
-----------

The block carries spare cells so that a late fix can be made in the metal layers alone. They stand in 78 clusters on a regular grid over the standard-cell area, each cluster with the same 14 cells and a tie cell, 1,170 cells in all. The cells are LVT, like the registers and most of the logic, and none is on the flow's don't-use list except the scan flop, which the flow places for every register of the design.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per cluster
     - for
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - enables, valid and ready terms, counter and state decodes, any small function of two or three signals
   * - ``inv``
     - ``INVx2``
     - 2
     - polarity of an enable or select, AND and OR from a NAND or NOR
   * - ``ao22``, ``aoi22``
     - ``AO22x1``, ``AOI22x1``
     - 1 each
     - a 2:1 select (with an ``inv`` on the select) for a datapath, bypass or saturation clamp, and AND-OR terms of a next state
   * - ``xor2``, ``xnor2``
     - ``XOR2x2``, ``XNOR2x2``
     - 1 each
     - sum bits of an adder or multiplier, equality compare, sign handling
   * - ``maj``
     - ``MAJx2``
     - 1
     - the carry of a full adder, with the ``xor2`` pair as its sum
   * - ``buf``
     - ``BUFx4``
     - 1
     - a long new wire, or a net that a fix has loaded
   * - ``flop``
     - ``SDFHx1``
     - 2
     - a new register: a pipeline stage for a fix, a state or counter bit
   * - ``tie``
     - ``TIELOx1``
     - 1
     - holds every input of the cluster low

The XOR and XNOR cells are the x2 sizes because these are narrower than the x1 sizes in the kit. The spare flops are the design's own register cell, so they have the same timing and clock pin load as the registers around them. With SE and SI tied low an SDFH is a plain D flop. Where a fix adds a register that must be testable, the spare can be cut into a chain by metal (SI from the flop before it, QN to the SI after it, SE from the nearest scan-enable leaf), which keeps full scan. A plain DFFHQNx1 would save 0.07 um2 a flop (11 um2 over 156 flops) and could never be scanned.

Placement
~~~~~~~~~

The column pitch is half the SRAM pair pitch (15.38 um), so every other column falls on the middle of an SRAM channel. The rows are 57 placement rows apart (15.39 um). That gives 11 columns at x = 16.37 um and then every 15.38 um, and 8 rows at y = 9.86 um and then every 15.39 um (die coordinates of the cluster centres). A point whose cluster would reach an SRAM or its 2 um halo is left out, so in the SRAM band only the four channels and the strips west and east of the band hold clusters, two each. In a channel the blocked middle splits a cluster between the two strips beside the pins of the two SRAMs. The north row stands 7.7 um inside the core, under the stream pins, and the east column 14.7 um inside the east core edge, beside the ring pins. No standard cell is more than about 15 um (x plus y) from a cluster, or 22 um at the west and east edges.

The clusters are inserted in the place stage (``flow/spare_cells.tcl``) after the scan chains and register copies and before legalization, and they are set FIRM after legalization, so the later stages and the ECO never move them. Their area is 161.5 um2, which is 1.55% of the other 10,391 um2 of standard cells at placement and 1.44% of the other 11,197 um2 on the final database (run spare-1). On layout-14 they are 1.47% of the other 11,014 um2 on the final database (the final stage's count, fill and taps aside).

Clock pins and scan
~~~~~~~~~~~~~~~~~~~

The spare flops' clock pins are tied low with their other inputs, and the clock tree does not reach them. Every pipeline stage has its own clock gate, so a fix that uses a spare flop must connect its clock pin to the gated net of the stage it joins. A tree sink placed in advance would be on the wrong net. Tied, the spares cost no clock power and add no skew. The sign-off command accepts them so: crossings finds no register whose clock can switch without a clock of the SDC, equiv and structure pass with no entry for them, and the early constraint check passes.

The spare flops are left off the scan chains, out of the register copies and out of the register fanout count. Each script finds them by name. ``make check`` reports them under ``scan_spares`` and fails if one is on a chain. The scan simulation leaves them out of its flop count, so a spare on a chain fails its cover line. The tree stage stops with FLW-86 if a chain passes through one. A fix that puts a spare flop to use must patch these scripts in its own copy, so that a spare flop whose clock pin has left its tie counts as a functional flop, as A1's fix did (``eco/a1/scripts.patch``).

Finding and using them
~~~~~~~~~~~~~~~~~~~~~~

Every spare is named ``spare_<column>_<row>_<kind>``, with column 0 at the west and row 0 at the south, and the kinds ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``inv_0``, ``inv_1``, ``aoi22``, ``ao22``, ``xor2``, ``xnor2``, ``maj``, ``buf``, ``flop_0`` and ``flop_1``. The cluster's tie is ``spare_<column>_<row>_tie`` and its net ``spare_<column>_<row>_low``. ``get_cells spare_*`` finds them all in OpenROAD or OpenSTA. The gates, ties and tie nets are dont_touch. The flops are not, because a dont_touch flop stops the tree builder.

A fix moves the pins that it uses from the tie net to its own nets and leaves the unused inputs on the tie. A spare flop's clock pin goes to the leaf net of its stage's clock gate, which adds one sink to that leaf, so the fix's sign-off must read skew and hold again.

What the models and GDS leave out
---------------------------------

- The kit has only a typical Liberty view of ``fakeregfile_128x64``, so every corner's model uses it. The block's own constraints put a 10% derate on the SRAM's cells for this reason. Figures that rest on the SRAM's timing at SS and FF are estimates.
- ``write_timing_model`` leaves out the constraints' derates (5% OCV and 10% on the SRAM). The margin that they take was measured on layout-14 (release 1.3) at every port as the slack without derates less the slack with them, in the block's own session, and was not measured again on B0:

  .. list-table::
     :header-rows: 1

     * - ports
       - SS, ps
       - TT, ps
       - FF, ps
     * - stream inputs
       - 26.6 to 40.3
       - 20.7 to 30.5
       - 17.5 to 26.4
     * - stream outputs
       - 6.6 to 9.4
       - 4.6 to 6.6
       - 3.6 to 5.1
     * - ring inputs
       - 31.9 to 34.7
       - 24.1 to 25.9
       - 19.8 to 21.2
     * - ring outputs
       - 5.8 to 9.8
       - 4.2 to 6.5
       - 3.3 to 4.6

  Slack read from the models is higher by that much. The SoC's analysis must add its own derate on the block's arcs or keep that margin.
- The models hold functional-mode arcs only. Shift mode is timed at 10 ns on the block's own database.
- The models leave out the clock uncertainty (27 ps setup, 8 ps hold), which the SoC's constraints supply.
- The kit's extraction rules have one corner, so one SPEF serves SS, TT and FF, and no corner scales the wires.
- The GDS holds the SRAMs as empty cells named ``fakeregfile_128x64`` (eight instances), because the kit ships no layout for them. DRC and LVS at the SoC must treat them as black boxes or merge a real SRAM layout.

Integration check
-----------------

``make views`` ends with ``make check_views``, which runs ``flow/check_views.tcl`` in a fresh OpenROAD session. It reads the kit's tech LEF, the block LEF and the Liberty of every corner (no cell LEF is needed, since the wrapper holds the macro alone), and writes a wrapper netlist that instantiates the macro. It then checks:

- the LEF size against the final DEF's die, and every pin's direction, layer, shape and edge against the final DEF,
- every signal pin's edge, layer and rectangle against the pin plan,
- VDD and VSS as M9 pins equal to the DEF's, obstructions over the whole die on M1 to M7, and none on M9,
- every Liberty file's pins against the LEF,
- every stream and ring port at SS against its budget, with ``core_clk`` at 889 ps, 27 ps setup uncertainty and 5 fF on every output.

The neighbouring registers are taken to be clocked within the macro's own clock tree paths: inputs are launched at the late end and outputs captured at the early end, which is more severe than the block's own reference at the mean. It prints a PASS or FAIL line per item and exits with an error on any failure. On layout-20 it passes all 21 items, with the worst port at +62.5 ps (``post_tready``) and 231 of 231 signal pins equal to the pin plan (layout-14: 21 of 21, +53.5 ps). It was seen to fail on a LEF with ``meas_tdata[0]`` moved to the west edge and on a Liberty file with the setup arc of ``state_tvalid`` raised by 500 ps. With the pin plan added, it passes 21 of 21 items on release 1.2's views and fails on a LEF with ``meas_tdata[0]`` moved by one track, also when the DEF is moved with it.

Revisions
---------

Release 2.0 is revision B0, laid out anew. For the SoC, against release 1.4 (revision A1):

- Ring address 0x02 reads ``REVISION`` 16'h0010 (base layers B, metal revision 0). A1 reads 16'h0001, and on A0 the address is unmapped, so a read comes back with ``done`` clear. A write to it is refused on every revision. Software tells the revisions apart by that read (Hollyhock-KF interface, Registers).
- A core reset near a frame start keeps or consumes the pending commit by the edge at which ``core_rst_n`` falls (Resets above, and Hollyhock-KF interface, Resets). On A0 and A1 it depended on the phase of the two clocks.
- The gate rule is A1's: a ``GATE`` of 0 turns the gate off (Hollyhock-KF interface, Gate).
- The LEF is unchanged, byte for byte, and the pins are where release 1.2 put them. Every mask layer is new, and the Liberty models and the other views are characterized from B0's database.
- The scan chains hold 947 and 948 flops, and every spare cell is free.

Release 1.4 (revision A1) was a metal-only fix on release 1.3's base layers (revision A0), built from 40 spare cells (runs/a1_metal_fix.rst). Its scripts and patches are in ``eco/a1/`` and run at commit 6b85b71.

Open items
----------

No item is open. The rtl check's fault behind the register copies, open on releases 1.0 to 1.4, did not arise on B0 (README, Closed and open).

Pin positions moved between releases 1.1 and 1.2, when they still followed the placement (``meas_tdata[0]`` from x 66.732 to 78.252 um, for example). From release 1.3 on they are fixed at release 1.2's positions (Outline and pins).
