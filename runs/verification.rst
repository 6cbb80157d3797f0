=============================================
Testbench, coverage and mutants on the RTL
=============================================

The top-level testbench (``tb/bbr_top_tb.sv``) was written from the specification and checks every output line by
its CRC against the reference model's cases in ``tests/cases``. ``signoff run --only lock,design,bench`` passes at
both levels with twelve runs. The workload run prints ``FIGURE pixels_per_kcycle 999`` and
``FIGURE correction_line_times 46``.

Partition mutants
=================

The first mutant run of ``bbr_band`` (the partition is tested where it stands, as ``dut.u_band0``) failed::

    fail all: 70 % (at least 85), 21 of 30 caught (6 others proved equivalent)
    fail control: 55 % (at least 70), 11 of 20 caught (3 others proved equivalent, 1 set aside)

The survivors lay in the window's line-change prefetch and bank select, the warp's slow-descent and line-plan
logic, two flops that lost their reset, and the partition's BIST engine. A new case (``skew``: about 1.9 lines of
vertical skew with line changes inside the clamped border pixels, du from 0.5 to 1.5, flat lines starting just
short of a line boundary) and a new bench run caught the window and warp mutants. Resets during BIST and reset
pulses in test mode, where the reset acts directly on every register, caught the two lost resets. That gave 25 of
30 and 15 of 20.

Pixel-1 line change
===================

Moving the skew case's first line change onto pixel 1 of a line exposed a design fault: the change cost one cycle,
because the fill cycle and pixel 0 already read every bank, and the band then ran one cycle behind the other three
for the rest of the stream::

    band 2 at line 0 pixel 2 while band 0 is at line 0 pixel 1
    a line took 1026 cycles, more than 1025

The warp now decodes pixel 1 in a seventh plan stage and the window reads the new line's first word before the
line starts. The case keeps its line changes on pixel 1, the partition's unit bench gained a case with a change on
pixel 1 in every line, and both pass with 1,025 cycles per line.

==========================  =================  =================
Figure                      before             after
==========================  =================  =================
band mutants, all           21 of 30           26 of 30
band mutants, control       11 of 20           15 of 20
top mutants, all            27 of 30           29 of 30
top mutants, control        17 of 20           17 of 20
band coverage (lines)       --                 99.17%
band coverage (branches)    --                 99.30%
top coverage (lines)        99.5%              99.7%
top coverage (branches)     97.7%              99.2%
==========================  =================  =================

The four survivors left in the partition change nothing at its ports: the partition BIST engine's done is
combined with the top engine's, which runs twice as long, a fail flag or march enable shows only on a faulty
macro, and a read enable stuck at 1 adds reads whose data no stage uses. The BIST check on the netlists
(``scripts/check_bist_netlist.sh``) plants faults and covers the engines' fail paths instead.

Not run: gate-level simulation of the bench (sign-off's gatesim), equivalence, and any check on a layout.

Survivors and the latency check
===============================

The bench now checks, in every run, that a band whose input has been refused for 40 cycles has taken exactly 12
pixels past a line boundary (two queued words and three gathered pixels in the packer, one beat in the input
slice), the vstep run skips a cycle before column 10 of every line, passing BIST runs check that every port reads
failing address 0, and the apb run checks that CORR_WIN_X above 992 reads back as 992. The first two catch the top's
surviving packer mutant (``u_in_pack`` gather count), which brings the top to 30 of 30 mutants (``signoff run
signoff/bbr_top.toml --only bench,coverage,mutants``, commit c20a9d5). The partition stays at 26 of 30 and 15 of
20: its survivors change a BIST result only on a faulty macro, which the sign-off bench cannot plant (a bound probe
inside the macro model is refused by the design check), add reads whose data nothing uses, or, in one case
(``next_au`` in the warp), need an offset update in one cycle of a few per line. The BIST check on the final
netlists plants the faults instead. The top's ``current[41]`` survivor needs a case in which band 3 has band 2's
top-border geometry; a scratch case caught it (9 line CRCs differ) but is not among the committed cases yet.

``tb/unit/top_latency.sh`` wraps the bench and checks, for every pixel of every band, that the bank address
registers hold the issued reads one cycle after issue and that the pixel reaches the top's output port register 10
cycles later, the same in every band. All 11 runs pass (143,373 pixels a band in the workload run); nothing is
measured in the backpressure, apb and crossing runs, or for band 1 in vstep. A copy expecting 9 cycles and one
measuring band 2 a cycle short both ended in BENCH FAIL.

Alignment defect
================

The ``skew_borders`` case (band 2 with u0 = 4.5, v0 = 4.99925, du = 1.0, dv = 0.0005, dv0 = 1) broke the interface
rule that pixel k of an output line leaves every band in the same cycle (``tb/known_misses.sh`` on commit
d1878e5)::

    test=skew_borders: BENCH FAIL (90285 errors)
      ERROR at 96333.432 ns: band 2 at line 0 pixel 2 while band 0 is at line 0 pixel 3

Band 2 steps a column word on pixel 1 and changes source line on pixel 2. The entering line's bank also holds the
leaving line, and in the four cycles of fill, pixel 0, pixel 1 and pixel 2 that bank needs five reads, so pixel 2
got a prefetch-only cycle. The lead read ahead of the line covered pixel 1 only. Band 2's lines took 1,026 cycles,
and because a band starts a line whose ``line_go`` came early directly after its own last pixel, it fell one cycle
further behind on every line. The bench's line-period check watches band 0 only, which is why no earlier run saw
the lag.

The warp's line plan now has an eighth stage. Stage 7 decodes pixel 1 and steps the lead coordinates on to pixel 2,
and stage 8 decodes pixel 2 against pixel 1 and takes it as the lead when pixel 1 enters no line. The line then
marks pixel 1 or pixel 2 as its lead pixel. This adds 22 registers and four adders to the warp.

The other combinations were worked through against the window's read slots. The first word of an entering line
can be read during either of the two pixels before the change. The fill and pixel 0 read every bank in use, and
within the model limits no two adjacent pixels step a column word and no two line changes are near each other.
Only pixel 1, and pixel 2 after a word step on pixel 1, lack a free cycle, whether the line is entered up or down.
At the top border the fill leaves the entering bank unread, and clamped columns at either side border step less
often, which only frees cycles. A negative du is outside the model limits. The partition's unit bench gained a
case for each combination, and the model generates ``second_change``, in which every band steps a word on pixel 1
and changes line on pixel 2 (band 0 at du = 0.5, band 1 downward, band 2 at the right border, band 3 downward at
du = 1.5). The top bench has no run for it yet. A copy of the bench with a run like ``skew_borders`` passed on it,
and failed on the warp of commit d1878e5 (38 errors, 1,026 cycles a line in every band).

A hole of timing remained. The lead was requested only from ``line_go`` to the line start, so a ``line_go`` in the
last cycles of the line before left it the start cycle alone, in which that line's last pixels could read the lead's
bank. The unit bench's ``late_lead`` case, which holds ``line_go`` to the last pixels of a line, found one such
prefetch-only slot in 48 lines. The lead is now also requested after the start until its pixel is decoded, as long as
the next plan has not overwritten its address. It can still be lost if the line before reads its bank in each of those
cycles, which takes a word step and a line change in that bank among its last pixels. No case exercises that.

=================================================  ======================  ======================
Run                                                before                  after
=================================================  ======================  ======================
bench ``skew_borders``                             90,285 errors           pass
``skew_borders``, band 2 line period               1,026 cycles            1,025 cycles
``skew_borders``, band 2 prefetch-only slots       89                      0
unit ``second_change``, longest line               1,026 cycles            1,025 cycles
unit ``border_change``, longest line               1,026 cycles            1,025 cycles
unit ``late_lead``, prefetch-only slots            1                       0
=================================================  ======================  ======================

The band 2 figures come from a probe bound to the warp and the window in a build outside the repository, and the
before column of each unit case from the warp before its fix. ``skew_borders`` now runs in the sign-off bench of
both levels and in ``tb/unit/top_latency.sh``. ``tb/unit/band_unit.sh`` runs ``second_change`` (line changes on
pixels 2 and 3 after a word step on pixel 1 or 2, up and down, du from 0.5 to 1.5) and ``border_change`` (the top
and right borders) against a limit of 1,025 cycles a line, and ``late_lead`` (leads on pixels 1 and 2, ``line_go``
held to the last pixels) against a limit of no prefetch-only slot. With no listed miss left, ``tb/known_misses.sh``
is gone.

``signoff run --only coverage,mutants`` on commit aae92f7 gave the following.

==========================  ======================  ======================
Figure                      bbr_band                bbr_top
==========================  ======================  ======================
coverage, lines             98.51%                  99.39%
coverage, branches          97.97%                  98.90%
mutants, all                26 of 30                30 of 30
mutants, control            12 of 20 (fails 70%)    16 of 20
==========================  ======================  ======================

Four of the partition's control survivors sit in the new lead logic. The two clear conditions of ``lead_late`` are
reached only when ``line_go`` comes in the last cycles of a line, which no bench run gives; ``late_lead`` in the unit
bench does, but sign-off counts only the top bench. A top bench run that holds ``line_go`` to the last pixels of a
line, or a case in which an input-limited stretch ends with bands that change line on pixel 1 or 2, is needed for
them. The other two (the stage-8 word write taken for a pixel-1 lead, and the update of ``lead_second``) survived
because band 0 had no lead whose word differed between pixel 1 and pixel 2, and no pixel-2 lead that it needed.
``skew_borders`` now gives band 0 both (a pixel-2 change after a word step up to line 39, a pixel-1 change with a word
step on pixel 2 from line 44, four columns further right on each line), and band 2 of ``skew`` moves four columns
right on each line for the top's survivor on the stage-7 word write. The mutant run has not been repeated on these
cases, so the partition's mutants stay listed in signoff/pending.
