Idle registers
==============

Synthesis keeps every RTL register as a flip-flop of its own (``flow/synth.tcl`` sets keep on each flop and runs the optimisations with ``-keepdc``). A register whose D is constant is therefore built, clocked, scanned and copied for fanout although it only ever holds one value, and so is a register whose output reaches nothing. The tied fraction bits of ``kf_recip`` (3dd2d85, runs/closure.rst) were one such case. We now look for all of them on the synthesized netlist and remove each at its cause in the RTL.

The query
---------

``make idle_registers`` runs ``scripts/idle_registers.py`` on ``$(FLOW_DIR)/1_synth.v``. Yosys reads the netlist with the combinational cells of the kit's Liberty as logic, the flops, clock gates and SRAM as black boxes, and flattens it. The script then marks a flop as:

- tied, when its D settles to a constant by three-valued propagation from the tie cells and constants through every cell's function, with the outputs of tied flops taken at their value;
- holding, when its D settles to v once its own output is taken at v (a reset or an enable that only ever loads v);
- unloaded, when its output cannot change a port, an input of an SRAM or clock gate, or the D of another flop that is not idle, through any gate whose other inputs leave it a say.

It prints each such flop and a count, and exits with an error for any flop that ``scripts/idle_registers.keep`` does not name with a reason. Names are the RTL's, with the flop's Yosys suffix taken off. The propagation proves no arithmetic range, so a flop that is constant only because a product never reaches its top bit, or because two paths of one select meet again, is not found. ``make ci`` runs the query after placement and ``make signoff`` among its own checks.

Release 1.2
-----------

On release 1.2's netlist (``make idle_registers IDLE_NETLIST=<release 1.2 build>/flow/1_synth.v``) it failed::

    FAIL u_update.u_recip.seed_exponent[4]: unloaded
    flops 10622, tied 107, holding 2, unloaded 97
    idle registers 206, kept 0, not on the keep list 206

When synthesis began to keep every register, 82 of them had a constant D (runs/closure.rst), 79 after 3dd2d85. The query finds 107 tied flops on release 1.2, and it also counts those that hold one value or drive nothing. The 206 fall into seven causes:

.. list-table::
   :header-rows: 1

   * - cause
     - registers (flops)
     - found as
   * - reciprocal table bits that never change: every seed has its leading one at bit 15, and every offset has its low byte at zero and bit 23 at one
     - ``u_predict.u_recip`` and ``u_update.u_recip``: ``seed_entry`` (10 each), ``product_offset`` (9 each), ``product_seed``, ``error_seed`` (1 each); ``u_predict.u_recip.g_normalize_stage.index_register`` (7, the copy whose five table bits were all constant)
     - tied, unloaded (49)
   * - reciprocal outputs that no parent reads
     - ``out_valid`` of both reciprocals (1 each); in ``u_update.u_recip``, whose exponent ``kf_update`` applies itself, ``seed_exponent``, ``product_exponent``, ``error_exponent``, ``correction_exponent``, ``out_exponent`` (5 each)
     - unloaded (27)
   * - low product bits of the narrow reciprocal, whose three low fraction bits are zero
     - ``u_update.u_recip.product_low`` (4)
     - tied (4)
   * - slot bus wider than the slots of eight rows, and a gain counter wider than REACH + 1
     - ``u_sched.meas_slot[3]``, ``u_sched.update_slot[3]``, ``u_read_select.read_bank[3]``, ``u_sched.drain_gain[3]``
     - tied, holding (4)
   * - the occupied flag, a constant one carried from the predictor to the banks
     - ``u_predict.out_entry[63]``, ``u_splat.u_skid.tail[63]``
     - tied (2)
   * - products registered wider than their operands give
     - ``u_predict``: ``partial`` (12, the row operand's unsigned nibbles), ``weighted_piece`` (6); ``u_update``: ``square_piece``, ``disparity_piece``, ``rate_piece`` (2 each), ``gain_piece_p11`` (6), ``gain_piece_p12`` (3)
     - tied (33)
   * - low bits that never reach a bit in use
     - ``u_predict``: ``upper_sum`` (24, a low byte always zero), ``lower_sum`` (23, a low byte that never carries), ``weighted_piece`` (12, the lowest piece's bits 3 to 0); ``u_update``: bits 3 to 0 of the lowest piece of ``disparity_piece``, ``rate_piece``, ``p11_piece``, ``p12_piece``, ``p22_piece``, ``gain_piece_p11``, ``gain_piece_p12`` (28)
     - tied, unloaded (87)

Changes
-------

Each change keeps the ports of ``hollyhock_kf``, the specification and every result. The bits that go were constant, or never reached a bit that is used.

- ``kf_recip`` (909b26e). The table keeps 30 bits an entry (seed bits 14 to 0 and offset bits 22 to 8) in six index groups instead of 40 in eight, and the constant bits are rebuilt around the registers. ``valid[LATENCY]`` and ``out_valid`` are gone, and a new parameter ``EXPONENT`` (0 in ``kf_update``) leaves out the exponent stages.
- ``kf_recip`` (fbddfd5). With zero fraction bits the low product takes fraction bit 3 alone and is registered at 16 bits.
- Occupied flag (5cd2ff2). ``kf_predict``, ``kf_splat`` and the candidate path carry the 63 bits below the flag, and ``kf_window_bank`` sets the flag when it builds the write word.
- Slot width (22ba91e). ``meas_slot``, ``update_slot`` and ``read_bank`` are ``$clog2(WINDOW_ROWS)`` bits wide, and ``drain_gain`` three bits, which holds REACH + 1 at every accepted depth.
- ``kf_predict`` (7c95491). The partials of the row operand are registered at 16 bits, the pieces by r_w at their product widths, the lowest piece without bits 3 to 0, and the rounding sums as bits 35 to 8. The lowest piece's low nibble cannot carry past the rounding constant, whose low nibble is zero, and the upper sum's low byte is zero, so no carry leaves the lower sum's low byte.
- ``kf_update`` (8a17609). The pieces of y * y, of the gains and of the posterior are registered at their product widths, and each lowest piece without bits 3 to 0, for the same reason. The piece arrays stay as wires, so ``rounded_step`` and the gain sums are unchanged.

The keep list is empty. No idle register is read back by the ring or named by the interface.

Results
-------

After the changes ``make synth NUM_CORES=4`` and ``make idle_registers`` gave::

    flops 10405, tied 0, holding 0, unloaded 0
    idle registers 0, kept 0, not on the keep list 0

217 flops went, 11 more than were listed, because the new widths also drop bits that the query cannot prove constant (for example bit 18 of ``gain_piece_p11[3]``, a 13 by 5 bit product).

=================================  ==============  ==============
synthesized netlist                release 1.2     after
=================================  ==============  ==============
flops (DFFHQNx1)                   10,622          10,405
clock gates (ICGx1)                117             117
standard cells                     69,168          67,281
area, SRAMs included (um2)         11,488.1        11,276.6
idle registers                     206             0
=================================  ==============  ==============

Checks on the changed RTL:

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``signoff run signoff/hollyhock_kf.toml --only design,bench,coverage,mutants --out build/signoff/func``
     - design 14 of 14, bench 16 of 16 (latency 15 cycles, spread 0, 1000 cells per 1000 cycles), coverage 3 of 3 (lines 99.5%, branches 98.8%, as on release 1.2), mutants 26 of 30 and 18 of 20 in control (bars 26 and 14), SIGNOFF PARTIAL
   * - ``make reset_sim``
     - 13 passed, 0 failed
   * - ``make rtl_synth`` on the new synthesized netlist
     - rtl 7 of 7 in 389 s, 1 of 32,461 points on random cycles, no difference

The mutant draw moved with the RTL. Three survivors are those of release 1.2 (``rate_sum[5]`` in ``kf_update``, ``available_stay[4]`` in ``kf_sched``, ``y_shifted[5]`` in ``kf_predict``), and one is new::

    survivor 11 (all): rtl/kf_recip.sv:85: u_predict.u_recip.normalized[77] stuck at 1 in
    '~|normalized[level][WIDTH-1 -: AMOUNT]', in the logic of u_predict.u_recip.leading_zeros

The line is unchanged. The mutant forces bit 23 into the third normalisation level's zero test, which only decides a shift when bits 26 to 23 of W are all zero. A W in range has bit 25 or 26 set, and a prediction with W out of range is dropped, so no bench can see it. The caught count fell from 27 to 26 of 30, which meets the bar. The bench is locked and was left as it is. The two control survivors are those of release 1.2.

Layout
------

Layout-14 (signoff-L in runs/signoff.rst), the run of record of release 1.3, is the first layout signed off from this RTL. It also carries the fixed pins and the spare cells, so the placed cells and the power below hold those changes too. Release 1.2's figures come from layout-11 (signoff-I). Power is sign-off's, on the workload at TT, by its groups.

=======================================================  ==========================  ==========================
figure                                                   release 1.2 (layout-11)     release 1.3 (layout-14)
=======================================================  ==========================  ==========================
registers of the synthesized netlist                     10,622                      10,405
synthesized cells                                        69,168                      67,281
logic cells (sign-off, buffers and ties aside)           65,896                      64,094
placed cells (sign-off)                                  76,676                      76,564, 1,170 spares among them
scan flops per chain (``make check``)                    966 and 967 (11,594)        948 and 949 (11,378), 156 spare flops on no chain
register copies (``make fanout``)                        972 of 548 registers        973 of 532 registers
power, SRAMs                                             65.46 mW                    65.46 mW
power, clock network                                     11.38 mW                    11.54 mW
power, registers                                         10.03 mW                    9.81 mW
power, logic                                             4.49 mW                     4.41 mW
power, in all                                            91.35 mW                    91.22 mW
=======================================================  ==========================  ==========================

The synthesized registers fell by 217 (above), and the scan flops of the layout by 216, with one register copy more. The registers' power fell by 0.22 mW and the logic's by 0.08 mW. The clock network's rose by 0.17 mW. The spare flops add no clock load, since their clock pins are tied low. The tree stage changed between the two layouts (leaves within 35 um, leaf slew judged on legal places; runs/signoff.rst, Signoff-J), and the rise was not traced further, so the clock power that the removed flops saved is not separable in these runs.
