Revision A1: metal-only fix
===========================

Revision A1 (release 1.4) adds two functional changes to A0 (release 1.3) in metal only, on A0's base layers and its spare cells: a gate of 0 turns the gate off, and ring address 0x02 reads ``REVISION`` as 16'h0001 (interface notes, Registers and Gate). A0's RTL, model, cases, bench and flow scripts are unchanged. ``make a1`` applies the patches in ``eco/a1/`` to a copy of the sources under ``build/a1/src``, synthesizes the patched RTL with A0's settings as the reference netlist, and runs ``eco/a1/metal_fix.tcl`` on the final database that A0's sign-off reads.

The run of record is a1-2, the A1 half of a clean ``make signoff`` of 76c7288 at 8 threads, whose A0 half is layout-15. Trial a1-1 ran the same script on layout-14's database before the commit, and gave the same spare cells, nets and route.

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
