Trial clock tree
================

The trial tree was built on the placed database before scan was stitched (``make cts`` with ``flow/cts.tcl``, the RTL of 7f0929f) to measure insertion delay and skew before the outline is frozen. We used the stock tree builder with a BUFx16f root buffer at the ``core_clk`` pin in the south-west corner, clock wire RC from M5, clusters of 30 and 80 um, and the SRAM clock pins taken off before the tree and fed afterwards by one BUFx16f each from the register tree one level above the leaves. The hand-built M6/M7 trunk of the plan was not built in this trial.

``flow/clock_report.tcl`` measures the arrival at every sink of each clock, SRAM ``rclk`` and ``wclk`` included (9,735 sinks of ``core_clk``):

============================================  ==========================  =========
variant                                       insertion min/mean/max ps   skew ps
============================================  ==========================  =========
stock BUFx12 tree, SRAM pins left off          353.5 / 407.3 / 491.6      138.0
``-no_insertion_delay``                        241.1 / 371.9 / 453.2      212.1
clusters 30/80 and root buffer                 291.2 / 366.3 / 439.6      148.4
plus SRAM buffers and trimming, BUFx12         306.4 / 352.7 / 394.6       88.2
BUFx16f throughout, seven delay buffers cut    290.2 / 331.9 / 366.8       76.6
============================================  ==========================  =========

The last row at each corner::

    core_clk SS: insertion min 290.2 mean 331.9 max 366.8 ps, skew 76.6 ps ... FAIL
    core_clk FF: insertion min 158.4 mean 182.8 max 206.4 ps, skew 47.9 ps ... PASS
    ring_clk SS: insertion min 243.0 mean 249.0 max 257.8 ps, skew 14.8 ps ... PASS

Skew meets 80 ps, but the latest sinks (flops of ``u_predict``) arrive at 366.8 ps, over the 350 ps cap. The tree has 7 to 11 stages from the port to a sink, the clock gates counted, and 1,004 buffers. The SRAM clock pins arrive at 351 to 361 ps, at the late end, where the plan wanted them early.

After the tree, without repair, setup at SS is -82.6 ps. Every worst path runs from the ``post_tready`` input to the enable of an output-queue clock gate, because a gate at the first level below the root is clocked about 155 ps before the mean arrival that the port budget counts from. Hold misses by up to 71 ps at FF on SRAM ``wdata_in`` pins, the hold buffers the plan expected. Channel fill beside the SRAMs rose from 28.5% to at most 31.6% (the limit is 60%).

Causes and next steps:

- Insertion needs fewer stages. The plan's M6/M7 trunk to the centre of the register area, with the gates at the first level below its taps, is the next attempt.
- The output queue's gates take ``post_tready`` straight from the port. The port must meet a register first (the plan says every input does), so the RTL must register ``post_tready`` before it reaches a gate enable. ``meas_tvalid`` has the same fault: it reaches the resolver's release window through logic.
- Feeding the SRAM buffers two levels above the leaves clocks them about 40 ps earlier and cuts their hold buffers.

The report script was seen to fail on a bad input: a scratch database with one SRAM ``rclk`` behind six extra BUFx2 gave ``max 729.1 ps, skew 438.9 ps ... FAIL``. It prints PASS or FAIL but exits 0, so a failing trial does not stop the stage yet.
