========================
Mildew-BBR design review
========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Each fault
below was shown with its failing case, and the plan was corrected for each.
Rows R1 to R8 and M1 to M5 come from the first pass, and rows S1 to S4 from a
second pass over the corrected plan. The last two columns name the testbench
run or sign-off check that covers the row and its outcome so far.

Rows A1 to A7 are faults found after the first full pass, which took the
design to GDS at both levels, by the testbench, sign-off and the DRC deck. The testbench runs named
below pass under ``signoff run signoff/bbr_top.toml --only lock,design,bench``
on the frozen RTL (17 of 17 bench items). The layout figures are from the
routed levels of that first pass, which predate the RTL freeze and the derived
die, and are named as such.

Rows C1 to C6 come from a review of the clock budget against the requirements,
the specification's section Clock tree and the figures measured on the levels
routed at RTL freeze. C3's fix is a change to the RTL after the freeze, and
the others are in the flow and the flat timing script. Both levels were built
and measured with them in the third closure round (runs/clock_tree.rst, third
round) and in the release run (doc/release.rst).

Rows E1 to E3 are faults found by the release run (runs/release.rst).

Rows F1 to F5 come from the review of the plan's power grid, partition timing view and repair stage before the
fourth closure round (runs/closure_round4.rst).

Rows D1 to D4 come from a review of the floorplan's channel mouths and of the tree step's clock budget, made
after the top of the designed trees stopped in global routing. Their fixes are in the flow and in the flat clock
script, and both levels were rebuilt and judged with them (runs/clock_tree.rst, third round, and
runs/bbr_top_route.rst, channel mouths).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 28 17 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - R1
     - The top sent an absolute offset and the warp added it into u0 and v0 at
       a line start, so it was counted twice. With a true error of 1.5 pixels
       the applied error ran 0, -1.5, -1.5, 0, +1.5, +1.5 and never settled,
       and the next segment load wiped the offset.
     - serious
     - Target and applied offsets live in their own registers in
       ``bbr_warp``. An update replaces the target, and segment loads never
       touch either.
     - converge: a known band offset converges within two corrections and
       stays converged across a segment load
     - passed
   * - R2
     - With one butterfly a correction took 49 line times against the limit
       of 48: capture 32, two forward transforms 10, normalization 1, inverse
       5, fit 1, and the pass drains.
     - serious
     - Each captured row is transformed during its own line, and the peak
       search is fused into the last inverse pass. The slot is 46 lines with
       one butterfly and 44 with two.
     - workload: figure ``correction_line_times`` at most 48
     - passed, 46 line times
   * - R3
     - Registering ``pix_out_ready`` at the partition port made the partition
       see ready a cycle late. It either loaded a pixel over one that a full
       slice had refused or waited for each acceptance, 500 pixels per 1,000
       cycles.
     - serious
     - Each stream boundary has one cycle of ready latency. The receiver
       accepts the beats sent after it lowers ready, and each boundary slice
       has two extra entries.
     - backpressure: random detector and compressor backpressure, checked
       for lost, repeated and reordered pixels, and full rate with ready held
       at 1
     - passed
   * - R4
     - A vertical offset step could read an overwritten strip-buffer line or
       stall. With the writer on the slack line a -2 line step made the next
       line read line a + 6 in place of a - 2, and a +3 line step stalled
       about two line times.
     - serious
     - The applied vertical offset moves by at most half a line per output
       line, the residual is clamped, and the writer frees a line only when
       neither the current nor the next output line, with its pending step,
       needs it.
     - vstep: corrections of -3 and +3 lines, with and without output
       backpressure, against the model
     - passed
   * - R5
     - A flat, saturated or featureless patch gave a correction from no data.
       CORDIC vectoring of (0, 0) gave every bin the same unit vector, the
       peak search picked a tie and the fit divided by zero. A noise patch
       gave a random jump of up to 16 pixels.
     - serious
     - Bins below a magnitude floor are zeroed. Results with low AC energy, a
       low peak-to-mean ratio or a fit denominator that is not positive are
       rejected and counted, and accepted residuals are clamped.
     - reject: flat, saturated and noise patches give no update and raise the
       reject count
     - passed
   * - R6
     - The bands started output lines independently. A band that needed lines
       y to y + 5 started three line times after one that needed y - 1 to
       y + 2, so the compressor's alignment by fixed latency failed and the
       line boundary of an offset update was undefined.
     - serious
     - Partitions raise ``line_ready``, the top broadcasts ``line_go`` to all
       four in one cycle with the offset update, and line changes are fetched
       ahead so that no band has a bubble inside a line.
     - workload: with the compressor always ready, pixel k of line y leaves
       all four bands in the same cycle
     - passed
   * - R7
     - Memory BIST never read through port B of the two-port macros. A stuck
       ``B_DOUT`` bit passed a port-A March C- and then corrupted every
       spectrum.
     - serious
     - The top's engine marches each two-port macro through port A and then
       port B, with a result for each port.
     - bist: on the final netlist from the TAP, a forced fault on a port-B
       read bit reports that macro, port and first failing address
     - passed on the final netlists of the first full pass (band 2 bank 1 at
       address 301, correlator macro 2 port B at 158)
   * - R8
     - The IR split was judged at average workload power. The correlator
       macros draw about 18.5 mW while transforming and about 6 mW averaged
       over a correction, so a 1.6% result could be 2.2% at 1.25 times full
       load.
     - serious
     - Power and drop at both levels are analysed in a window of the workload
       inside a transform pass with four bands streaming. The workload marks
       the window.
     - workload window figures, and the top's IR drop check in sign-off,
       which reports that window and its power
     - window reported by workload. Release run: partition 0.775% against
       its 1.0% share; top 3.92% (VDD) and 3.96% (VSS) against 0.6% with the
       partitions' power added, open (signoff/pending)
   * - M1
     - The row of partitions was wider than the die: 40 + 4 x 915 + 75 + 40 =
       3,815 um against 3,790 um.
     - minor
     - The outline is derived from utilization with the sum shown in the
       specification. From the routed partition it is 40 + 4 x 1,120.80 +
       3 x 25 + 40 = 4,638.20 um wide and 3,092.13 um high, the die of both
       levels from the RTL freeze on.
     - floorplan check in CI on the placed design
     - passed on the placed partition (53.7%). The routed partition of the
       first pass fills 56.96% against 54%, listed as a miss
   * - M2
     - Bank arbitration gave the write priority and still relied on a write
       buffer, so a colliding read slipped and cost a bubble.
     - minor
     - Reads win and the word waits in a two-word write queue, which always
       drains.
     - workload: at least 996 pixels per 1,000 cycles, and backpressure
     - passed, 999 pixels per 1,000 cycles
   * - M3
     - The macro datasheet forbids an access one cycle before and after a
       change of the BIST enable, and the macro model does not check it.
     - minor
     - One idle cycle with both memory enables low is kept on each side of
       the switch, and the streams are held during BIST.
     - bist, with an assertion at the memory wrappers (not yet written)
     - bist passed. The assertion is not written, so the idle cycles are
       checked by no run
   * - M4
     - Four horizontal products and their sum in one stage came to 7.4 to
       8.2 ns at the slow corner against 8.2 ns available.
     - minor
     - The products are registered and summed in the next stage. The
       partition's output register is 8 cycles after the bank address
       register, and the top adds 2.
     - setup timing of ``bbr_band`` at the slow corner in sign-off
     - no miss on the filter sum in the partition run. Its worst path is the
       window select (A5)
   * - M5
     - Chains that ended in band 3's lockup latch launched ``scan_out`` half a
       cycle late over a 2 mm route, about 3.9 ns against 3.75 ns left.
     - minor
     - Each chain runs through the four partitions first and ends in the
       top's segment, so a top flop launches ``scan_out``.
     - shift-mode timing in sign-off, and the scan shift simulation through
       every chain
     - no shift-mode miss in either run. Flush passes through all 20 chains
       on the final netlists (own checks, scan_flush)
   * - S1
     - An offset that arrived with ``line_go`` moved the line that
       ``line_ready`` had already approved. Line 104 was not yet written when
       a target 2 lines further down arrived with the ``line_go`` of a line
       that then needed it.
     - serious
     - The target is stored at ``line_go`` and the applied offsets move from
       the next line start. ``line_ready`` and the buffer release for the next
       line use the stored target.
     - vstep
     - passed
   * - S2
     - Nothing tied a segment load to its first output line, so the bands
       could switch models on different lines.
     - serious
     - Each segment carries its first and last line numbers into a shadow set
       and becomes active at its first line. ``line_ready`` stays low for a
       line that no present segment covers.
     - workload: segment loads in all bands, each output line checked
       against the model, and converge across a segment load
     - passed
   * - S3
     - Memory BIST erased the buffered lines, and the held streams would have
       resumed on zeros.
     - serious
     - After BIST the streams stay held until ``rst_n``. The interface
       specification states that BIST discards every buffered pixel and any
       correction in progress.
     - bist: a start while streaming, no pixel until ``rst_n``, normal
       output after it
     - passed
   * - S4
     - The release of ``presetn`` was neither synchronized nor timed.
     - serious
     - ``presetn`` is released through a two-stage synchronizer on ``pclk``,
       bypassed in test mode, and ``pready`` is low until the APB domain has
       left reset. The registers that carry an access across the handshake
       keep their value through a reset, so a write in flight completes with
       its own data or is dropped.
     - reset and crossing: ``presetn`` alone during a transfer, swept over
       every cycle of a write's crossing, with an access in the first cycle
       after release, and apb
     - passed
   * - A1
     - Band 2 of ``skew_borders`` steps a column word on pixel 1 and changes
       source line on pixel 2. The entering line's bank then needs five
       reads in four cycles, pixel 2 got a prefetch-only cycle, and band 2's
       lines took 1,026 cycles. It fell a cycle further behind the other
       bands on every line (90,285 bench errors).
     - serious
     - The warp's line plan has an eighth stage, which reads a pixel-2 line
       change ahead of the line. The lead stays requested past the line start
       until its pixel is decoded (unit case ``late_lead``).
     - bench skew_borders. Partition unit cases ``second_change``,
       ``border_change`` (at most 1,025 cycles a line) and ``late_lead`` (no
       prefetch-only slot)
     - passed. A lead can still be lost when the line before reads its bank
       in each cycle, which no case exercises
   * - A2
     - The TAP took the instruction and the BIST_CTRL update on the rising
       ``tck`` edge that leaves Update-IR and Update-DR, half a cycle after
       IEEE 1149.1's falling edge. With ``tck`` stopped low after the falling
       edge in Update-DR, no BIST had started.
     - minor
     - Both update registers change on the falling edge, and IDCODE is
       loaded on the falling edge in Test-Logic-Reset.
     - bist (``tck`` stopped after each edge of Update-DR, ``tdo`` sampled
       around every edge), TAP unit bench
     - passed, unit bench 363 of 363. The rising-edge TAP failed both (5 bench
       errors, 206 unit failures)
   * - A3
     - The partition's VSS strap centred at 945.41 um, 27.26 um wide, lay
       across the banks' east edge at 945.12 um. The core grid's via stacks
       and the bank grid's TopVia1 arrays met on one cut area, 534 deck
       markers (432 TV1.b, 96 TV1.a, 6 M5.b).
     - serious
     - Metal5 straps end at the bank edges, and the TopMetal1 straps are
       shifted so that both bank edges fall midway between two straps, at
       least 10 um clear. The floorplan stops if a strap comes closer.
     - DRC deck on the grid alone, and the partition's sign-off on its next
       route
     - grid alone 0 markers against 76 TV1.a, 224 TV1.b and 6 M5.b with the
       strap across the edge. Not yet routed, so the 534 markers stay listed
   * - A4
     - The top's setup missed by 0.705 ns from ``u_model/line_go`` through
       the sequencer's issue logic to the load enable of all 34 offset
       registers, which then crossed the die. ``u_model/ofs_u[9]`` drove
       615 fF against 600 fF.
     - serious
     - The offset registers load the correlator's result in every cycle and
       only the valid bit waits for the issue decision. Each partition has its
       own port register set for ``line_go`` and the offset, and the top's own
       ``line_go`` its own register, all kept apart in synthesis.
     - bench (every run), the model unit bench (each copy against
       ``line_go`` and the update), and the top's setup in sign-off
     - function passed, and the unit bench failed on two altered copies.
       Release run: the model's ``offset_valid`` misses setup by 0.324 ns at
       slow in the top's sign-off (2 endpoints), open
   * - A5
     - The partition's setup missed by 0.216 ns on 15 endpoints from
       ``u_window/current[19]`` to ``u_window/out_pixels[143]``. The fields of
       ``stage[2]`` drove every bank's word multiplexer through chains of
       fanout buffers.
     - serious
     - Each bank has its own copy of the select fields (17 flops), loaded,
       reset and cleared as ``stage[2]``, so function and latency are
       unchanged.
     - bench, coverage and mutants at both levels, and the partition's setup
       in sign-off
     - function passed, and coverage and mutants unchanged. Timing not
       measured. The bank pick (``current.bank``) still drives 64 selects
       per field
   * - A6
     - The bench's line-period check and its same-cycle check watched band 0
       only, so band 2's 1,026-cycle lines in A1 were not reported as line
       periods, and a band that sent a pixel more or less while band 0 was
       idle passed.
     - serious
     - Both checks cover all four bands in every run and every cycle, idle
       cycles included, and each error names its band.
     - bench (every run). A scratch bench that starts band 3's count at 1
       failed workload at 238 ns, and the old warp gave 86 line-period errors
       of band 2 in skew_borders
     - passed
   * - A7
     - A band whose compressor input stalls keeps its lag after ready
       returns. With the stalled bands under the same-cycle check, backpressure
       failed (band 2 at pixel 150 while band 0 was at 192) and vstep ended
       with band 1 993 pixels behind, with every line CRC correct.
     - serious
     - A partition raises ``line_ready`` only from pixel 992 of the line it
       generates and starts the next line 29 cycles after ``line_go``, or
       after its last pixel if later, so the last band to be ready sets one
       start for all four (specification, Line control).
     - backpressure (band 3 held for nine cycles in line 3, and the random
       stalls) and vstep, with a stalled band back under the same-cycle check
       from its second line start after its sink is ready
     - passed; on the earlier RTL band 3 started every line from line 4
       11 cycles late
   * - C1
     - Windows of 0.30 ns for each level, with each partition's mean within
       0.10 ns of the top's, all passed while the flat spread reached
       0.70 ns. The top's registers at M with the correlator macro pins led by
       0.30 ns span M - 0.30 to M, a partition's plain registers sit at
       M + 0.10 and its gated registers 0.30 ns later, so every window passes
       and nothing is left for routing.
     - serious
     - One target arrival per corner for every sink of both levels. At the
       tree step every sink lies within 0.15 ns of it at the slow corner and
       0.10 ns at the fast corner, checked flat at the tree step and on the
       routed levels.
     - ``scripts/flat_sta.sh clock_tree`` at the tree step and routed, every
       mode, both corners
     - At the tree step the partition's sinks lie within -0.159 and +0.185 ns
       of its mean at slow (1% to 99% within -0.136 and +0.103 ns); the top's
       trunk leaves the partitions' registers -0.101 ns (slow) and +0.121 ns
       (fast) from the top's mean, 1.21 times the window, because the routed
       partition's latency and a buffer stage scale differently across
       corners. Not yet measured flat on the routed levels (runs/, Clock tree
       across levels).
   * - C2
     - In shift and capture the 88 APB registers reach ``clk`` through the
       test clock mux (about 0.30 ns) and their own branch of three levels
       (about 0.24 ns a level), about 1.0 ns after the mux input at the slow
       corner. With the mux input on a leaf of the top's tree they land about
       1.0 ns after the top's registers and the flat skew is about 1.25 ns.
       The flat check had run in func only.
     - serious
     - The mux input is moved to the branch or chain stage whose arrival puts
       the APB registers on the top's mean (``tap_test_clock`` in
       ``flow/bbr_top/clock_trunk.tcl``), and the flat check runs in every
       mode.
     - ``scripts/flat_sta.sh clock_tree`` in shift and capture, both corners
     - At the tree step the mux input was already on its target (2.085 ns
       against 2.108 ns at slow, estimates), so it was not moved. Release run,
       flat on the routed levels: the clk skew is 0.875 ns at slow in shift and
       capture, the same as in func, with both ends inside the partitions.
   * - C3
     - Sign-off of the top routed at RTL freeze missed setup by 1.418 ns in
       func on the APB handshake's held request word, through the register
       decode into the sample queues (1,151 endpoints). The path needs 9.64 ns (8.474 - 0.25 + 1.418 ns),
       so a bound of two periods would pass func. In capture the APB
       registers run on ``clk``, no crossing exception applies, and the same
       decode fails one cycle by about 1.4 ns, so no crossing bound closes it.
     - serious
     - The core side registers the held word once, on the synchronized
       request, and decodes from that register, ``clk`` to ``clk``. The RTL
       change after the freeze is listed in runs/ (RTL freeze).
     - top setup in func and capture in sign-off, and the crossings check
     - RTL changed and the benches pass (bench 12 of 12, mutants 30 of 30).
       Release run: no APB handshake path is among the top's setup misses in
       func or capture; the crossings check passes.
   * - C4
     - Hold at the fast corner failed at the offset and ``line_go`` ports
       within the allowed skew, -0.199 ns at the top (``u_model/g_port[1]``
       to ``u_band1/ofs_v[8]``, 93 endpoints) and -0.233 ns flat on the
       flow's extraction, both on the levels routed at RTL freeze. The budget
       lets a partition's port register lag the top's launch register by
       about 0.30 ns. With OCV on the clock path that the two do not share
       (about 0.09 ns) and the 0.05 ns hold uncertainty, the path needs about
       0.44 ns against about 0.27 ns of clock-to-output and route.
     - serious
     - Delay cells at the partition inputs for the whole allowed skew, placed
       with both corners loaded until the hold slack is 0.35 ns at both
       (``pad_band_inputs`` in ``flow/bbr_top/port_hold.tcl``). These paths
       have about 6 ns of setup to spare.
     - top hold at the fast corner in sign-off, and flat hold at the fast
       corner (``scripts/flat_sta.sh flat_timing``)
     - Release run: the partition inputs had 0.357 ns on estimates without a
       delay cell; the top's hold passes in every mode at both corners in
       sign-off, and no path between the levels is among the worst flat.
   * - C5
     - The tree drove a bank's two clock pins from separate buffers, so
       ``A_CLK`` and ``A_BIST_CLK`` could see different edges. The bank's
       timing model times read data from ``A_CLK`` alone, so BIST reads were
       timed from the wrong edge by whatever separated the two.
     - minor
     - One buffer at each bank drives both pins (``macro_clock_buffers`` in
       ``flow/macro_clock.tcl``), and one at each correlator macro drives its
       four.
     - partition timing in bist mode in sign-off
     - Partition run with one buffer per bank: setup met in bist mode, and
       the only hold miss (-0.037 ns, bank 3 address) is the same in every
       mode.
   * - C6
     - Flat timing on the flow's extraction read the APB path of C3 0.53 ns
       optimistic on the levels routed at RTL freeze, -0.889 ns flat against
       -1.418 ns in the top's sign-off.
     - minor
     - The flat checks read sign-off's parasitics.
     - ``scripts/flat_sta.sh flat_timing --from signoff``
     - Run on sign-off's parasitics on the third round's routed levels (partition r7, top r10; flow of commit
       0d23c5f): setup -0.680 ns at slow inside the correlator's butterfly, hold -0.119 ns at fast at the
       partitions' bank inputs; no path between the levels among the five worst. The release run's figures are
       in doc/release.rst.
   * - D1
     - The trunk stage was chosen against per-corner windows around the top's mean. Stage 8 left the partitions
       at -0.101 ns (slow) and +0.121 ns (fast) from it, and with the partition's own sinks at -0.159 to +0.185 ns
       about its mean and the correlator pins up to +0.25 ns, the flat spread at slow came to about 0.51 ns against
       0.45 ns.
     - serious
     - The stage is chosen from the full range of every sink of both levels at both corners, the one that makes the
       larger corner's flat spread smallest (``build_band_trunk`` in ``flow/bbr_top/clock_trunk.tcl``, with the
       partition's earliest and latest sink from its view and the test clock branch left to its own tap).
     - flat clock check at the tree step and on the routed levels, every mode, both corners
       (``make tree-check-top``, ``scripts/flat_sta.sh clock_tree``)
     - Stage 8 chosen again, now because the partition's own routed range (0.48 ns at slow) sets the spread from
       stage 6 to 8. Tree step, flat: 0.521 ns at slow, both extremes in the partition. Routed, flat: 0.945 ns at
       slow (third attempt). Release run: tree stage 9 chosen on the new partition's range (0.742 ns at slow);
       routed, flat 0.875 ns at slow and 0.532 ns at fast, open.
   * - D2
     - The partition's tree-step view gave 1.529 ns at slow, the flow's own tree-step report 1.771 ns and the
       routed view 1.910 ns, so a tree-step check on estimates saw its registers 0.14 to 0.38 ns early.
     - serious
     - The tree-step check links the routed partition with sign-off's parasitics in all four places, with only the
       top on placement estimates (``make tree-check-top``, ``flow/estimate_spef.tcl``). The 0.24 ns is the flow's
       driving cell on the partition's ``clk`` port (a ``sg13g2_buf_4`` into the tree root's 248 fF), which the
       view leaves out on purpose since the top drives the pin from its own trunk buffer
       (``scripts/latency_probe.tcl``: 1.5273 against 1.7690 ns at slow, 0.7412 against 0.8186 ns at fast).
     - ``build/flat/clock_tree_step`` with the linked views named in runs/clock_tree.rst
     - cause found and stated; the check runs as described
   * - D3
     - The correlator macros' clocks could lag their read-capture registers: read capture at slow leaves
       8.474 - 0.25 - 1.05 x 6.56 = 1.34 ns, the first top missed it by 0.557 ns, and the designed tree put the
       macros 0.05 to 0.25 ns after the top's mean.
     - serious
     - Each macro's clock buffer moves up the tree until the macro leads the mean of its read-capture registers
       by 0.075 ns at slow (``macro_clock_lead`` in ``flow/macro_clock.tcl``); the flat clock script checks each
       macro's lead against 0 to 0.15 ns at slow.
     - top setup on the macros' read data at slow in sign-off; ``scripts/flat_sta.sh clock_tree``
     - Leads 0.052 to 0.114 ns at the tree step; routed, flat -0.087 to +0.165 ns. The BIST read registers
       (``u_corr/bist_dout``), which the lead does not count, miss setup by up to 0.49 ns in sign-off. Release
       run: leads -0.017 to 0.106 ns at the tree step and -0.063 to +0.205 ns routed across the modes; the BIST
       read registers miss by 0.462 ns (41 endpoints), open.
   * - D4
     - The trunk's split buffers stood 10 um and its pin buffers 8 um above the partitions, three of them at the
       channel mouths, inside the new cell-free band.
     - serious
     - Split buffers on the channels' centre lines 38.78 um above the partitions, pin buffers at the pins' x
       35 um above them, with the same wire to each pin; the band above the partitions holds no row.
     - top placement (``check_placement``) and the tree-step flat check
     - placed as described; global routing without overflow and detailed routing without marker on the top
   * - E1
     - Release run, partition: bank 1's ``A_DIN[19]`` missed hold by 0.161 ns at slow. The input had its 0.35 ns
       when the delay cells were placed after global routing, and the design repair that runs after them then
       put a buffer on the path (``load_slew6228``), which read -0.011 ns on the flow's estimate.
     - serious
     - Not in the release. Trial: the design repair first, then the flow's hold repair once more, then the delay
       cells; the design repair must run once more after the last hold buffers, since one of them then drove
       338.6 fF against 300 fF.
     - partition hold in sign-off; ``--only slack,electrical,antenna,clocks`` on the trial
     - trial: no bank input misses; hold -0.022 ns at fast (3 endpoints), setup -0.010 ns, one buffer over its
       capacitance and one port register 0.504 ns from the mean remain, open
   * - E2
     - Release run, top: the drop was 3.92% on VDD and 3.96% on VSS against 0.6%. Sign-off adds each
       partition's 74.95 mW at the partition's centre; its full-height TopMetal1 pins are joined only at their
       north ends, and the strip carries 0.371 W from the north taps on TopMetal1 pairs of 6 um at 143 um pitch
       (the top's own cells see 2.1%).
     - serious
     - Not yet made: TopMetal2 straps over the partitions, joined to their pins along their length, and more
       vertical metal in the strip.
     - top IR drop in sign-off
     - open
   * - E3
     - Release run, top tree step: ``insert_buffer`` for a branch register's own leaf buffer, after another
       register had been moved to a leaf by odb, stopped with ``EST-0104`` (inconsistent parasitics state).
     - minor
     - Moves first, then own leaf buffers, with the parasitics estimated between (``flow/bbr_top/post_cts.tcl``).
     - the top's tree step
     - the tree step ran (3 moved, 4 own leaf buffers)
   * - F1
     - Neither planned way of cutting the partition pins' drop could be built: pins of 25% a rail do not clear the
       banks' edges, horizontal TopMetal2 over a partition would cross the other rail's stacks on one layer, and
       the joint at the north edge had no segment in the budget.
     - serious
     - One direction per layer where the rails meet: TopMetal2 buses joining the taps, strip TopMetal1 straps at the
       pins' x and width joined to each pin's north end, vertical TopMetal2 stacks over the pins and no horizontal
       TopMetal2 over the partitions; the pins stay at 15% (``flow/bbr_top/pdn.tcl``, ``supply_taps.tcl``).
     - the top's drop in sign-off and the segment budget (runs/bbr_top_grid.rst)
     - fourth round: top 0.52% VDD and 0.74% VSS against 1.3% (3.92% and 3.96% at release 1.0); budget 0.98%
       and 0.96% to a partition's centre with the stacks; the top's DRC deck passes (41 markers at release 1.0)
   * - F2
     - The split of the drop did not follow the metal: the partition's 0.775% was almost all its pins' own drop,
       which the top's centre-node figure also counted.
     - serious
     - 1.3% at the top (taps to each partition's centre node) and 0.3% in the partition (pins to cells, fed along
       their length); the partition's north-end sources are gone from its configuration.
     - sign-off's drop at both levels
     - partition 0.291% (fourth round, flow of commit 4bdb929), passes; top 0.52% and 0.74% against 1.3%, passes.
       Fifth round: a partition rebuilt on commit 68e35cb read 0.3095% on VSS, half of it in the rails' via stacks
       under the straps; with sixteen cuts a level (commit 075bafb) 0.17% and 0.259%; top 0.64% and 0.82%
   * - F3
     - The repair stage repeated the release's hold failure (no hold pass after its load repair) and its acceptance
       could not fail on timing (no extraction after its route).
     - serious
     - Load and hold repair in turn until both are clean, then the route with the main route's blockages, then
       extraction again; accepted only when slack, electrical, antenna and clocks are clean at both corners.
     - ``signoff run --only slack,electrical,antenna,clocks`` on the repaired partition (runs/repair_stage.rst)
     - trial on the fourth round's partition: no router marker, 16 antenna nets to 0, hold +0.100 ns, setup
       +0.082 ns; its whole sign-off run passed every group but the record of its own name, the DRC deck
       among them. In the chain from commit 0d8e5a3, not yet run there. Top trial: -0.161 to -0.099 ns.
       Fifth round: in the partition's chain from an empty build folder (commit 075bafb) it ran clean and the
       partition passed; on the top it stopped three times (RSZ-0074, GRT-0116, DRT-0352), each fixed in the stage,
       and its fourth attempt (commit ad36990) passed slack (+0.130 ns), electrical, antenna, clocks and routing
   * - F4
     - The hold margin was to be measured on the nets that the wire fit was made from, whose leftover error is near
       zero by construction.
     - serious
     - Each build reports the difference between its hold slack on the estimate and on sign-off's extraction per
       path class, and fails when a class exceeds its margin (``scripts/hold_classes.tcl``, an own check).
     - the own check ``hold_classes`` on the routed partition
     - fourth round: bank inputs -0.165 ns at slow against 0.35, partition inputs -0.240 against 0.10, port
       registers +0.010 against 0.10 (a negative difference is an estimate that reads worse than the extraction);
       passes. Fifth round, on the same partition: -0.167, -0.230 and +0.010 ns; passes
   * - F5
     - Registers on the macro's own branch arrive with its clock pin within a few picoseconds either way, so a
       window of 0 to 0.15 ns failed at any small negative lead.
     - serious
     - The macro's clock buffer joins the branch of its read-capture registers where that brings it into the
       window, the registers stand at the macro's data pins, and the window is -0.02 to 0.15 ns at slow
       (``flow/macro_clock.tcl``, ``flow/bbr_top/capture_place.tcl``, ``scripts/flat_sta.sh``).
     - the flat clock check per macro; top setup at ``u_corr/bist_dout``
     - tree step: leads 0.014, 0.006, -0.021 and 0.039 ns at slow (the fourth macro kept its lead, since the
       registers' branch read -0.031 ns); routed, flat: -0.038 to +0.052 ns in func at slow, macro 0 0.018 ns
       early of the window; the BIST read registers no longer miss setup. Fifth round, flat: -0.008, -0.003,
       -0.031 and +0.069 ns, macro 2 0.011 ns below the window (tree step -0.021 ns); open

The following were also worked through the plan and found to hold:
the read-capture margin of the macros (about 1.3 to 1.5 ns before setup at the
slow corner), the macro orientations and pin edges, the one-cycle broadcast
over about 2 mm, the pixel port budgets, three slices over 3.3 mm, the channel
tracks (about 130 nets against about 740 tracks), the drop on the partition's
TopMetal1 straps (about 3 mV), chain balance, and a designed clock trunk within
the 5.1 ns insertion limit (estimated at 3.5 to 4 ns). Utilization may come
out nearer 58% than 54% on the planned outline, which is why the outline is
derived from the first placed cell area.

The clock budget review also found these to hold: the trunk geometry (about
2,314 um of trunk to each partition pin), the insertion with the trunk (about
2.2 ns at the slow corner before the top's own levels), read capture at the
macros without a clock lead (about 1.33 ns at the slow corner), and hold at
the bank inputs met by delay on the data paths (1.05 ns of hold time at the
slow corner and 0.41 ns at the fast), which leaves only about 0.03 ns at the
fast corner when sized at the slow one, so both corners are checked.
