Worst paths of the run of record
================================

Excerpts of the worst path in each mode from sign-off's own timing reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``) of the release run on layout-5, which read the same slack as signoff-D. Times are in ns. The worst hold path at FF ends in the late gated subtree of SRAM bank 1 (runs/signoff.rst).

func mode, SS, setup: +22.2 ps
------------------------------

::

    Startpoint: post_tready (input port clocked by core_clk)
    Endpoint: u_output_queue/read_pointer[2]$_SDFFE_PP0P__copy1_30
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
                                            1.0351   data arrival time
                                 -0.0270    1.0875   clock uncertainty
                                  0.0000    1.0875   clock reconvergence pessimism
                                 -0.0302    1.0574   library setup time
                                            1.0574   data required time
                                           -1.0351   data arrival time
                                            0.0222   slack (MET)

func mode, FF, hold: +4.1 ps
----------------------------

::

    Startpoint: g_bank[1].u_bank/write_data[22]$_DFF_P_
    Endpoint: g_bank[1].u_bank/last_data[22]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
                                            0.2215   data arrival time
                                  0.0080    0.2249   clock uncertainty
                                 -0.0114    0.2135   clock reconvergence pessimism
                                  0.0040    0.2175   library hold time
                                            0.2175   data required time
                                           -0.2215   data arrival time
                                            0.0041   slack (MET)

func mode, SS, hold: +18.4 ps
-----------------------------

::

    Startpoint: u_predict/side[528]$_DFF_P_
    Endpoint: u_sched/measurement_z[0]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
                                            0.2783   data arrival time
                                  0.0080    0.2735   clock uncertainty
                                 -0.0184    0.2551   clock reconvergence pessimism
                                  0.0048    0.2599   library hold time
                                            0.2599   data required time
                                           -0.2783   data arrival time
                                            0.0184   slack (MET)

shift mode, SS, setup: +4793.1 ps
---------------------------------

::

    Startpoint: scan_lockup_1 (negative level-sensitive latch clocked by ring_clk)
    Endpoint: u_core_reset/reset[7]$_DFF_P__copy1_7
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
                                            5.3772   data arrival time
                                 -0.0270   10.1940   clock uncertainty
                                  0.0000   10.1940   clock reconvergence pessimism
                                 -0.0237   10.1704   library setup time
                                           10.1704   data required time
                                           -5.3772   data arrival time
                                            4.7931   slack (MET)

shift mode, SS, hold: +16.8 ps
------------------------------

::

    Startpoint: u_coeff/snapshot[67]$_DFF_P_
    Endpoint: u_ring_node/counter_copy[67]$_DFF_P_
              (rising edge-triggered flip-flop clocked by ring_clk)
    Path Group: ring_clk
                                            0.3358   data arrival time
                                  0.0080    0.3146   clock uncertainty
                                  0.0000    0.3146   clock reconvergence pessimism
                                  0.0043    0.3190   library hold time
                                            0.3190   data required time
                                           -0.3358   data arrival time
                                            0.0168   slack (MET)

shift mode, FF, hold: +4.1 ps
-----------------------------

::

    Startpoint: g_bank[1].u_bank/write_data[22]$_DFF_P_
    Endpoint: g_bank[1].u_bank/last_data[22]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
                                            0.2215   data arrival time
                                  0.0080    0.2249   clock uncertainty
                                 -0.0114    0.2135   clock reconvergence pessimism
                                  0.0040    0.2175   library hold time
                                            0.2175   data required time
                                           -0.2215   data arrival time
                                            0.0041   slack (MET)
