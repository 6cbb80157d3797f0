======================================
RTL changes after the first sign-off
======================================

Two setup misses of the routed levels at the slow corner came from the RTL's structure rather than from the
layout. Both were changed in the RTL without a change of function or latency. The cell counts below are from the
flow's synthesis (``make synth-top`` and ``make synth-band``, ``synth_stat.txt``), where logic cells are all cells
except buffers, ties, macros and the partition's black box. Neither level has been placed or routed with these
changes yet, so the slack figures are still those of the routed runs before them.

Offset broadcast
================

The top's sign-off on its second route failed setup on 147 endpoints::

    fail setup/func/slow_1p08V_125C: -0.70535 ns (at least 0), u_model/line_go$_DFF_PN0_/Q to u_model/ofs_v[5]$_DFFE_PN0P_/D

The worst path ran from ``line_go`` through fanout buffers, the sequencer's issue logic (inverter, nand4, nor2b,
nand2) and a second buffer tree to the load multiplexer of ``ofs_v[5]``. The issue decision was the load enable of
all 34 offset registers, whose outputs then crossed the die to the four partitions, and ``line_go`` itself drove the
four partitions as well as the top's own logic. The same broadcast put ``u_model/ofs_u[9]`` over its driver's
capacitance limit (615 fF against 600).

The offset registers now load the correlator's result (``upd_band``, ``upd_u``, ``upd_v``) in every cycle, and only
the valid bit depends on the issue decision. This holds the same value at every partition port in the cycle of
``ofs_valid``, since a partition reads the offset only in the cycle of ``line_go`` and ``ofs_valid``. Each partition
also gets its own set of port registers (``u_model/g_port[b]``, 36 flops each), and the top's own ``line_go``
(``u_corr`` line start, the sequencer's counters) has a register of its own.

Yosys merges registers that have the same inputs. Through ``read_slang``, ``(* keep *)`` on a variable marks only
the wire, and in a small test module four such copies were merged into one. ``(* keep *)`` on the ``always_ff``
block marks the flops themselves, and then the copies survive. In the first synthesis of the top with the keep on
the copies alone, the unmarked ``line_go`` was merged into the copy of band 3, so the block that drives ``line_go``
carries the keep as well.

==================================  ===========  ===========
bbr_top synthesis                   before       after
==================================  ===========  ===========
cells                               48,031       48,160
logic cells                         44,432       44,559
flip-flops                          7,358        7,467
chip area (um2)                     1,336,921    1,342,957
``bbr_model`` cells                 9,444        9,573
==================================  ===========  ===========

The netlist holds 36 flops under each of ``g_port[0]`` to ``g_port[3]`` in ``bbr_model`` and a separate
``line_go`` flop. The model's unit bench now compares all four copies with ``line_go`` in every cycle and each
copy's offset with the update. It failed as expected on two altered copies of the RTL, one with band 2's ``offset_u``
bit 5 inverted (2 failures, "offset to band 2 carries the update") and one with band 1's copy of ``line_go`` held
low ("partition copies of line_go 1101").

The issue decision now drives eight copy flops instead of 34 load multiplexers, but if placement puts the ``go`` and
``offset_valid`` copies by far partitions' pins, the wire to them falls into the issue cycle. Placement runs
without timing (``GPL_TIMING_DRIVEN = 0``), so the top's next placement must show where these copies land.

Window select fanout
====================

The partition's sign-off on its second route failed setup on 15 endpoints::

    fail setup/func/slow_1p08V_125C: -0.21611 ns (at least 0), u_window/current[19]$_DFF_PN0_/Q to
         u_window/out_pixels[143]$_DFF_PN0_/D; 15 of 9320 endpoints miss, by 1.484 ns in all

``current`` is ``stage[2]`` of the window's control pipeline, and bit 19 is ``column[1]``. The fields of
``stage[2]`` drove every select of the four banks' word multiplexers (``g_select``) and the column picks, so repair
built chains of ``buf_1`` fanout buffers from them, and the path ran through those chains and the multiplexers to the
output register.

Each bank now has its own register of these fields (``g_select[b].control``, 17 flops): ``pixel``, ``fill``,
``shift``, ``from_lead``, the 12 column bits, and ``entering``, which is the bank's decode of ``change`` and
``change_bank`` taken from ``stage[1]`` a cycle early. Each copy is loaded, reset and cleared by ``stop`` exactly as
``stage[2]``, so function and latency are unchanged. The ``always_ff`` block carries ``(* keep *)``, and all 68
flops are in the netlist. The fields of ``stage[2]`` that nothing else reads are gone. Its ``pixel`` bit, which
still sets ``out_valid``, was merged into the copy of bank 0, which therefore drives one load more than the others.

==================================  ===========  ===========
bbr_band synthesis                  before       after
==================================  ===========  ===========
cells                               58,585       58,858
logic cells                         51,359       51,837
flip-flops                          4,340        4,389
chip area (um2)                     1,324,987    1,328,303
``bbr_window`` cells                12,748       13,203
==================================  ===========  ===========

The logic grows by 478 cells for 49 more flops, because each bank's multiplexers are now mapped apart from the
others'. Sign-off's size check on this netlist (``signoff run signoff/bbr_band.toml --only size``) reports 51,837
cells against 51,000, a miss that was already open at 51,359. The output multiplexer that picks a bank for each tap
(``current.bank``) still drives 64 selects per field and was not replicated.

Coverage and mutants
====================

``signoff run --only coverage,mutants`` ran at both levels on the commit before these changes and on the one after
both. Both checks pass at both levels before and after.

========================  ==============  ==============  ==============  ==============
Figure                    bbr_top before  bbr_top after   bbr_band before bbr_band after
========================  ==============  ==============  ==============  ==============
lines covered             99.67%          99.67%          99.17%          99.18%
branches covered          99.38%          99.38%          99.30%          99.31%
mutants, all              30 of 30        30 of 30        26 of 30        26 of 30
mutants, control          17 of 20        18 of 20        15 of 20        15 of 20
========================  ==============  ==============  ==============  ==============

The partition's survivors are the same nine before and after (BIST results that change only on a faulty macro,
read enables whose extra reads nothing uses, and ``next_au`` and ``next_us`` in the warp). The top's extra control
mutant is not a better test. Its survivor before was ``u_band3.u_window.current[41]`` stuck at 1, which is the
``fill`` bit of ``stage[2]``, and that register no longer exists. Its place is taken by the four ``fill`` copies of
``g_select``, which the draw did not reach, and such a mutant on band 3's copy is expected to survive for the same
reason (no committed case gives band 3 band 2's top-border geometry). The top's other two survivors
(``slot_prefetch``'s ``stop`` term in band 2 and a BIST fail flag) survived before as well.
