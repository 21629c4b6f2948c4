Revision A1: metal-only fix
===========================

Revision A1 (release 1.4) adds two functional changes to A0 (release 1.3) in metal only, on A0's base layers and its spare cells: a gate of 0 turns the gate off, and ring address 0x02 reads ``REVISION`` as 16'h0001 (interface notes, Registers and Gate). A0's RTL, model, cases, bench and flow scripts are unchanged. ``make a1`` applies the patches in ``eco/a1/`` to a copy of the sources under ``build/a1/src``, synthesizes the patched RTL with A0's settings as the reference netlist, and runs ``eco/a1/metal_fix.tcl`` on the final database that A0's sign-off reads.

The run of record is a1-2, the A1 half of a clean ``make signoff`` of 76c7288 at 8 threads, whose A0 half is layout-15. Trial a1-1 ran the same script on layout-14's database before the commit, and gave the same spare cells, nets and route.

A rework of the same revision for release 1.5, which changes nothing above M5, is described last, under Release 1.5 rework. It is not released yet, and the sections before it describe release 1.4 (a1-2).

RTL patch
---------

=============================  =======================================================================
register                       next state on A1
=============================  =======================================================================
``u_update.gate_pass[6]``      ``gate_pass[5] | (gate_local == 0)``, was ``gate_pass[5]``
``u_ring_node.select[38]``     new: ``header_address == 8'h02``, on the select registers' gated clock
``u_ring_node.read_accepted``  at a header, ``accept_read`` now includes a read of 0x02
``u_ring_node.out_data[14]``   ``done`` of a forwarded header now also set by a read of 0x02
``u_ring_node.out_data[0]``    in the data phase of an accepted read, ORs in ``select[38]``
=============================  =======================================================================

The gate-off term goes into stage 6 of the pass bit's delay line, which had 717.5 ps of setup slack on A0, rather than into the stage-4 compare. ``gate_local`` is static within a frame and the pipeline is empty at every swap, so the stage at which the term joins is never seen at the ports. ``REVISION`` needs a register of its own, because the data word's phase no longer holds the address. It is loaded like ``select[0..37]`` and sits on the ring clock, with ten nanoseconds for a decode of sixteen header bits.

Spare cells
-----------

40 of the 1,170 spare cells are in use: 39 gates and one flop. Each gate is the free spare of its kind nearest the middle of what it joins. A MAJ with one input left on its tie serves as an AND, and an AO22 with both A inputs on one net as ``a | (b & c)``. The distance is the farthest of the cell's input drivers and its target register, Manhattan, in um.

=======================  ======================  ========  ======  ===========================================
function                 spare cell              kind      um      serves
=======================  ======================  ========  ======  ===========================================
``zero_nand_0``          ``spare_6_4_nand2_1``   NAND2x1     24.8  zero test of gate_local, first level
``zero_nand_1``          ``spare_6_4_nand2_0``   NAND2x1     25.0  zero test of gate_local, first level
``zero_nand_2``          ``spare_7_4_nand2_1``   NAND2x1     21.7  zero test of gate_local, first level
``zero_nand_3``          ``spare_6_5_nand2_1``   NAND2x1     31.7  zero test of gate_local, first level
``zero_nand_4``          ``spare_7_4_nand2_0``   NAND2x1     25.1  zero test of gate_local, first level
``zero_nand_5``          ``spare_7_5_nand2_1``   NAND2x1     18.7  zero test of gate_local, first level
``zero_nand_6``          ``spare_7_5_nand2_0``   NAND2x1     16.9  zero test of gate_local, first level
``zero_nand_7``          ``spare_6_5_nand2_0``   NAND2x1     32.9  zero test of gate_local, first level
``zero_nor_0``           ``spare_6_4_nor2_0``    NOR2x1      24.4  zero test, second level
``zero_nor_1``           ``spare_7_4_nor2_1``    NOR2x1       7.1  zero test, second level
``zero_nor_2``           ``spare_6_5_nor2_1``    NOR2x1      30.9  zero test, second level
``zero_nor_3``           ``spare_7_5_nor2_1``    NOR2x1      15.6  zero test, second level
``zero_and_0``           ``spare_6_4_maj``       MAJx2       22.4  zero test, third level (AND)
``zero_and_1``           ``spare_7_4_maj``       MAJx2       14.4  zero test, third level (AND)
``gate_pass_6``          ``spare_7_4_ao22``      AO22x1      15.2  gate_pass[6] D: gate_pass[5] | zero
``address_one``          ``spare_6_5_inv_0``     INVx2       10.3  header bit 1
``address_nand_76``      ``spare_6_6_nand2_1``   NAND2x1     17.9  address 0x02, first level
``address_nand_54``      ``spare_6_6_nand2_0``   NAND2x1     21.8  address 0x02, first level
``address_nand_32``      ``spare_5_5_nand2_1``   NAND2x1     21.5  address 0x02, first level
``address_nand_10``      ``spare_5_5_nand2_0``   NAND2x1     21.8  address 0x02, first level
``address_nor_high``     ``spare_6_6_nor2_0``    NOR2x1       9.3  address 0x02, second level
``address_nor_low``      ``spare_5_5_nor2_1``    NOR2x1      20.2  address 0x02, second level
``revision_address``     ``spare_6_5_maj``       MAJx2       16.1  address 0x02 (AND), select[38] D
``node_nand_high``       ``spare_7_6_nand2_0``   NAND2x1     28.5  node 0x15, read, done clear
``node_nand_odd``        ``spare_7_6_nand2_1``   NAND2x1     24.4  node 0x15, read, done clear
``node_nor_even``        ``spare_6_5_nor2_0``    NOR2x1       7.7  node bits 12 and 10
``node_nine``            ``spare_6_5_inv_1``     INVx2        7.2  header bit 9
``node_nor_low``         ``spare_6_6_nor2_1``    NOR2x1      16.0  node bits 9 and 8
``node_nor_zeros``       ``spare_7_6_nor2_0``    NOR2x1      24.2  node zero bits
``read_nand_left``       ``spare_5_6_nand2_1``   NAND2x1     32.7  read of 0x02 for this node
``read_nand_right``      ``spare_6_7_nand2_1``   NAND2x1     31.8  read of 0x02 for this node
``revision_read``        ``spare_5_6_nor2_1``    NOR2x1      30.8  read of 0x02 for this node
``strobe_live``          ``spare_7_5_maj``       MAJx2       18.9  header strobe out of reset (AND)
``read_accepted``        ``spare_6_5_ao22``      AO22x1      29.5  read_accepted D
``forward_done``         ``spare_6_6_ao22``      AO22x1      39.9  out_data[14] D (done)
``revision_select``      ``spare_6_5_flop_0``    SDFHx1       5.2  select[38], the REVISION select register
``data_phase``           ``spare_7_5_nor2_0``    NOR2x1      18.5  data phase of an accepted read
``revision_select``      ``spare_7_5_inv_0``     INVx2       17.0  select[38] from the flop's QN
``read_bit0``            ``spare_7_5_ao22``      AO22x1      29.2  out_data[0] D
``scan_restore``         ``spare_5_5_inv_0``     INVx2          0  chain polarity after the spare flop
=======================  ======================  ========  ======  ===========================================

The spare flop ``spare_6_5_flop_0`` stands for ``select[38]``. Its clock pin moved from the cluster's tie to ``clknet_2_2__leaf_u_ring_node/select_clock``, the leaf that clocks ``select[0]``, so the ring clock gains one sink (except in ``[frozen]``). It joins scan chain 3, in its ring-clock part, between ``u_ring_node/in_data_q[15]`` and ``u_ring_node/shadow_bank[0].data[15]``, with its SE pin on that flop's scan-enable leaf. An inverter behind it keeps the chain's polarity after it as on A0, so chain 3 has 949 flops and 950 inversions.

Nets and layers
---------------

The script cuts five pins from their nets (the D pins of ``gate_pass[6]``, ``read_accepted``, ``out_data[14]`` and ``out_data[0]``, and the SI pin of the chain's next flop), connects the spares, and destroys the wires of the 91 nets whose pins changed: 40 new nets, 9 tie nets of the clusters used, and 42 existing nets that gained or lost a pin. The detailed router then routed them and moved 7 neighbours, so sign-off's frozen check counts 98 nets rerouted.

The changed wiring lies on M1 to M7 and V1 to V6, so A1 needs 13 new metal and via masks. M8, M9, V7 and V8 and every base layer are held, which the frozen check confirms with ``layers = ["M8", "M9", "V7", "V8"]`` and ``base_layers``. A trial with M1 to M7 listed as held named the nets on each (M7: one net, ``eco_a1_forward_done``; M6: 13 nets).

Timing at the touched pins
--------------------------

Setup and hold in ps from ``make a1_endpoints`` (the flow's extraction at SS and FF, both modes), on A0's and A1's final databases. The ring-clock pins have a 10 ns period.

Each cell reads A0 / A1. The spare flop's pins are untimed on A0 (-).

==============================  =====  =================  ===============  =================  ===============
pin                             mode   setup SS           hold SS          setup FF           hold FF        
==============================  =====  =================  ===============  =================  ===============
``gate_pass[6]/D``              func   717.5 / 532.5      45.8 / 84.9      789.5 / 686.8      13.1 / 33.0
``read_accepted/D``             func   9634.0 / 9532.8    121.0 / 180.7    9785.1 / 9735.0    55.0 / 83.7
``out_data[14]/D``              func   9549.6 / 9434.1    113.3 / 168.9    9740.4 / 9682.2    62.2 / 91.2
``out_data[0]/D``               func   9520.6 / 9426.5    120.8 / 110.4    9723.9 / 9678.0    56.6 / 42.5
``spare_6_5_flop_0/D``          func   - / 9614.1         - / 171.7        - / 9764.8         - / 94.6
``spare_6_5_flop_0/SI``         func   - / 9785.5         - / 87.2         - / 9860.6         - / 53.3
``shadow_bank[0].data[15]/SI``  func   9866.7 / 9820.3    53.3 / 60.9      9917.5 / 9908.1    21.9 / 5.7
``gate_pass[6]/D``              shift  9828.5 / 9643.5    45.8 / 84.9      9900.5 / 9797.8    13.1 / 33.0
``read_accepted/D``             shift  9634.0 / 9532.8    121.0 / 180.7    9785.1 / 9735.0    55.0 / 83.7
``out_data[14]/D``              shift  9549.6 / 9434.1    113.3 / 168.9    9740.4 / 9682.2    62.2 / 91.2
``out_data[0]/D``               shift  9520.6 / 9426.5    120.8 / 110.4    9723.9 / 9678.0    56.6 / 42.5
``spare_6_5_flop_0/D``          shift  - / 9614.1         - / 171.7        - / 9764.8         - / 94.6
``spare_6_5_flop_0/SI``         shift  - / 9785.5         - / 87.2         - / 9860.6         - / 53.3
``shadow_bank[0].data[15]/SI``  shift  9866.7 / 9820.3    53.3 / 60.9      9917.5 / 9908.1    21.9 / 5.7
==============================  =====  =================  ===============  =================  ===============

Register fanout
---------------

Sinks counted through buffers and inverters (``make a1_loads``), for each register that gained a load. Where a register has copies, the script reads the least loaded. Each gains exactly the one or two loads that the fix gives it.

====================================  ======  ======
register                              A0      A1
====================================  ======  ======
``u_ring_node/in_data_q[0]``          18      19
``u_ring_node/in_data_q[10]``         4       5
``u_ring_node/in_data_q[11]``         3       4
``u_ring_node/in_data_q[12]``         4       5
``u_ring_node/in_data_q[13]``         3       4
``u_ring_node/in_data_q[14]``         3       4
``u_ring_node/in_data_q[15]``         4       5
``u_ring_node/in_data_q[1]``          13      14
``u_ring_node/in_data_q[2]``          14      15
``u_ring_node/in_data_q[3]``          19      20
``u_ring_node/in_data_q[4]``          9       10
``u_ring_node/in_data_q[5]``          9       10
``u_ring_node/in_data_q[6]``          4       5
``u_ring_node/in_data_q[7]``          4       5
``u_ring_node/in_data_q[8]``          4       5
``u_ring_node/in_data_q[9]``          3       4
``u_ring_node/phase``                 7       9
``u_ring_node/read_accepted``         4       5
``u_ring_reset/reset``                6       7
``u_update/gate_local[0]``            17      18
``u_update/gate_local[10]``           13      14
``u_update/gate_local[11]``           11      12
``u_update/gate_local[12]``           18      19
``u_update/gate_local[13]``           19      20
``u_update/gate_local[14]``           12      13
``u_update/gate_local[15]``           21      22
``u_update/gate_local[1]``            20      21
``u_update/gate_local[2]``            21      22
``u_update/gate_local[3]``            21      22
``u_update/gate_local[4]``            18      19
``u_update/gate_local[5]``            12      13
``u_update/gate_local[6]``            12      13
``u_update/gate_local[7]``            12      13
``u_update/gate_local[8]``            20      21
``u_update/gate_local[9]``            12      13
``u_update/gate_pass[5]``             2       3
====================================  ======  ======

The spare flop's clock arrives 236.1 ps after the ring clock's edge at SS and 145.5 ps at FF, 0.4 ps after ``select[0]`` on the same leaf (235.7 and 145.1 ps; 234.9 and 144.6 ps on A0, before the leaf was rerouted). ``make clock_report`` on A1 reads ring_clk over 658 sinks (A0: 657) with insertion from 273.6 to 320.5 ps and a skew of 46.9 ps at SS, and 143.2 to 177.0 ps and 33.7 ps at FF (A0: 273.3 to 320.2 ps and 46.8 ps, 143.1 to 176.7 ps and 33.7 ps). The most loaded of these registers reaches 22 sinks, against the limit of 24, and ``make fanout`` passes on A1.

Sign-off
--------

A1's ``signoff run signoff/hollyhock_kf_a1.toml`` (signoff-N) passed 28 checks, frozen (12 of 12) and goals (8 of 8, no cell added, removed, moved or resized) among them, equiv against the resynthesized netlist, gatesim, the bench with the patched bench and cases, coverage and mutants on the patched RTL. It failed rebuilt, since it compared release 1.3's Liberty and found no ``views/MANIFEST`` (A1's views were then committed), and rtl, on the random fault that A0 shows too: 25 differences behind the register copies, none in the logic that the fix changed (``signoff/pending``). ``make rtl_synth`` with A1's configuration passed 7 of 7 on A1's synthesized netlist.

================================  =====================  =====================
figure                            A0 (layout-15, M)      A1 (a1-2, N)
================================  =====================  =====================
setup, func SS                    +18.0 ps               +8.7 ps
hold, func FF                     +8.6 ps                +5.7 ps
hold, shift FF                    +2.1 ps                +2.0 ps
hold, func SS                     +23.7 ps               +23.2 ps
port skew                         26.1 ps                26.1 ps
clock latency (sign-off)          277.8 ps               278.0 ps
clock skew (sign-off)             60.7 ps                60.7 ps
IR drop, worst rail               1.24%                  1.24%
power at the workload             91.22 mW               91.13 mW
wire length                       366,807 um             367,701 um
synthesized cells, registers      67,281, 10,405         66,771, 10,406
================================  =====================  =====================

The setup loss has one cause. The worst path on A1 runs from ``u_update/gate_local[5]`` into ``threshold_piece[32]``, the gate times S product, at +8.7 ps::

    u_update/gate_local[5]$_DFF_P_/QN   13 loads  14.26 fF  slew 0.1810  delay 0.1371
    u_update/threshold_piece[32]$_DFF_P_/D                                        0.0087   slack (MET)

The zero test's first NAND2 sits 15 to 33 um from the register it reads, and that branch raised the register's output slew and delay. The script picks each ``gate_local`` bit's least loaded copy by sink count, not by slack. A spare BUFx4 beside the register, or the copy whose paths have the most slack, would win the margin back. It was left, since setup is met. The func FF hold figure is the new scan link, ``spare_6_5_flop_0`` into ``u_ring_node/shadow_bank[0].data[15]`` SI, at +5.7 ps.

Own checks, views and CI
------------------------

On a1-2, ``make a1_checks`` passed every script from A1's copy: idle registers, register fanout, SLVT share (15.1%), insertion and skew, scan shift (12 of 12 chains, chain 3 with 949 flops and 950 inversions, and a cover of 11,379 of 11,379 scan flops with 155 spare flops left out) and the four-state reset on A1's RTL (13 of 13). ``make rtl_synth`` with A1's configuration passed 7 of 7. A1's views report ``11379 of 11379 scan flops on chains, 155 spare flops off them``, and their integration check passed 21 of 21, with the worst stream input at +53.5 ps (``post_tready``), as on A0.

``make a1_bench_on_a0`` runs A1's bench and cases on A0's RTL. All twelve runs fail, each on the ``REVISION`` read after the refused write::

    ERROR at 17806.034 ns: read of 02: header forwarded as 1502, expected 5502 (done 1)
    ERROR at 17806.034 ns: REVISION read aa1c, expected 0001

and the ``update`` run also on its gate-0 frame (``counter GATE_FAIL (35) read 216 after frame 2's acknowledge, expected 0``). On A1's RTL all twelve pass (signoff-N).

CI (``.ci/run`` in a fresh clone of 8d65833 with an empty HOME, at 4 threads beside a running ``make signoff``) passed in 630 s: 10 passed, 0 open, 0 failed. Its A1 part, ``signoff run signoff/hollyhock_kf_a1.toml --only lock,design,bench`` on the patched copy, ran beside the other function checks and took 25 s of that (lock, design 5 s, bench 20 s).

Picture
-------

.. image:: a1_layout.png
   :alt: A1 layout with the 40 spare cells in use marked in red, in the update pipeline and the ring node

Runs on the way
---------------

- The first trial stopped at the chain search (FLW-205): the walk from each scan-out stopped at once, because it took any port on a net as the chain's start, and the scan-out port is on the last net. It now stops at an input port, as ``scripts/scan_netlist.tcl`` does.
- The second trial routed clean but wrote no database: an edit of the script had dropped ``write_db``. The third routed again (0 violations after 4 iterations) and wrote it. An edit of the script while that session ran broke its last lines after the SPEF was written, so the report list was written by hand for that trial.
- A frozen check with M1 to M7 listed in ``layers`` failed on every signal layer (above), which settled that ``layers`` names the held layers.

Release 1.5 rework
------------------

Release 1.5 is to be the same revision A1: the same patches of the RTL, model, cases and bench, ``REVISION`` 16'h0001, no cell added, removed, moved or resized, and A0 rebuilt as release 1.3. Only the fix's scripts changed. Release 1.4 left three costs that a mask order would carry: 13 masks (M1 to M7, V1 to V6), a setup path that the fix made (+8.7 ps against A0's +18.0 ps), and a new scan link that held by +5.7 ps at FF. Its clean run is a1-6, the A1 half of a clean ``make signoff`` of 3a92ce1 at 8 threads from a fresh clone, whose A0 half is layout-16. The rework meets the mask target and holds every touched endpoint, but a1-6 fails sign-off on routing rules, DRC and two timing goals, so release 1.5 is not declared (Sign-off of a1-6).

Method
~~~~~~

The fix is now four steps in one stage (``make a1_fix``), each in its own session:

- ``eco/a1/metal_fix.tcl`` makes the edits on A0's final database with A0's SPEF loaded at both corners. It lists the A0 layers of every net whose pins change and stops (FLW-209) on one with wiring above M5, then destroys the wires of those nets only and writes the patched DEF and database.
- ``eco/a1/route_held.tcl`` reads the patched DEF in a scratch session and turns every other net into a special net whose A0 shapes stand as special wires, 76,022 nets and 1,257,118 shapes. The router then sees them as fixed and routes only the changed nets, on M2 to M5. A violation on a held net frees that net for the next round, which starts again in a new session, but only if the net has no wiring above M5 (FLW-210). After three rounds, or with nothing left to free, the stage stops (FLW-211) before anything is written.
- ``eco/a1/splice_def.py`` copies the routed nets' entries out of that DEF.
- ``eco/a1/write_fix.tcl`` encodes them into the patched database, checks antennas and open nets (FLW-212), and writes the database, DEF, netlist and SPEF. It starts from the patched ``.odb`` because a database read from DEF loses the module hierarchy, and the constraints and the SPEF then no longer find their hierarchical names.

In a1-6 the first round left one violation by the router's count, a short between the pin of ``eco_a1_address_nand_32`` (``spare_5_5_nand2_1``, Y) and the held net ``scan_enable_leaf_245_out``, whose A0 M2 wire crosses that pin. That net had wiring on M2 to M4 only, so it was freed, and the second round routed with 0 violations by the router's count. Antennas: 0 net and 0 pin violations. Every other net's DEF entry is A0's. The router's count left out the corner-spacing and end-of-line rules against the held wires, which sign-off found (below).

The edits changed in three places, each for timing:

- ``gate_local`` is read from the copy whose QN pin has the most setup slack on A0, since the zero test's branch slows every path behind it. Release 1.4 meant to read the least loaded copy but read the base register every time: its lookup matched copy names with ``string match``, which reads the escaped brackets of ``gate_local\[5\]`` as a character class, so no copy ever matched.
- Each first-level NAND2 of the zero test is the free spare nearest the two registers that it reads, 6.7 to 19.4 um away (release 1.4: 16.9 to 32.9 um toward ``gate_pass[6]``).
- The new scan link runs from the spare flop's QN through the cluster's spare BUFx4 and its spare XNOR2, whose other input stays on the tie, in place of the spare inverter. Both cells are 2.5 um from the chain's next flop.

``address_one`` now reuses ``u_ring_node/_1438_``, the inverter that already hangs on ``in_data_q[1]``'s output, because the QN net of ``in_data_q[1]`` has A0 wiring on M6 and can take no new pin. For ``in_data_q[9]`` the script found no inverter on the output whose net stays below M6, so ``node_nine`` is still a spare inverter on the QN net. The spare cluster's BUFx4 was not used on ``gate_local``: with the copy chosen by slack, every touched setup path has 29 ps or more of slack (below), so the one buffer of each cluster was kept for the scan link.

Spare cells of the rework
~~~~~~~~~~~~~~~~~~~~~~~~~

40 spare cells and one existing inverter are in use, in the same nine clusters as release 1.4. The distance is the farthest of the cell's input drivers and its target, Manhattan, in um, and that wire is in the setup figures below, which time the routed nets. For the first-level NAND2s it is the distance to the two registers read, and for the scan link's two cells the distance to the chain's next flop. ``reports/a1_spares.txt`` of a1-6 lists them.

====================  ======================  =========  ========
function              cell                    kind       um
====================  ======================  =========  ========
``zero_nand_0``       ``spare_6_4_nand2_0``   NAND2x1    13.3
``zero_nand_1``       ``spare_6_4_nand2_1``   NAND2x1    12.6
``zero_nand_2``       ``spare_6_5_nand2_1``   NAND2x1    8.4
``zero_nand_3``       ``spare_7_4_nand2_1``   NAND2x1    11.1
``zero_nand_4``       ``spare_7_4_nand2_0``   NAND2x1    6.7
``zero_nand_5``       ``spare_7_5_nand2_1``   NAND2x1    16.1
``zero_nand_6``       ``spare_6_5_nand2_0``   NAND2x1    15.5
``zero_nand_7``       ``spare_7_5_nand2_0``   NAND2x1    19.4
``zero_nor_0``        ``spare_6_4_nor2_0``    NOR2x1     24.4
``zero_nor_1``        ``spare_6_5_nor2_1``    NOR2x1     30.9
``zero_nor_2``        ``spare_7_4_nor2_1``    NOR2x1     7.1
``zero_nor_3``        ``spare_7_5_nor2_1``    NOR2x1     15.6
``zero_and_0``        ``spare_6_4_maj``       MAJx2      22.4
``zero_and_1``        ``spare_7_4_maj``       MAJx2      14.4
``gate_pass_6``       ``spare_7_4_ao22``      AO22x1     15.2
``address_one``       ``u_ring_node/_1438_``  INVx1 (R)  existing
``address_nand_76``   ``spare_6_6_nand2_1``   NAND2x1    17.9
``address_nand_54``   ``spare_6_6_nand2_0``   NAND2x1    21.8
``address_nand_32``   ``spare_5_5_nand2_1``   NAND2x1    21.5
``address_nand_10``   ``spare_5_5_nand2_0``   NAND2x1    21.8
``address_nor_high``  ``spare_6_6_nor2_0``    NOR2x1     9.3
``address_nor_low``   ``spare_5_5_nor2_1``    NOR2x1     20.2
``revision_address``  ``spare_6_5_maj``       MAJx2      16.1
``node_nand_high``    ``spare_7_6_nand2_0``   NAND2x1    28.5
``node_nand_odd``     ``spare_7_6_nand2_1``   NAND2x1    24.4
``node_nor_even``     ``spare_6_5_nor2_0``    NOR2x1     7.7
``node_nine``         ``spare_6_5_inv_0``     INVx2      7.2
``node_nor_low``      ``spare_6_6_nor2_1``    NOR2x1     14.9
``node_nor_zeros``    ``spare_7_6_nor2_0``    NOR2x1     24.2
``read_nand_left``    ``spare_5_6_nand2_1``   NAND2x1    32.7
``read_nand_right``   ``spare_6_7_nand2_1``   NAND2x1    31.8
``revision_read``     ``spare_5_6_nor2_1``    NOR2x1     30.8
``strobe_live``       ``spare_7_5_maj``       MAJx2      18.9
``read_accepted``     ``spare_6_5_ao22``      AO22x1     29.5
``forward_done``      ``spare_6_6_ao22``      AO22x1     39.9
``revision_select``   ``spare_6_5_flop_0``    SDFHx1     5.2
``data_phase``        ``spare_7_5_nor2_0``    NOR2x1     18.5
``revision_select``   ``spare_7_5_inv_0``     INVx2      17.0
``read_bit0``         ``spare_7_5_ao22``      AO22x1     29.2
``scan_delay``        ``spare_6_5_buf``       BUFx4      2.5
``scan_restore``      ``spare_6_5_xnor2``     XNOR2x2    2.5
====================  ======================  =========  ========

Nets, layers and masks
~~~~~~~~~~~~~~~~~~~~~~

The stage changed 92 nets: 40 new ones, 51 existing ones whose pins changed (42 signal nets, among them the clock leaf ``clknet_2_2__leaf_u_ring_node/select_clock``, and 9 tie nets of the clusters used), and ``scan_enable_leaf_245_out``, freed by the route. On A0 none of the 52 existing nets reached above M5: 22 ran on M2 and M3, 26 on M2 to M4 and 4 on M2 to M5 (``u_ring_node/_0638_`` and ``_0640_``, the outputs of ``in_data_q[4]`` and ``in_data_q[2]``, ``u_ring_node/forward_word[0]`` and ``u_ring_node/header_strobe``). After the route, 2 nets run on M2 only, 16 on M2 and M3, 58 on M2 to M4 and 16 on M2 to M5, with vias from M1 pins. A1 therefore changes M1 to M5 and V1 to V4, 9 masks, and ``[frozen]`` holds M6 to M9 and V5 to V8 (``layers``). The table below is ``reports/a1_net_layers.txt`` of a1-6, as the stage wrote it, with each net's routing layers read from its wire and each via counted on its upper layer. New nets have no A0 layers.

=============================================  =============  =============
net                                            A0             A1
=============================================  =============  =============
``clknet_2_2__leaf_u_ring_node/select_clock``  M2 to M3       M2 to M4
``scan_enable_leaf_245_out`` (freed)           M2 to M4       M2 to M4
``scan_enable_leaf_429_out``                   M2 to M4       M2 to M4
``spare_5_5_low``                              M2 to M3       M2 to M3
``spare_5_6_low``                              M2 to M4       M2 to M4
``spare_6_4_low``                              M2 to M4       M2 to M3
``spare_6_5_low``                              M2 to M3       M2 to M3
``spare_6_6_low``                              M2 to M3       M2 to M4
``spare_6_7_low``                              M2 to M3       M2 to M3
``spare_7_4_low``                              M2 to M4       M2 to M4
``spare_7_5_low``                              M2 to M4       M2 to M4
``spare_7_6_low``                              M2 to M3       M2 to M4
``u_ring_node/_0025_``                         M2 to M4       M2 to M4
``u_ring_node/_0026_``                         M2 to M3       M2 to M4
``u_ring_node/_0028_``                         M2 to M3       M2 to M5
``u_ring_node/_0031_``                         M2 to M4       M2 to M4
``u_ring_node/_0033_``                         M2 to M3       M2 to M4
``u_ring_node/_0629_``                         M2 to M3       M2 to M4
``u_ring_node/_0630_``                         M2 to M3       M2 to M4
``u_ring_node/_0631_``                         M2 to M3       M2 to M5
``u_ring_node/_0632_``                         M2 to M4       M2 to M4
``u_ring_node/_0633_``                         M2 to M3       M2 to M4
``u_ring_node/_0634_``                         M2 to M3       M2 to M4
``u_ring_node/_0635_``                         M2 to M4       M2 to M5
``u_ring_node/_0636_``                         M2 to M3       M2 to M5
``u_ring_node/_0637_``                         M2 to M4       M2 to M5
``u_ring_node/_0638_``                         M2 to M5       M2 to M5
``u_ring_node/_0639_``                         M2 to M3       M2 to M4
``u_ring_node/_0640_``                         M2 to M5       M2 to M5
``u_ring_node/_0680_``                         M2 to M3       M2 to M5
``u_ring_node/_1107_``                         M2 to M3       M2 to M4
``u_ring_node/forward_word[0]``                M2 to M5       M2 to M5
``u_ring_node/forward_word[14]``               M2 to M4       M2 to M5
``u_ring_node/header_strobe``                  M2 to M5       M2 to M5
``u_ring_reset/_03_``                          M2 to M4       M2 to M4
``u_update/_00743__copy1_1``                   M2 to M4       M2 to M4
``u_update/_00744_``                           M2 to M4       M2 to M4
``u_update/_00745_``                           M2 to M4       M2 to M4
``u_update/_00746__copy1_1``                   M2 to M4       M2 to M4
``u_update/_00747__copy1_1``                   M2 to M4       M2 to M5
``u_update/_00748__copy1_1``                   M2 to M4       M2 to M4
``u_update/_00749_``                           M2 to M4       M2 to M4
``u_update/_00750__copy1_1``                   M2 to M4       M2 to M4
``u_update/_00751__copy1_1``                   M2 to M4       M2 to M4
``u_update/_00752__copy1_1``                   M2 to M4       M2 to M4
``u_update/_00753_``                           M2 to M4       M2 to M4
``u_update/_00754_``                           M2 to M3       M2 to M4
``u_update/_00755_``                           M2 to M4       M2 to M4
``u_update/_00756_``                           M2 to M3       M2 to M4
``u_update/_00757_``                           M2 to M3       M2 to M4
``u_update/_01787_``                           M2 to M4       M2 to M4
``u_update/gate_pass[5]``                      M2 to M3       M2 to M5
``eco_a1_address_nand_10``                     new            M2 to M3
``eco_a1_address_nand_32``                     new            M2 to M4
``eco_a1_address_nand_54``                     new            M2 to M3
``eco_a1_address_nand_76``                     new            M2
``eco_a1_address_nor_high``                    new            M2 to M4
``eco_a1_address_nor_low``                     new            M2 to M4
``eco_a1_data_phase``                          new            M2 to M4
``eco_a1_forward_done``                        new            M2 to M5
``eco_a1_gate_pass_6``                         new            M2 to M4
``eco_a1_node_nand_high``                      new            M2 to M4
``eco_a1_node_nand_odd``                       new            M2 to M4
``eco_a1_node_nine``                           new            M2 to M4
``eco_a1_node_nor_even``                       new            M2 to M5
``eco_a1_node_nor_low``                        new            M2 to M4
``eco_a1_node_nor_zeros``                      new            M2 to M4
``eco_a1_read_accepted``                       new            M2 to M4
``eco_a1_read_bit0``                           new            M2 to M4
``eco_a1_read_nand_left``                      new            M2
``eco_a1_read_nand_right``                     new            M2 to M4
``eco_a1_revision_address``                    new            M2 to M4
``eco_a1_revision_read``                       new            M2 to M4
``eco_a1_revision_select``                     new            M2 to M4
``eco_a1_revision_select_low``                 new            M2 to M5
``eco_a1_scan_delay``                          new            M2 to M4
``eco_a1_scan_restore``                        new            M2 to M3
``eco_a1_strobe_live``                         new            M2 to M4
``eco_a1_zero_and_0``                          new            M2 to M4
``eco_a1_zero_and_1``                          new            M2 to M3
``eco_a1_zero_nand_0``                         new            M2 to M3
``eco_a1_zero_nand_1``                         new            M2 to M3
``eco_a1_zero_nand_2``                         new            M2 to M4
``eco_a1_zero_nand_3``                         new            M2 to M3
``eco_a1_zero_nand_4``                         new            M2 to M3
``eco_a1_zero_nand_5``                         new            M2 to M3
``eco_a1_zero_nand_6``                         new            M2 to M4
``eco_a1_zero_nand_7``                         new            M2 to M4
``eco_a1_zero_nor_0``                          new            M2 to M3
``eco_a1_zero_nor_1``                          new            M2 to M4
``eco_a1_zero_nor_2``                          new            M2 to M3
``eco_a1_zero_nor_3``                          new            M2 to M3
=============================================  =============  =============


Timing at the touched endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make a1_endpoints`` now times every endpoint behind each of the 92 changed nets, on A1's database and on A0's, with the flow's extraction at SS and FF in both modes. In a1-6 that is 206 endpoints in each mode, of which 198 are timed (the rest are scan-enable pins of the select registers, untimed on both, and the spare flop's SE). Each is held to A0's worst slack of its mode, corner and check less 0.5 ps, and the target fails on any endpoint below that or any figure missing. It passed::

    SUMMARY func  slow 206 endpoints, 198 timed, 0 failing | setup worst A1 +29.47 at u_update/threshold_piece\[32\]$_DFF_P_/D, A0 worst +18.02, bound +17.52, A1 design worst +18.02 | hold worst A1 +42.94 at u_ring_node/select\[0\]$_DFF_P_/SI, A0 worst +23.35, bound +22.85, A1 design worst +23.33
    SUMMARY func  fast 206 endpoints, 198 timed, 0 failing | setup worst A1 +407.22 at u_update/threshold_piece\[32\]$_DFF_P_/D, A0 worst +220.62, bound +220.12, A1 design worst +220.62 | hold worst A1 +14.25 at u_update/threshold_piece\[34\]$_DFF_P_/D, A0 worst +8.65, bound +8.15, A1 design worst +8.65
    SUMMARY shift slow 206 endpoints, 198 timed, 0 failing | setup worst A1 +9140.47 at u_update/threshold_piece\[32\]$_DFF_P_/D, A0 worst +4753.26, bound +4752.76, A1 design worst +4752.42 | hold worst A1 +42.94 at u_ring_node/select\[0\]$_DFF_P_/SI, A0 worst +18.66, bound +18.16, A1 design worst +18.60
    SUMMARY shift fast 206 endpoints, 198 timed, 0 failing | setup worst A1 +9518.22 at u_update/threshold_piece\[32\]$_DFF_P_/D, A0 worst +4855.66, bound +4855.16, A1 design worst +4855.27 | hold worst A1 +14.25 at u_update/threshold_piece\[34\]$_DFF_P_/D, A0 worst +2.15, bound +1.65, A1 design worst +2.07
    A1 ENDPOINTS PASS

The seven rewired pins, in ps, func mode, as A0 / release 1.4 / release 1.5. The spare flop is untimed on A0 (-).

==============================  =========================  =====================  =========================  =====================
pin                             setup SS                   hold SS                setup FF                   hold FF
==============================  =========================  =====================  =========================  =====================
``gate_pass[6]/D``              717.5 / 532.5 / 529.1      45.8 / 84.9 / 85.3     789.5 / 686.8 / 683.9      13.1 / 33.0 / 33.2
``read_accepted/D``             9634.0 / 9532.8 / 9463.9   121.0 / 180.7 / 177.1  9785.1 / 9735.0 / 9704.8   55.0 / 83.7 / 82.2
``out_data[14]/D``              9549.6 / 9434.1 / 9395.5   113.3 / 168.9 / 171.2  9740.4 / 9682.2 / 9657.0   62.2 / 91.2 / 93.9
``out_data[0]/D``               9520.6 / 9426.5 / 9427.9   120.8 / 110.4 / 87.6   9723.9 / 9678.0 / 9676.9   56.6 / 42.5 / 32.2
``spare_6_5_flop_0/D``          - / 9614.1 / 9560.7        - / 171.7 / 177.5      - / 9764.8 / 9747.2        - / 94.6 / 96.9
``spare_6_5_flop_0/SI``         - / 9785.5 / 9783.1        - / 87.2 / 89.0        - / 9860.6 / 9859.5        - / 53.3 / 54.5
``shadow_bank[0].data[15]/SI``  9866.7 / 9820.3 / 9792.2   53.3 / 60.9 / 89.2     9917.5 / 9908.1 / 9890.9   21.9 / 5.7 / 23.7
==============================  =========================  =====================  =========================  =====================

The worst touched setup path, ``gate_local`` into ``threshold_piece[32]``, holds by +29.5 ps at SS (release 1.4: +8.7 ps from ``gate_local[5]``'s base register), so A1's worst func setup path is A0's own, at +18.0 ps. The new scan link holds by +23.7 ps at FF (release 1.4: +5.7 ps), 1.8 ps more than A0's link into the same pin, through the spare buffer and XNOR2.

Sign-off of a1-6
~~~~~~~~~~~~~~~~

One clean ``make signoff`` of 3a92ce1 at 8 threads from a fresh clone into an empty build link built A0 (layout-16, signoff-O) and then A1 (a1-6, signoff-P), with no stage run by hand. Its script ended ``14 passed, 0 open, 3 failed``: ``a1_checks``, ``a1_views`` and ``a1_signoff``. Signoff-O equals signoff-M and signoff-L in every figure, with ``rebuilt`` passing 2 of 2 against release 1.3's manifest, so A0 still rebuilds as release 1.3. Signoff-P ended in ``SIGNOFF FAIL hollyhock_kf_a1 (not signed off): 25 passed; failed: routing, drc, rebuilt, goals; open: rtl``::

    PASS  frozen       16 of 16 items passed, 547 s
    FAIL  drc          3 of 5 items passed, 1194 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (92.62, 100.81) in hollyhock_kf; stock blocks have none
            fail rule/M3.S.6: 5 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (101.19, 100.83) in hollyhock_kf, (121.20, 88.90) in hollyhock_kf, (122.64, 94.84) in hollyhock_kf and 2 more; stock blocks have none
    FAIL  routing      5 of 10 items passed, 1203 s
            fail rules/Corner_Spacing/M2: 5 in .../routing/violations.txt: eco_a1_node_nor_zeros and u_ring_node/_0332_ at 92.617 100.809 um, spare_6_4_low and u_update/net6528 at 107.412 71.181 um, ...
            fail rules/Corner_Spacing/M3: 17 in .../routing/violations.txt: clknet_2_0__leaf_clknet_free_core_clk_3_4_2 and u_ring_reset/_03_ at 128.979 86.160 um, ...
            fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: u_ring_node/_0902_ and u_ring_node/header_strobe at 105.870 93.348 um
            fail rules/Lef58EolKeepOut/M3: 3 in .../routing/violations.txt: u_ring_node/_0031_ and u_ring_node/_0408_ at 121.212 88.909 um, ...
            fail rules/Lef58SpacingEndOfLine/M3: 1 in .../routing/violations.txt: u_ring_node/_0031_ and u_ring_node/_0408_ at 121.221 88.909 um
    FAIL  goals        14 of 16 items passed, 0 s
            fail setup_slack_shift_SS_ns: 4.7524 (at least 4.7528)
            fail hold_slack_func_SS_ns: 0.02307 (at least 0.023222)
    OPEN  rtl          6 of 7 items passed, 1127 s
            fail random: 65 differences from the RTL in 64 random runs of 20000 cycles: u_splat.u_skid.out_data[88] in cycle 0, u_predict.u_recip.correction_base[0] in cycle 5, ...

The mask target is met: the frozen check finds no change on M6 to M9 or V5 to V8, nor in the placement, the base layers, the pins or the clock tree. Equiv, gatesim, bench, coverage and mutants pass on the patched RTL, and every slack item passes. Four things fail:

- ``routing`` and ``drc``: 27 violations of the corner-spacing and end-of-line rules and 6 corner-to-corner deck markers, each between a rerouted net and a held neighbour. The router counted none of them, because it read the neighbours as special wires (design review, R22). A1 is therefore not clean to mask, and the stage's stop on a dirty route (R20) does not cover these rules yet.
- ``goals``: two figures fall below release 1.3's less 0.5 ps, both on A0's own worst paths, which the fix does not touch (next section).
- ``rebuilt``: A1's views were not written, since ``make a1_views`` stopped at the chain trace (below).
- ``rtl``: the listed random-run fault of the command, now with 65 differences behind the same register copies (25 on a1-2), none in the logic that the fix changed.

=================================  =====================  =====================  =====================
figure                             A0 (layout-16, O)      release 1.4 (a1-2, N)  a1-6 (P)
=================================  =====================  =====================  =====================
setup, func SS                     +18.0 ps               +8.7 ps                +18.0 ps
setup, func FF                     +217.4 ps                                     +220.1 ps
setup, shift SS                    +4753.3 ps                                    +4752.4 ps
setup, shift FF                    +4855.7 ps                                    +4855.3 ps
hold, func SS                      +23.7 ps               +23.2 ps               +23.1 ps
hold, func FF                      +8.6 ps                +5.7 ps                +8.5 ps
hold, shift SS                     +21.3 ps                                      +21.2 ps
hold, shift FF                     +2.1 ps                +2.0 ps                +2.1 ps
layers changed                     -                      M1 to M7, V1 to V6     M1 to M5, V1 to V4
routing violations, deck markers   0, 0                   0, 0                   27, 6
clock skew (sign-off)              60.7 ps                60.7 ps                60.6 ps
port skew                          26.1 ps                26.1 ps                26.1 ps
IR drop, worst rail                1.24%                  1.24%                  1.24%
power at the workload              91.22 mW               91.13 mW               91.13 mW
wire length                        366,807 um             367,701 um             367,671 um
=================================  =====================  =====================  =====================

Release 1.4's record gives no shift setup or func FF setup figures, so those cells are empty.

The two goal misses
~~~~~~~~~~~~~~~~~~~

A0's worst setup path in shift mode at SS runs from the lockup latch ``scan_lockup_1`` into ``u_read_select/read_tag[0]`` SI through ``scan_lockup_1_out``, a net that the fix neither touches nor reroutes (its DEF entry is A0's, byte for byte). It loses 0.84 ps on A1 on the flow's extraction, from +4753.26 to +4752.42 ps, against a bound of +4752.76 ps:

=======================================  ========  ========
``scan_lockup_1_out``, SS, shift         A0        A1
=======================================  ========  ========
net capacitance (SPEF), pF               0.005465  0.005577
``scan_lockup_1/Q`` delay, ps            77.03     77.49
wire to ``read_tag[0]/SI``, ps           3.83      3.94
library setup time, ps                   21.68     21.83
=======================================  ========  ========

The cause is a new neighbour. The fix routes every changed net whole, its A0 branches included, and ``u_update/_00755_``, the output of ``gate_local[2]``, which gains one pin (the first input of ``zero_nand_2``), also drives the scan input of ``u_read_select/update_valid``. Its new route runs on M3 at x = 107.613 to 107.721 um, on the track next to the victim's M3 at x = 107.577 um, and the SPEF now couples the two. A0's worst func hold path at SS, from ``scan_in[11]`` into ``u_update/p12_negative[3]`` (copy 2) SI, loses 0.65 ps in the same way (+23.72 to +23.07 ps in sign-off); its neighbours were not traced in this session. ``make a1_endpoints`` can't see either, since neither endpoint is behind a changed net. The sign-off goals are the checks that catch them.

Trial a1-7, after the run and at 4 threads, kept the rerouted nets one track away from the 364 nets of A0's paths within 2 ps of each worst (obstructions on M2 to M5 around their wires, in the route session only). It routed clean by the router's count in two rounds, and the shift path came out at +4752.76 ps on the flow's extraction, on the bound and no better than that, so coupling through the layers above and below remains. The fix that these results point to is to keep each existing net's A0 wiring and route only the branch to its new pin. It was not tried.

Own checks and views
~~~~~~~~~~~~~~~~~~~~

In a1-6, ``make a1_checks`` failed at the scan shift simulation::

    FAIL chain 3: from scan_in[-1], 39 flops traced (948 to 949 allowed), 949 measured, 39 inversions (odd), flush of zeros reads 0, lockup latches 1, 2427 mismatches and 0 unknowns in 3813 cycles
    FAIL chain cover: 11379 scan flops, 10469 on chains, chain lengths sum to 10469

and ``make a1_views`` stopped with ``[ERROR FLW-0044] chain from scan_in[3] reaches 0 next stages after 911 cells``. The simulation measured 949 flops on chain 3, so the chain shifts, but both traces followed only buffers and inverters and stopped at the spare XNOR2 of the new link. A1's copy of both traces now passes an XOR2 or XNOR2 with exactly one input on a tie cell (b90d5c6, design review R24). At that commit, on a database identical to a1-6's (same DEF and SPEF), ``make a1_checks`` passed every script: register fanout, SLVT share (15.1%), insertion and skew (ring_clk 46.8 ps at SS over 658 sinks), scan shift 13 of 13 with chain 3 at 949 flops and 950 inversions, and the four-state reset 13 of 13. The reset check had not run in a1-6, since the target stops at its first failure. ``make a1_views`` at the same commit wrote A1's views, whose integration check passed 21 of 21 (``11379 of 11379 scan flops on chains, 155 spare flops off them``), and whose LEF is byte-identical to release 1.4's. They are not committed, since release 1.5 is not declared. ``make a1_endpoints`` ran in a1-6 itself and passed (above).

Failing input for the endpoint check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's A1 (``make a1`` at 1859788 on layout-16's database) was judged by the new ``make a1_endpoints`` against layout-16. Its list of changed nets is that release's ``a1_nets.txt`` (91 nets). The target failed::

    SUMMARY func  slow 207 endpoints, 199 timed, 3 failing | setup worst A1 +8.71 at u_update/threshold_piece\[32\]$_DFF_P_/D, A0 worst +18.02, bound +17.52, A1 design worst +8.71 | ...
    SUMMARY func  fast 207 endpoints, 199 timed, 1 failing | ... | hold worst A1 +5.69 at u_ring_node/shadow_bank\[0\].data\[15\]$_DFF_P_/SI, A0 worst +8.65, bound +8.15, A1 design worst +5.69
    A1 ENDPOINTS FAIL (4 below the bound)

Picture
~~~~~~~

.. image:: a1_changed.png
   :alt: The 92 changed nets of a1-6 over the cell outlines, in the ring node and the update pipeline, by layer from M2 to M5, with the spare cells in use and the reused inverter marked

``make a1_changed_picture`` draws each changed net of a1-6 by layer (M2 blue, M3 green, M4 orange, M5 purple) over the cell outlines, one panel for the ring node's 58 nets and one for the update pipeline's 34, with the 40 spare cells in use in red and the reused inverter in magenta. The long vertical runs in the lower panel are the ``gate_local`` outputs, rerouted whole.

Trials that failed
~~~~~~~~~~~~~~~~~~

Trials a1-3 to a1-5 ran before the clean run, on a copy of layout-15's final database, which layout-16 repeats. Trial a1-7 is described under The two goal misses.

- a1-3: the first held-layer route left the same single short after its first round. A second round in the same session stopped at DRT-0218 (guides not connected), so each round now runs in a session of its own from the patched DEF.
- a1-4: the route was clean after two rounds, but ``make a1_endpoints`` failed on two endpoints. At func SS, ``threshold_piece[32]`` held by +12.08 ps against the bound of +17.52 ps, because the zero test still read ``gate_local[5]``'s base register (the copy lookup above). At func FF, the scan link into ``shadow_bank[0].data[15]`` held by +8.01 ps against +8.15 ps with the spare inverter alone. The copy lookup, the nearest first-level NAND2s and the buffer and XNOR2 on the link followed.
- a1-5: ``A1_TOP_LAYER=M4``, for 7 masks, stopped at once with FLW-207: every output of ``u_ring_node/in_data_q[4]`` reaches above M4. Four existing nets that the fix must rewire carry A0 wiring on M5 (above), so M2 to M4 can't hold without rerouting A0 wiring on M5, and M5 stays the top layer.
- Writing the spliced nets into a database read from the routed DEF gave a database without A0's module hierarchy, so the constraints matched nothing and the SPEF was not annotated. The write session now reads the patched ``.odb``.

What is left
~~~~~~~~~~~~

- Check the spliced database with every net as a normal net and free the held neighbour of each violation for another round (R22). ``drt::check_drc`` is the router's own check for this, and was not yet run into the rounds.
- Keep each existing net's A0 wiring and route only its new branch, so that old branches don't move next to A0's worst paths (R23).
- Then run ``make signoff`` again from a fresh clone and the release run on A1.
