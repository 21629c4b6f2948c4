Layout runs
===========

These runs take a placed database through the clock tree, global and detailed routing, fill, extraction and GDS, at eight threads. Timing after the tree and at global route uses OpenROAD's estimates. The final figures use RCX extraction with the kit's rules, both corners loaded, 5% OCV and the SDC's uncertainty.

Layout-1: first pass on place-6
-------------------------------

The stages were first run on place-6 (RTL 7f0929f, before the register copies), to prove the scripts end to end.

=============================  ===============  ======================  =========  =====  ======================
stage                          setup WNS, SS    hold SS / FF            overflow   DRC    cells / cell area
=============================  ===============  ======================  =========  =====  ======================
tree, before repair            -76.6 ps         -37.3 ps (worst)
tree, after repair             +10.0 ps         +23.1 / +5.2 ps                           76,259 / 10,910 um2
global route, after repair     +4.1 ps          +11.5 / -15.5 ps        0                 76,399 / 10,925 um2
detailed route                                                                     3
final, func (extracted)        +19.2 ps         -17.3 / -19.2 ps
final, shift (extracted)       +5,541 ps        -38.8 / -43.5 ps
=============================  ===============  ======================  =========  =====  ======================

The tree passed at both corners on placement estimates::

    core_clk SS: insertion min 265.9 mean 297.6 max 329.6 ps, skew 63.7 ps over 9752 sinks, limits 350 and 80 ps: PASS
    core_clk FF: insertion min 153.6 mean 173.4 max 194.8 ps, skew 41.2 ps over 9752 sinks, limits 350 and 80 ps: PASS

Hold repair after the tree inserted 7,660 buffers, almost all on scan-in pins. Chains are stitched by location before the tree, so neighbours on a chain often hang on different branches, and the direct QN to SI path is shorter than the skew between them at FF. Hold repair at global route ran for more than ten minutes without finishing a pass, so that stage now repairs setup only and hold is left to the ECO.

Three findings went into the scripts:

- The double-width rule sat on every layer of the trunk nets, and the router left ``Rect Only`` markers on M5 at the trunk's via stacks. The rule now covers M6 and M7 only.
- ``-clock M6-M7`` on its own lifted nearly every clock net to M6 and M7 (1,294 of 1,367). Global route now routes the leaf trees as signals and holds only the trunk, centre and branch nets to M6 and M7.
- In shift mode the reset pins had a hold check against the synchronisers (-43.5 ps at FF). ``shift.sdc`` now bounds them as ``func.sdc`` does.

Layout-2: frozen RTL with the older tree script
-----------------------------------------------

Layout-2 ran the same stages on the frozen RTL (820b5a5). Its tree script still had the trunk rule on every layer, since the change above landed while it was running.

Register copies added about 1,000 sinks to ``core_clk``. The first tree missed the insertion cap by 0.2 ps (350.2 ps at SS), because the balancing loop delayed branches whose own latest sink was then pushed past the clock's latest. A branch is now delayed only if its latest sink stays 40 ps clear of the clock's latest. The second tree passed::

    core_clk SS: insertion min 269.5 mean 300.7 max 329.3 ps, skew 59.8 ps over 10713 sinks, limits 350 and 80 ps: PASS
    core_clk FF: insertion min 154.4 mean 174.5 max 197.7 ps, skew 43.3 ps over 10713 sinks, limits 350 and 80 ps: PASS
    ring_clk SS: insertion min 201.7 mean 216.6 max 232.6 ps, skew 30.9 ps over 656 sinks, limits 350 and 80 ps: PASS

After the tree, setup was -2.8 ps and hold +7.4 ps (7,909 hold buffers). Global route had no overflow, with M2 at 50% and M3 at 34% of capacity, and ended at -21.7 ps setup (TNS -50.5 ps) and -2.5 ps hold after its setup round. Detailed routing stalled near 180 markers (178 after fifteen iterations, 168 of them ``Rect Only`` on M5), the trunk-rule fault above, and we stopped it there.

Layout-3: frozen RTL, full flow
-------------------------------

Layout-3 is the reference run: RTL 820b5a5 from synthesis to GDS, eight threads, in a folder of its own (``FLOW_DIR=build/flow2``). Its placement was byte-identical to layout-2's. The tree and both repairs gave the same figures as layout-2, and the trunk nets were held to M6 and M7 during global route.

=============================  ===============  ======================  =========  =====  ======================
stage                          setup WNS, SS    hold                    overflow   DRC    cells / cell area
=============================  ===============  ======================  =========  =====  ======================
placement                      -85.96 ps                                                  67,327
tree, after repair             -2.8 ps          +7.4 ps
global route, after repair     -21.7 ps         -2.7 ps                 0
detailed route                                                                     0      77,530 / 11,176 um2
final, func (extracted)        +1.4 ps          -14.4 ps (one pin)
final, shift (extracted)       +5,566 ps        met in OpenROAD
=============================  ===============  ======================  =========  =====  ======================

Detailed routing took 28 minutes and seven iterations (16,676, 1,748, then 31, 1, 1, 0 markers), for 346,628 um of wire and 703,854 vias. Placement missed by 86 ps in ``kf_update``'s multiplier stages, against 20 ps on the same RTL a commit earlier (place-7): the difference in the netlist is a few reset terms, so this is placement noise, and the tree's repair took it back.

The routed and extracted tree (``make clock_report`` on the final database)::

    core_clk SS: insertion min 237.5 mean 270.5 max 296.6 ps, skew 59.1 ps over 10713 sinks, limits 350 and 80 ps: PASS
    core_clk FF: insertion min 135.6 mean 154.0 max 170.0 ps, skew 34.3 ps over 10713 sinks, limits 350 and 80 ps: PASS
    ring_clk SS: insertion min 192.0 mean 207.0 max 222.5 ps, skew 30.5 ps over 656 sinks, limits 350 and 80 ps: PASS

Register fanout on the routed database is at most 21 sinks, and SLVT is 14.8% of the cells.

The ECO's functional round read the final SPEF, inserted 83 buffers on 80 nets of the scan-enable tree (``repair_design`` with the test inputs freed), found no setup miss, inserted 28 hold buffers, moved the ten trunk nets to the spacing-only rule, and routed 235 nets again with no marker left. The first attempt at the ECO stopped on a bracket error in the scan-in buffer code, and the second stopped just after writing the functional round's database, because the script was edited while it ran (OpenROAD reads a script as it goes).

The shift round was then run by hand. With ``test_mode`` held high it found only two hold misses, since OpenSTA passes no clock through a clock gate whose test enable is held at 1. With ``test_mode`` freed it found 466 endpoints, inserted 245 hold buffers, and its detailed placement moved 1,450 cells. The router then reported 669,341 markers at 30% of its first iteration, after four ``GRT-0304`` warnings that guides no longer covered the new hold buffers on the shadow bus. We stopped it, and the final views of layout-3 were made from the functional round's database with the Makefile's own commands. The Makefile's ECO now runs the functional round only, and the shift hold misses stay open.
