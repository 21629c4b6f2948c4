Closure of the first sign-off misses
====================================

Signoff-C (layout-3, RTL 820b5a5) left five misses: shift hold, scan-enable slew, clock pin slew, IR drop and the rtl check. We worked each at its cause and judged the fixes at placement, the tree or global route, on layout-3's placement or on run layout-4. Layout-4 is the current RTL (b96221b) with the tree and ECO scripts of effc660, built to the final stage at 8 threads; its ECO and a full run of the later scripts are still to come.

rtl check
---------

The rtl check found 242 registers differing, all in ``u_coeff.counter`` and ``u_coeff.snapshot``. The counter array was written element by element from eleven generate processes, and the synthesized netlist and the RTL reading named its bits differently (the netlist had ``u_coeff.counter[0][16]`` and up with no partner). Each counter is now the register ``count`` of its own generate block. Bench, coverage and mutants passed again on the new RTL.

On layout-4's netlist the counters pass, and 82 registers differ instead: ``u_predict.u_recip.correction_base[15]`` and the like, ``u_update.out_state`` and ``u_core_reset.port_hold``. The tool's note says every difference comes through registers found only in the RTL (48, such as ``u_predict.lower_sum``) or only in the netlist (25, such as ``u_predict.u_recip.out_valid``), which synthesis merges under other names. We then tried the ``[[retimed]]`` list three times, each on layout-4's netlist with ``--only rtl``:

.. list-table::
   :header-rows: 1

   * - list
     - result
   * - RTL-side and netlist-side names
     - refused: ``'u_predict.u_recip.out_valid' matches no register of the RTL``
   * - whole buses of the RTL side (``u_predict.lower_sum[*]``, ``seed_entry[*]`` and so on)
     - 3,830 of 10,606 registers differ, 495 RTL registers without partner
   * - the 48 RTL-only bits by name (committed)
     - 82 of 11,564 differ, unchanged, and nine of them are reached by no listed register

Whole buses take hundreds of registers that do have partners out of the pairing, and the random runs then start them from states that do not match, so nearly everything downstream diverges. The exact list is correct use but moves nothing: the 82 points stay ``unmatched registers`` in points.txt. One of them is the simplest possible merge. In ``kf_reset_tree`` both ``level_three_port`` and the kept ``level_three[0]`` load ``level_two[0]``, synthesis keeps one flop for both, and ``port_hold`` (``synchronised || level_three_port``) is reported as differing.

To see whether the check mishandles such a merge, we took ``kf_reset_tree`` out on its own, with the flow's synthesis steps, scan swap and register copies, and ran ``signoff run --only rtl`` on it. Every correct netlist passed (``pass registers: 20 of 20``), with the leaves and ``level_three_port`` merged into one copied flop named as in layout-4, and a netlist with ``port_hold`` moved to ``level_two`` failed on ``u_core_reset.port_hold``. So the check handles a plain merge, and the full design's failure lies elsewhere. Points.txt on the full design says ``unmatched``, where the small design's broken netlist says ``differs``, and 25 netlist flops are named after RTL wires rather than registers (``u_update.restart_state[25]``, ``u_predict.u_recip.out_valid``), which Yosys's ``rename -wire`` gives them. The pairing of those flops is the next thing to fix, by keeping register names through synthesis. That changes the netlist, so it needs a full rebuild and was not started in this session.

The third attempt changed synthesis. The 48 RTL-only registers came from four passes of the stock script. ``opt_merge`` folded ``level_three_port`` into ``level_three[0]``, because the keep attribute sat on the wires and not on the cells. ``opt_dff`` and ``wreduce`` removed registers whose input is constant (bits of ``seed_entry``, ``product_seed``, ``error_seed``, ``product_offset``, ``lower_sum`` and ``weighted_piece``). ``memory_dff`` moved the output register of the NOISE table ahead of the lookup, which renamed the ``restart_state`` flops. flow/synth.tcl now writes the passes of ``synth`` out, with keep on every flip-flop cell, ``-keepdc`` on ``opt`` and ``wreduce``, and ``memory -nomap -nordff``. Synthesis grew from 66,983 cells and 10,390 flops to 69,338 and 10,625 (cell area +2.6%).

On layout-7 (this synthesis, routed) the registers item passes::

    pass registers: 11682 of 11785 registers' next states proved equal to the RTL
    fail random: 17 differences from the RTL in 64 random runs of 20000 cycles: u_predict.u_recip.correction_base[0] in cycle 6, ...
    note: not a full proof: 103 of 36400 compare points rest on 20000 random cycles

The stock netlist left no undecided point, so the random runs had never run. We ran ``signoff run --only rtl`` on other databases of the same synthesized netlist:

.. list-table::
   :header-rows: 1

   * - database
     - undecided points
     - random runs
   * - the synthesized netlist alone (read_verilog, link_design, write_db)
     - 11
     - 0 differences
   * - layout-7's placement (scan, 961 register copies)
     - 103
     - 57 differences (``u_predict.u_recip.product_high[11]`` in cycle 5)
   * - the netlist alone with 32 exact copies of ``error_seed``, ``error_delta`` and ``seed_fraction_low`` in ``u_predict.u_recip`` (same clock and D, half the sinks)
     - 106
     - 7 differences (``correction_base[15]`` in cycle 6)

Reduced designs (``kf_recip`` at widths 27 and 13, ``kf_predict``), synthesized with the same script, pass with every point proved. A copy with the same clock and D as its original can differ from it only in a start state that the RTL cannot reach, so the differences come from the random runs' start states for copies, not from the netlist. The equiv check, which handles the same copies, proves the final netlist equal to the synthesized one. A small case in signoff/repro/rtl_random_copies reproduces it (``run.sh``). A gated 16-bit register with 31 exact copies beside a Booth-mapped product sum passes the rtl check without the copies and fails its random item with them (31 differences, all in cycle 0), while every register that reads a copy is proved and equiv proves the copies equal. With a load enable in place of the clock gate the copies pass. So the fault needs a copy on a gated clock and some undecided point elsewhere, which the full design has in the stage registers of ``kf_recip``. The random item stays open as a fault of the command (pending row ``rtl:random``).

Naming every flop after its RTL register (``rename -wire -move-to-cell``) passed the 32-copy case but broke the pairing of the layout's own copies (5,133 of 11,178 registers differing after placement), so it was dropped.

Shift hold
----------

In shift both clocks come in phase from one source. On layout-3 the ring tree arrived at 192 to 222 ps and the core tree at 237 to 297 ps (SS, extracted), so paths from the shadow bank into the active bank missed hold by 63.2 ps. The flow had never timed them, because its shift sessions held ``test_mode`` high.

The tree stage now puts delay buffers behind the ring root until the middle of the ring's arrivals reaches the core clock's, and a shift session (``cts_shift.tcl``, ``test_mode`` free) repairs shift hold before routing. The ECO lists shift hold misses in a shift session and mends them in the functional session.

========================================  ====================  ====================
layout-4, SS                              before                after
========================================  ====================  ====================
ring_clk arrivals at the tree stage       197.9 to 229.0 ps     289.7 to 320.7 ps (3 buffers)
core_clk arrivals at the tree stage       266.8 to 326.1 ps     unchanged
shift hold after the tree                 -27.5 ps, 687 ends    +9.9 ps (1,132 buffers)
shift hold, routed and extracted          (-63.2 ps, layout-3)  -11.9 ps, scan-in pins only
========================================  ====================  ====================

Scan-in hold buffers
--------------------

Chains stitched by location before the tree put flops of different clock leaves next to each other, and the tree stage then added about 7,900 hold buffers, most on scan-in pins. ``scan_restitch.tcl`` reorders each chain after the tree by clock leaf, with the same flops, ends, lockup latches and synchroniser order. On layout-3's placement: leaf changes along the chains 7,472 before and 1,558 after, hold buffers 7,909 before and 2,945 after, scan wire 19.3 mm before and 32.6 mm after. scan_sim passed 12 of 12 chains on that database. Layout-4 predates this change (7,538 hold buffers at the tree, 60% placed after it).

Scan-enable slew
----------------

``scan_en`` reached its SE pins through whatever ``repair_design`` built, and after routing 189 pins in the SRAM banks were still over 320 ps. ``scan_enable_tree.tcl`` now builds its tree at placement: at most 20 SE pins a BUFx4 leaf, 12 leaves a cluster, 8 clusters a branch, and trunks repeated every 60 um. On layout-3's placement the worst SE slew at global route fell from 502 ps (2,444 pins over 320 ps) to 114 ps.

Clock pin slew
--------------

Nine copies of ``u_read_select/read_bank[0]`` along the band hung on one leaf of a gated clock, 101.6 ps at TT against 60 ps. The tree stage now splits every leaf with a clock pin over 45 ps at SS in two, moves the leaf buffer to one half and gives the other half a copy of it. On layout-3's tree: 123 ps before, 40.8 ps after (SS, placement estimates). Leaves also hold at most 24 sinks within 50 um now, which by itself did not change that leaf.

IR drop
-------

We solved the grid from sign-off's own run and followed the current back from the worst node. From the M9 pins to M8 the drop was under 0.6 mV. It built up along M7 joints (up to 9.5 mV) and M6 rows (up to 12.6 mV), because the only joints to M8 lay under the M9 straps, 21.6 um apart, none over most SRAMs. The grid now has two M7 pairs over each SRAM, M8 every 5.4 um (M8 carries no signals), and the core M5 straps at an offset that brings one within 4.2 um of every channel cell.

================================  =========  =========
sign-off IR on layout-3           VDD        VSS
================================  =========  =========
old grid                          3.45%      3.44%
SRAM M7 pairs only                2.34%      3.00%
plus M8 at 5.4 um                 1.56%      1.62%
plus M5 offset (committed)        1.42%      1.23%
================================  =========  =========

The figures come from layout-3 with its grid removed and the new one put in, so they are an estimate for IR only. At global route on the new grid's placement: no overflow, M7 capacity 1.9% lower over the block.

ECO routing
-----------

Layout-4's ECO stopped with ``[ERROR DRT-1231] Pin u_coeff/transform\[131\]$_DFF_P_/SE does not have access point`` in its incremental detailed route, at 8 threads and again in a trial at 4. A second detailed route in the same session ended with 1,495 markers. The ECO now routes the changed nets globally, removes every signal wire and writes the database, and the detailed route stage's script routes it from the guides in a fresh session. On layout-4 that route ended with 0 markers, and hold after it was +4.4 ps at FF, against the ECO's 5 ps margin. In the run of record the ECO routed this way with 0 markers, after two fixes (runs/signoff.rst).

Clock skew
----------

Layout-5 missed the 80 ps skew budget at SS (core_clk 225.2 to 336.0 ps over every sink, make clock_report) and sign-off's port skew on one register (``g_bank[1].u_bank/last_data[56]``, 54.6 ps from the mean against 44.45 ps). Both came from the 71 registers behind ``g_bank[1].u_bank/last_clk``, which arrived at 320 to 336 ps while the body of the tree arrived at 240 to 300 ps.

We timed every clock pin of layout-5 three ways: on the tree stage's placement estimate, on its global-route parasitics, and on the final SPEF. Every leaf but eight read 31 ps earlier extracted than estimated (standard deviation 4.4 ps), and the final figure followed global route at a steady 21 ps less (2.5 ps). The eight leaves of that one gate read 30 ps later at global route than estimated, and 5 ps later extracted. Its registers lie on both sides of SRAM 0 (25 left of it, 42 in the channel to its right). The gate was placed at 44.1 um in the channel, but the tree stage moved it to the centroid of its registers, which fell on the macro, and legalization put it at 28.7 um, on the far side. The gate's output and two leaf nets then crossed the macro, and their routes went round it.

A clock gate whose registers lie in more than one channel between the SRAMs now gets a copy for each further channel, with the registers of that channel, and each gate is placed among its own registers before the trunk is built. Twelve of 117 gates are split this way, into 16 copies. The balancing goal also went from 60 to 50 ps, which delays more early branches (93 delay buffers against 54).

==========================================  ====================  ====================
layout-5's placement, SS, global route       before                after
==========================================  ====================  ====================
core_clk arrivals, every sink                244.2 to 362.5 ps     259.5 to 317.1 ps
core_clk skew                                118.3 ps              57.6 ps
ring_clk arrivals                            290.9 to 325.3 ps     291.3 to 323.3 ps
setup after repair                           -5.6 ps               +3.5 ps
hold after repair                            -12.2 ps              +0.3 ps
overflow                                     0                     0
==========================================  ====================  ====================

The after column is a trial of the tree and global-route stages on layout-5's placement at 6 threads. Layout-7 carried it through routing: ``make clock_report`` read core_clk at 239.8 to 296.1 ps over every sink at SS (skew 56.3 ps) and 136.4 to 166.7 ps at FF, ring_clk 282.1 to 321.2 ps at SS, and sign-off's port skew passed.

The copies share their gate's enable net, which then reaches across the SRAM band. On layouts 6 and 7 the read gate's enable slewed at 735 and 574 ps against 320 ps until the ECO buffered it (``u_read_select/u_read_gate/u_cell_channel8/ENA 320.00 735.42 -415.42 (VIOLATED)``). The tree stage now runs ``repair_design`` right after placing the copies. In a trial on layout-7's placement it added 7 buffers on 3 nets, and the read gate's enable pins slewed at 28 to 57 ps.

Register copies of tied registers
---------------------------------

Synthesis now keeps registers whose D is constant (82 of them). On layout-7 one of them, ``u_update.u_recip.seed_fraction_low[2]``, had 26 sinks and was copied, and the equiv check failed::

    fail registers: 18 of 11829 registers' next states differ from the synthesised netlist: u_update.u_recip.product_low[10], ...

The copy has the same next state, a constant, as every other tied register on its clock, so it can't be told from them. The check on layout-7's floorplan could not read the netlist (``Cannot add cell '\scan_in_tie'``), and on its placement it failed as on the final database. Register copies now leave out tied registers. On a trial of the place stage with that change, equiv passed 6 of 6 in 38 s (547 s before), and ``make fanout`` failed on that one register, 26 sinks against 24. It stays open under ``fanout`` in signoff/pending.

Register fanout: the tied fraction bits
---------------------------------------

After two attempts (copying the register, then leaving tied registers uncopied) ``make fanout`` still failed on layouts 8 and 9::

    FAIL u_update.u_recip.seed_fraction_low[2]: 26 sinks

The register exists only because synthesis keeps every RTL register. ``kf_recip`` aligns its input to 16 bits, so with ``WIDTH`` 13 the fraction's three low bits are always zero, and ``seed_fraction_low[2:0]`` held constants behind flops that loaded every partial product of ``product_low``. The third attempt went to that cause in the RTL (3dd2d85): for an input narrower than 16 bits the seed stage registers only the fraction bits that can be non-zero, and the low bits are constants. The 27-bit instance in the predictor is unchanged. This is an RTL change after the freeze. It changes no function, since the removed flops only ever held zero, and the bench passed 16 of 16, coverage 3 of 3 and mutants 2 of 2 on it before the rebuild.

=====================================  ========================  ========================
``make fanout``, routed                 layout-9                  layout-10
=====================================  ========================  ========================
largest fanout                         26                        21
registers over 24 sinks                1                         0
register copies                        960 of 544 registers      972 of 548 registers
setup at SS, sign-off                  +17.3 ps                  +26.8 ps
=====================================  ========================  ========================

Run of record
-------------

Layout-5 (signoff-D) carried the classes of the first sign-off misses through to sign-off and left the rtl check and clock skew open. Layout-9 (signoff-G, runs/signoff.rst) carries every fix above, and layout-10 (signoff-H) adds the fanout fix:

=============================  ===============================  ===============================  ===============================  ===============================
class                          signoff-C (layout-3)             signoff-D (layout-5)             signoff-G (layout-9)             signoff-H (layout-10)
=============================  ===============================  ===============================  ===============================  ===============================
hold, shift                    -63.2 ps at SS, 349 endpoints    +4.1 ps worst over both modes    +4.1 ps worst over both modes    +4.0 ps worst over both modes
scan-enable slew               189 pins over 320 ps             electrical 13 of 13              electrical 13 of 13              electrical 13 of 13
clock pin slew, TT             101.6 ps on 9 pins               52.4 ps                          36.9 ps                          35.4 ps
IR drop                        3.45% VDD, 3.44% VSS             1.40% VDD, 1.23% VSS             1.18% VDD, 1.33% VSS             1.26% VDD, 1.38% VSS
trunk rule, DRC                replaced by the ECO              0 markers in 50 windows          0 markers in 50 windows          0 markers in 50 windows
ECO routing                    DRT-1231 (layout-4)              0 markers                        0 markers                        0 markers
rtl                            242 registers                    82 registers                     passes, 7 of 7                   random runs fail (tool row)
clock skew, SS, every sink     not recorded here                110.9 ps                         54.7 ps                          52.7 ps
port skew, SS                  not recorded here                54.6 ps on one register          22.4 ps                          24.6 ps
setup, func, SS                +1.5 ps                          +22.2 ps                         +17.3 ps                         +26.8 ps
=============================  ===============================  ===============================  ===============================  ===============================

The synthesis change and the tied registers left one new miss on layout-9, the fanout of ``u_update.u_recip.seed_fraction_low[2]`` (26 sinks against 24). Layout-10 removes it at its cause (above) and passes ``make fanout`` with 21 sinks at most. Its rtl check failed again in the random runs behind register copies, which is the fault of the command that runs/signoff.rst (Signoff-H) describes.
