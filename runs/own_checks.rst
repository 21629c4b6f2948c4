Own sign-off checks
===================

The sign-off command does not trace scan chains, simulate in four states, count register fanout through buffers, or measure clock insertion at the SRAM pins. These scripts cover that, and ``make rtl_synth`` stands in for the rtl check's random runs, which fail on register copies (signoff/repro/rtl_random_copies). Each one prints a PASS or FAIL line per item and a count, exits with an error on any failure, and fails when it cannot run (a missing database, a compile error, an unknown value at an output). Each was seen to fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - command
     - checks
     - seen failing on
   * - ``make check``
     - floorplan and scan targets
     - a database with one SRAM moved, one pin on the wrong edge and one scan-in pin left open; copies of the flow with the global-route clock range at M6-M8 and the stage session's default at M2-M9 (``routing_layers``)
   * - ``make fanout``
     - register fanout, 24 sinks
     - place-6, before register copies: 387 registers over 24, largest 513
   * - ``make clock_report``
     - insertion and skew over every sink, SS and FF
     - an LVT trial tree: 365.8 ps insertion and 88.6 ps skew at SS
   * - ``make scan_sim``
     - shift through all 12 chains
     - SI of one flop swapped between chains 4 and 7 (840 mismatches on each), and SI of one flop left open (unknowns in Icarus, chain cover 9,890 of 10,390)
   * - ``make reset_sim``
     - no unknown control output after reset, port closing edges
     - the RTL of 260d306 (three failures, below), the skid buffer with its ready reset removed, and ``meas_tready`` moved from the port reset to the leaf reset
   * - ``make rtl_synth``
     - the rtl check on the synthesized netlist, standing in for its random runs on the final database
     - layout-10's synthesized netlist with one ``AND2x2`` turned into an ``OR2x2`` (``u_output_queue.out_data[60]`` differs)
   * - ``make idle_registers``
     - no flop of the synthesized netlist with a constant D, or with an output that reaches nothing, unless the keep list gives a reason
     - release 1.2's synthesized netlist (206 flops, runs/idle_registers.rst)

Scan shift
----------

``scripts/scan_sim.sh`` writes the netlist of a scanned database, builds cell models from the kit's Liberty with Yosys (LVT, RVT and SLVT, since the kit's own Verilog models cover RVT only), and runs ``tb/scan_shift_tb.sv`` in Verilator. The bench holds ``scan_en`` and ``test_mode`` high, runs both clocks from one 10 ns source, and shifts a zero flush, a walking one and a random sequence twice the longest chain through all 12 chains at once. Each chain's length is traced from ``scan_out`` back to its ``scan_in`` through buffers, inverters and lockup latches, and compared with the walking one's delay. The polarity of each chain follows from its inversions and is confirmed by the flush. Verilator built at ``-O0`` takes about 3.5 minutes in all. ``SCAN_SIMULATOR=icarus`` gives a four-state run in about ten minutes.

On place-7 (the frozen RTL with register copies) it passed 13 of 13: twelve chains of 946 and 947 flops, 11,360 flops in all, both lockup latches on one chain.

Four-state reset
----------------

``tb/reset_x_tb.sv`` runs the RTL in Icarus from unknown flops, with traffic between four reset phases (both resets from power-up with the core released first, core alone, ring alone, both with the ring released first), each at the specification's minimum length. It checks that no handshake or sideband output is unknown after its reset, that the ports close from the specified edges, and it reports the data outputs without judging them.

On RTL 260d306 it first could not compile: Icarus rejected a generate loop whose index was used both in an instance's port expression and in an assignment. With that enable moved onto a local wire, it failed three items::

    FAIL post_tlast known after core release: 2386 samples, first at 76.985 ns
    FAIL post_tuser known after core release: 2386 samples, first at 76.985 ns
    FAIL state_tready known after core release: 1 samples, first at 1715.475 ns

The posterior head register had no reset on its sideband bits, and ``port_done`` in ``kf_sched`` had none either, so ``state_tready`` was unknown for one cycle at the first frame start. Both got a reset in 820b5a5, and the bench now passes 13 of 13. ``post_tdata`` stays unknown until the first posterior and ``ring_out_data`` until the first ring word, which the interface allows.

RTL check on the synthesized netlist
------------------------------------

``make rtl_synth`` writes a database of the synthesized netlist as it is (``flow/synth_db.tcl``) and runs ``signoff run --only rtl`` on it with ``-D flow=`` naming that folder. It passes only on ``PASS  rtl``. The synthesized netlist has no register copies and no scan, so the check's random runs do not meet the fault that they show on the final database, and the equiv check of the whole run proves the final netlist equal to this one. On layout-10's netlist it passed 7 of 7 in 494 s, with 6 of 32,947 points on random runs and no difference. With one gate changed it failed::

    fail registers: 1 of 10564 registers' next states differ from the RTL: u_output_queue.out_data[60]

Idle registers
--------------

``scripts/idle_registers.py`` flattens the synthesized netlist in Yosys with the kit's combinational cells as logic, propagates constants through them, and traces loads back from the ports, the SRAM inputs and the clock gate inputs. Every flop that is tied, holds one value or reaches nothing is printed, and any that ``scripts/idle_registers.keep`` does not name fails. It takes about 35 s. On release 1.2's netlist it failed with 206 flops, and after the RTL changes of runs/idle_registers.rst it passes with none.
