Register fanout
===============

The specification allows no register output to reach more than 24 sinks in the routed design, counted through buffers and inverters, with clock nets aside. ``flow/check_fanout.tcl`` (``make fanout``) counts exactly that on a database, prints each register over the limit and exits with an error if there is one.

On place-6 (RTL 7f0929f) it failed::

    FAIL u_read_select/read_bank[0]$_DFF_P_/QN                                     513 sinks
    FAIL u_output_queue/read_pointer[0]$_SDFFE_PP0P_/QN                            293 sinks
    Registers 10400, largest fanout 513, over 24: 387
    FAIL register fanout

Most of the 387 are multiplier operands in ``kf_predict`` and ``kf_update`` (33 to 77 sinks) and the selects of wide multiplexers (read bank, read pointer, bank write selects). Writing each copy into the RTL would have meant splitting every multiply by hand. We make the copies on the placed netlist instead, where the loads' positions are known.

``flow/clone_registers.tcl`` runs in the place stage after the timing-driven global placement and before the scan chains are stitched. For a register whose output reaches more than 20 sinks through buffers and inverters, it collects the leaf sinks with their polarity, splits them into groups of at most 16 by halving along the wider side of their bounding box, and drives each group from its own copy of the register, placed at the group's centre. Sinks that took the inverted output get one inverter per copy. The copies share the register's clock, data and scan enable, and are stitched into the chains like any other flop. Synchroniser stages are never copied. The margin below 24 leaves room for the scan-in pin and for gates that timing repair clones later.

Before it went into the flow, the script was run on a copy of place-6, and each leaf sink's driving register (copies mapped back to their original) and polarity were compared before and after: all 57,081 sinks matched. The sign-off equivalence check proves copies against the synthesized netlist.

======================  ===========  ===========
figure                  place-6      place-7
======================  ===========  ===========
registers               10,400       11,370
scan flops              10,390       11,360
buffers                 3,429        1,746
inverters               8,251        8,913
largest fanout          513          21
registers over 24       387          0
register copies         0            970
standard cells          67,274       67,327
======================  ===========  ===========

Place-7 has only 53 more cells than place-6: the 970 copies and 662 more inverters came with 1,683 fewer buffers, since ``repair_design`` no longer builds trees on those nets. The routed figure is measured again on the final database.
