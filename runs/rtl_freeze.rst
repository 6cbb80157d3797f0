==========
RTL freeze
==========

The RTL was frozen at commit b7e0ca2. The changes made between the first full pass (RTL of commit df8a0ec) and the
freeze, each for a reason from a report, a failing test or a reading of the specification, are:

=========  ===============================================  ================================================
Commit     Change                                           Reason
=========  ===============================================  ================================================
0616ca6    the warp reads a pixel-2 line change ahead of    failing bench run ``skew_borders`` (90,285
           the line (plan stage 8)                          errors, band 2 one cycle behind every line)
aae92f7    an unread lead stays requested past the line     partition unit case ``late_lead``: one
           start                                            prefetch-only slot in 48 lines
a9c6341    TAP update registers change on the falling       IEEE 1149.1 read against the interface
           ``tck`` edge in Update-IR and Update-DR          specification (section TAP)
c615286    one port register set per partition for          top sign-off setup -0.705 ns on
           ``line_go`` and the offset, offset loaded        ``u_model/line_go`` to ``u_model/ofs_v``
           without the issue enable                         (runs/rtl_timing.rst)
0f578d8    one copy of the window's select fields per       partition sign-off setup -0.216 ns on
           bank                                             ``u_window/current`` to ``out_pixels``
                                                            (runs/rtl_timing.rst)
=========  ===============================================  ================================================

The records are runs/verification.rst (sections Alignment defect and TAP update edge) and runs/rtl_timing.rst.
After the freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit and
in this file. The outline goals of the limits (die area at both levels, the top's aspect ratio) apply from the
freeze; both levels are rebuilt from it on the derived outline.

Changes after the freeze
------------------------

=========  ===============================================  ================================================
Commit     Change                                           Reason
=========  ===============================================  ================================================
9f1aa1c    the APB handshake copies the held request word   top sign-off setup -1.418 ns in func (1,151
           into a ``clk`` register once, on the             endpoints) and -1.567 ns in capture (1,387) from
           synchronized request, and raises the core's      ``u_apb_regs/u_handshake/dst_request`` through
           request one cycle later                          the register decode into ``u_model/g_queue``
                                                            (runs/bbr_top_route.rst)
d92ed02    the butterfly registers its partial products     top sign-off setup -0.161 ns at slow in func,
           (each product's second factor split at bit 9)    capture, bist and tap, 4 endpoints, from
           and sums them in the next cycle; the             ``v_sum_2`` to ``product_sum_3[31]``, with the
           sequencer's cross and write stages move from     product registers already at their last gate
           7 and 8 to 8 and 9                               (runs/closure_round4.rst)
=========  ===============================================  ================================================

The sign-off run on the top routed at the freeze (flow d7dcb35, ``signoff --only slack``) reported::

    setup/func/slow_1p08V_125C -1.4179 ns (at least 0), u_apb_regs/u_handshake/dst_request[40]$_DFFE_PP_/Q to
        u_model/g_queue[0].entry[573]$_DFF_P_/D; 1151 of 15803 endpoints miss
    setup/capture/slow_1p08V_125C -1.5674 ns (at least 0), u_apb_regs/u_handshake/dst_request[40]$_DFFE_PP_/Q to
        u_model/g_queue[0].entry[573]$_DFF_P_/D; 1387 of 15857 endpoints miss

The held word was launched by ``pclk`` and decoded directly in the core, so the whole decode into the sample
queues sat inside the one-period bound of the crossing. In capture the APB registers run on ``clk`` through the
test clock mux and no crossing bound applies, so the same decode has to fit one ``clk`` cycle and a longer bound
could not close it. The core side now takes the word into its own register on the synchronized request, the
crossing is a single register-to-register hop, and the decode starts from a ``clk`` register.

A core register access keeps 4 wait states at the bench's clock phases, and no access latency is stated in the
interface specification. On this RTL ``signoff run signoff/bbr_top.toml --only lock,design,bench,coverage,mutants``
passed the bench (12 runs), 99.72% of lines (2,142 of 2,148), 99.27% of branches (817 of 823), and mutants 30 of
30 and 18 of 20 in control logic. The two survivors are the partition's warp and window lead mutants (107 and 108).
The partition's ``--only lock,design,bench`` passed, as did the top's unit testbenches (APB 2,098 checks) and the
four-state reset check. The lock had nothing to compare from a separate checkout. The crossing check did not run:
it reads the routed partition's timing views. Timing on a layout of this RTL has not been run.

The fourth round's top sign-off (flow e175809) reported::

    setup/func/slow_1p08V_125C -0.16056 ns (at least 0), u_corr/g_bfly[0].u_bfly/v_sum_2[5]$_DFF_PN0_/Q to
        u_corr/g_bfly[0].u_bfly/product_sum_3[31]$_DFF_PN0_/D; 4 of 15896 endpoints miss, by 0.4249 ns in all

The next endpoint in that group had +0.023 ns. The 16 x 18 product and its 33-bit carry chain filled the cycle at
the slow corner after routing, although placement had already put each product register beside its last gate. The
plan's Budgets section allows one more pipeline register in a correlator stage if the correction interval stays
within 48 line times. The butterfly now forms, for each of its three products, a 16 x 9 (or 17 x 8) signed high
part and a 16 x 10 (or 17 x 10) low part with an unsigned low factor, registers both, and adds the shifted high
part to the low part in the next cycle. The sum is the same product modulo 2^33. The sequencer's operation pipeline
grows by one stage, so each drained pass waits one more cycle.

On the correlator's unit testbench (tb/unit/bbr_corr_unit_tb.sv, built with Verilator, all seven cases of
tb/unit/bbr_corr_unit_cases.py) every result matched the reference model. The slot's budget from the last
captured pixel to the result went from 11,734 to 11,747 cycles (11.43 line times), and the correction interval
stayed 46 line times. ``signoff run signoff/bbr_top.toml --only lock,design,bench,coverage,mutants`` on this RTL
passed the bench (17 runs, ``bench_correction_line_times`` 46), 100% of lines, 99.64% of branches, and mutants 30
of 30 and 20 of 20 in control logic (one equivalent in each draw).

Three faults found after the butterfly's change were mended in the RTL of commit 705b201, each with a bench case that
fails on the RTL before it (runs/verification.rst). The strip buffer's writer kept only one line below the next
output line's lowest, and only while dv0 was below 0.75, so an upward offset step at dv0 = 0 and a line end that
falls within a segment both found a needed source line overwritten; it now keeps two lines below the next line's
lowest while dv0 is below 0.5 and one otherwise, and applies no margin to the lines in flight. A band started each
line directly after its own last pixel, since its ``line_ready`` rose early in the line, so a band whose compressor
had stalled stayed behind for good; a band now raises ``line_ready`` from pixel 992 and starts a line 27 cycles
after go_pending or after its last pixel, whichever is later. The TAP's synchronizer of the BIST done flag was
cleared only by ``trst_n``, so a BIST_STAT capture while ``rst_n`` was asserted could take the cleared status with
a stale done; ``rst_n`` now clears it as well, released on ``tck``.

On this RTL ``signoff run --only lock,design,bench,coverage,mutants`` passed at both levels (commit a37ef6a): the
top's bench 17 of 17, 99.54% of lines and 99.04% of branches, mutants 30 of 30 and 18 of 20; the partition's
98.88% and 98.36%, mutants 28 of 30 and 15 of 20. The lines no longer reached are the lead's late path, which the
fixed start time leaves without a case. The workload's throughput stayed 999 pixels per 1,000 cycles and the
correction interval 46 line times.
