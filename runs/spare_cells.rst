Spare cells
===========

Release 1.2 had no spare cells, so any late fix would have needed new base layers. ``flow/spare_cells.tcl`` now places 78 clusters of spare gates and flops in the place stage (integration notes, Spare cells). Run spare-1 built them from the synthesized netlist, floorplan and grid of layout-11, which were taken over unchanged, with ``make place`` and then ``make eco`` at 4 threads. The floorplan stage ran again because its hash holds the absolute path of the synthesized netlist, and it gave a byte-identical database, so the grid stage reported its inputs unchanged.

The place stage reported::

    Register copies in all: 972
    Scan chains 12, 967/967/966/966/966/966/966/966/966/966/966/966 flops, lockup latches 2
    Spare grid 11 columns by 8 rows, pitch 15.38 x 15.39 um, 78 clusters of 14 cells and a tie
    Spare cells 1170, 161.5 um2, 1.56% of the other 10383.4 um2 of standard cells

The second figure is taken before electrical repair. On the placed database the spares are 1.55% of the other 10,391 um2, and on the final database 1.44% of 11,197 um2.

.. image:: spare_cells.png
   :alt: Placed layout with each spare cluster marked in red, the channel clusters split across the blocked middle of each channel

Counts
------

=============  ========================  ======
kind           cell                      count
=============  ========================  ======
``nand2_*``    ``NAND2x1_ASAP7_75t_L``   156
``nor2_*``     ``NOR2x1_ASAP7_75t_L``    156
``inv_*``      ``INVx2_ASAP7_75t_L``     156
``aoi22``      ``AOI22x1_ASAP7_75t_L``   78
``ao22``       ``AO22x1_ASAP7_75t_L``    78
``xor2``       ``XOR2x2_ASAP7_75t_L``    78
``xnor2``      ``XNOR2x2_ASAP7_75t_L``   78
``maj``        ``MAJx2_ASAP7_75t_L``     78
``buf``        ``BUFx4_ASAP7_75t_L``     78
``flop_*``     ``SDFHx1_ASAP7_75t_L``    156
``tie``        ``TIELOx1_ASAP7_75t_L``   78
=============  ========================  ======

The grid has 11 columns and 8 rows (88 points). Ten points in the SRAM band fall on an SRAM or its halo and are left out, so the band holds 12 clusters: two in each channel and two on each side of the band. All 1,170 cells are FIRM on the final database, the gates and ties and the 78 tie nets are dont_touch, and the 156 flops are free.

Results
-------

===============================================  =====================  =====================
figure                                           layout-11              spare-1
===============================================  =====================  =====================
standard cells at placement (ties aside)         69,756                 70,848
setup at placement, SS                           -16.1 ps, TNS -189.6   -15.9 ps, TNS -185.2
channel fill at placement (``make check``)       32.7 to 34.0%          34.0 to 35.2%
utilization at placement (``make check``)        56.6%                  57.4% (limit 57%)
setup after the tree                             +10.9 ps               +9.9 ps
global route wire length                         498,673 um             500,788 um
detailed route violations                        0                      0
shift hold buffers in the ECO                    75                     181
sign-off setup, func SS                          +26.8 ps               +28.4 ps
sign-off hold, FF (both modes)                   +4.0 ps                +4.2 ps
sign-off hold, func SS                           +21.4 ps               +22.6 ps
sign-off cell area                               11,223 um2             11,389 um2
register fanout, routed                          21                     21 (11,604 registers, 972 copies)
===============================================  =====================  =====================

On the final database, ``signoff run --only structure,equiv,crossings,constrained,clocks,electrical,placement,routing,slack`` (out folder ``build/signoff/spare``) passed all nine checks::

    PASS  structure    7 of 7 items passed, 34 s
    PASS  placement    4 of 4 items passed, 45 s
    PASS  crossings    6 of 6 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 96 s
    PASS  electrical   13 of 13 items passed, 170 s
    PASS  slack        36 of 36 items passed, 170 s
    PASS  constrained  19 of 19 items passed, 381 s
    PASS  clocks       16 of 16 items passed, 381 s
    PASS  routing      6 of 6 items passed, 392 s

Structure, equiv and crossings also passed on the placed database, and ``signoff run --early`` passed on a trial database (layout-11's placement with the spares added). No ``[[allow]]`` entry was needed: structure lists no constant output or unread input for the spares, and crossings reports ``0 registers whose clock pin can switch and takes no clock of the SDC``, so the tied clock pins are accepted. ``make scan_sim`` on the final database passed 13 of 13 (``PASS chain cover: 11594 scan flops, 11594 on chains``, with ``spare flops left out 156`` in its netlist log). ``make fanout`` passed (largest fanout 21), and ``make check`` on the final database passes ``scan_spares: 156 spare flops, none on a chain``.

What failed or went unchecked
-----------------------------

- ``make check`` on the placed database fails its utilization item: ``FAIL utilization: 57.4% placed against 54% +-3 points``. Layout-11's placement read 56.6%, and the spares add 0.7 points. Any spare set of 1% or more of the standard-cell area crosses the 57% bound, and about 0.65% is the most that fits. The check was left as it is, so this item fails in CI until the spare share or the bound is settled. Channel fill holds (35.2% at most against 60%).
- ``make check`` on the final database fails utilization at 93.7% because fill counts, as it does on layout-11's final database.
- The comments of ``flow/spare_cells.tcl`` were edited after this run placed the design, so a new ``make place`` runs the stage again. No command changed.
- The ECO added 181 shift hold buffers against 75 on layout-11. Shift hold still passes at +4.2 ps, and the cause of the difference was not traced.
- The rest of sign-off (bench, gatesim, rtl, power, IR drop, DRC, LVS, antenna, views) was not run on spare-1.
