========================
Mildew-BBR specification
========================

Mildew-BBR resamples the four spectral bands of a push-frame imager onto a
common grid. Each band is warped by its own inverse geometric model and
filtered with a four-by-four windowed-sinc kernel at one pixel per cycle. A
phase correlator at the top measures the residual offset of bands 1 to 3
against band 0 and feeds it back into their warps. The block is built in IHP
SG13G2 at 118 MHz as two levels: the partition ``bbr_band``, hardened once and
placed four times (``u_band0`` to ``u_band3``), and the top ``bbr_top``.

Ports, registers and the interface rules are given in the Mildew-BBR
interface specification. This document gives the function, the arithmetic, the
test structures and the physical plan.


Levels
======

=============  ==============================  =============  ==========================================
Level          Role                            Planned cells  Memories
=============  ==============================  =============  ==========================================
``bbr_band``   hardened partition, one band    52,000         4 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``bbr_top``    top level with four partitions  45,000 own     4 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``
=============  ==============================  =============  ==========================================

The planned cells were first estimated at 17,000 a partition and 14,000 for the top. They were corrected after the
first synthesis of the full RTL with the smallest correlator (``N_BFLY`` = 1), and the limits allow twice the
corrected figures.

The top contains the following units.

==================  ========  ===============================================================
Unit                Clock     Function
==================  ========  ===============================================================
``bbr_apb_regs``    ``pclk``  APB slave, register handshake to ``clk``
``bbr_model``       ``clk``   attitude-sample queues, segment computation, line sequencer
``bbr_corr``        ``clk``   patch capture, transforms, normalization, peak and fit
``bbr_tap``         ``tck``   IEEE 1149.1 TAP with the BIST control and status registers
``bbr_bist_sched``  ``clk``   starts the five BIST engines together and gathers their results
``bbr_mbist``       ``clk``   BIST engine of the four correlator macros
``bbr_slice``       ``clk``   valid/ready register slices on the pixel streams
==================  ========  ===============================================================

``N_BFLY``, the number of correlator butterflies, is the sizing parameter of
the top. It is 1 or 2 and was set after the first synthesis to bring the top
nearest to its planned cell count. It is 1. Synthesis with Yosys gives the
counts below, both well above the plan.

====================================  ==============
Netlist                               Cells (Yosys)
====================================  ==============
``bbr_band``, flat                    about 33,000
``bbr_top`` without the correlator    about 11,650
correlator, ``N_BFLY`` = 1            22,626
correlator, ``N_BFLY`` = 2            30,427
====================================  ==============


Clocks and modes
================

=========  ========================================  ==============================================
Clock      Period                                    Use
=========  ========================================  ==============================================
``clk``    8.474 ns (118 MHz), 40 ns in scan shift   partitions, core logic at the top, BIST, scan
``pclk``   20 ns                                     APB interface
``tck``    50 ns                                     TAP
=========  ========================================  ==============================================

The three clocks are asynchronous to each other. Each has a setup
uncertainty of 250 ps and a hold uncertainty of 50 ps. Setup and hold are met
at the slow corner (1.08 V, 125 C) with OCV, and hold is also met at the fast
corner.

===========  ====================================================  ======================================
Mode         Case analysis                                         Timed
===========  ====================================================  ======================================
``func``     ``test_mode`` = 0, ``scan_en`` = 0                    mission paths, APB, JTAG
``shift``    ``test_mode`` = 1, ``scan_en`` = 1, 40 ns ``clk``     scan chains and scan ports
``capture``  ``test_mode`` = 1, ``scan_en`` = 0                    at-speed capture at 118 MHz
``bist``     ``test_mode`` = 0, ``scan_en`` = 0, BIST select 1     BIST engines and macro BIST ports
``tap``      ``test_mode`` = 0, ``rst_n`` = 0, ``presetn`` = 0     TAP, its data registers, JTAG ports
===========  ====================================================  ======================================

The partition has the first four modes. ``test_mode`` is static. In test mode
the ``pclk`` domain is clocked from ``clk`` through ``bbr_clock_mux``, so all
scanned registers are on ``clk``, and the reset synchronizers are bypassed so
that the tester controls reset. The TAP stays on ``tck`` and off the chains
because it controls the test.


Data flow
=========

Strip buffer
------------

Source pixels arrive on the band's input stream in raster order, 1,024 per
line, without line markers. Source lines are numbered from 0 at the end of
``rst_n``. The input packer gathers four pixels into a 64-bit word, with column
4w + i in bits [16i+15:16i] of word w. Line L is stored in bank L mod 4, half
h = (L div 4) mod 2, at address 256h + (column div 4). The four banks hold
eight lines, and any four consecutive lines lie in four different banks.

The packer holds three gathered pixels and a two-word write queue. Reads win
the bank port. A write is granted in a cycle in which its bank has no read and
takes place in the next cycle, so there is at most one write every two
cycles. The packer fills a word at most every four cycles and each bank is
read about once in four cycles, so the queue always drains. A line counts as
written after the write cycle of its last word.

``pix_in_ready`` is a register, and a beat that it grants reaches the port
register three cycles later. Ready therefore stays 1 only while the stored
pixels, plus the cycles among the last three in which ready was 1, plus one,
come to at most 11, the capacity of the gather registers and the queue. A band
whose buffer is full stalls only that band's input.

Source line W overwrites the slot of line W - 8. It may be written only when
line W - 8 lies below the lowest line needed by each of these lines:

* the output line being read, from its fill cycle until the read of its last
  pixel is issued,
* a started output line that the reads have not reached yet,

and at least R lines below the lowest line needed by the next output line,
taken with its pending vertical step. R is 2 while the active or the present
shadow segment has DV0 below 1/3 line per line, and 1 otherwise. While the
next line is not known, the lines of the last started line are kept in its
place, or lines 0 to 7 before the first line starts.

The R lines kept below the next line serve later lines that need lower lines
than the next one: an offset step up and a line end that falls within a
segment or at a segment's first line. Section Model limits bounds both to R
lines. An offset step up moves line starts up only while dv0 is below 0.5.
A step of STEP_V = 2 lines spreads over four lines at half a line each, so
their starts move up by at most 2 - 4 * dv0 lines in all. From dv0 = 1/3 on
that is at most two thirds of a line, the lowest line needed falls by at most
one line, and R = 1 serves the step.

While the current line is read, the writer must also write the source line
that the line after next needs, so that the line period stays 1,025 cycles
where the source lines come in time. The next line's lines, the R lines kept
below them and that source line fit in the eight lines when the next line
needs at most 7 - R lines: six with R = 1 and five with R = 2. Section Model
limits bounds the slope wherever R can be 2.

An output line frees its lines once the read of its last pixel is issued
rather than at the next ``line_go``, because with dv0 = 2 and a half-line
offset step the next line can need nine lines counted from the current line's
lowest, and holding them until the next ``line_go`` would deadlock.

Warp address generator
----------------------

``bbr_warp`` holds the active model segment and steps it once per output line
and once per pixel, as given in Warp arithmetic. The integer parts of the
source coordinates select lines and columns, and the top five fraction bits
select one of 32 filter phases per axis. The correlator offset is kept in its
own target and applied registers, which segment loads leave alone.

Window and filters
------------------

``bbr_window`` reads all four banks in one cycle, at the current word of each
of the four source lines, and keeps two words per line, which is eight columns
by four lines. Any four adjacent columns are then present. Each output line
begins with one fill cycle that loads the first word of every bank in use.
After it a column word is read in the same cycle as the pixel that first needs
it. When the integer source line changes inside an output line one line of the
window is replaced, which takes two reads in one bank. The first word of the
new line is read up to two pixels ahead into a spare register, so the change
costs no bubble, provided one of the two pixels before it leaves that bank
free. The fill cycle and pixel 0 read every bank in use, and within the model
limits no two adjacent pixels both step a column word. Below the top border a
change on pixel 1 therefore finds no free cycle, nor does a change on pixel 2
after a word step on pixel 1, while a change on pixel 3 or later always finds
one. The line plan decodes pixels 1 and 2 as well, and the first word of a
line entered on pixel 1, or else on pixel 2, is read into a second spare
register (the lead) in any cycle in which its bank is idle. The lead is
requested from ``line_go`` until the line starts, which is at least 28
cycles (section Line control), and while it is still unread, until its pixel
is decoded. Within the model limits the last pixels of the line before leave
the lead's bank idle in most of those cycles, because a line changes its
integer source line at most twice and no two adjacent pixels both step a
column word, so a change on pixel 1 or 2 costs no cycle. Banks that no tap
uses at the top border are not read.
The controls of the window select (column positions, shift, fill and the
entering line) are held in one register copy per bank, so that each copy
drives only that bank's word multiplexers.

``bbr_vfilt`` applies the vertical phase's four taps to each of the four
columns (16 multipliers of 16-bit pixel by 12-bit signed coefficient).
``bbr_hfilt`` applies the horizontal phase across the four results (4
multipliers) and rounds and clamps to 16 bits. Both coefficient tables are
constant logic in ``bbr_coef_rom``. ``bbr_out`` has nine entries, one for every
pixel that can be in flight between issue and the output register, and pixels
are issued against nine credits. The pipeline therefore stalls on a credit and
never on the ready of the port.

Border pixels whose source lies outside the band are taken from the nearest
valid pixel.

Top
---

The streams pass through register slices at the top, an input slice at the
west end of the strip and two output slices at the east end. The partition
registers its inputs at the port and drives its outputs from registers, so the
top sees only register-to-port paths. The partition side of each slice follows
the one-cycle ready latency of the stream boundary rule in the interface
specification.

============  =======  ======================================================
Slice         Entries  Behaviour
============  =======  ======================================================
input         1        registers the partition's ready, shows a beat only
                       after a cycle in which that ready was 1
first output  4        takes every beat presented, lowers ready once 2 are
                       filled
port          2        skid register, drives the output port
============  =======  ======================================================

The BIST hold flushes every slice and holds its ready and valid at 0.
``line_go`` and the offset update are one register-to-register transfer in one
cycle to the input registers of all four partitions. The top holds a separate
copy of these registers for each partition (``u_model/g_port[b]``), so that
each copy drives one partition's pins and can be placed near them. The offset
copies load the correlator's result in every cycle, and only ``ofs_valid``
depends on the sequencer's issue decision, so that decision has no wide load
enable to drive.

Line control
------------

All four bands start each output line together. Each partition raises
``line_ready`` when its next output line can start, and the line sequencer in
``bbr_model`` broadcasts ``line_go`` to all four in one cycle when all four
are ready. An offset update travels with ``line_go``. With the compressor
always ready, pixel k of output line y leaves all four bands in the same
cycle.

A partition raises ``line_ready`` for its next output line y + 1 when all of
these hold:

* a present segment covers y + 1 (the active segment does when y is not its
  last line, the shadow segment when its first line is y + 1),
* every source line that y + 1 needs is written, with y + 1's vertical step
  computed from the stored target,
* the output buffer is empty,
* the partition generates pixel 992 or a later pixel of line y, or no pixel,
* no BIST has run since ``rst_n``,
* no ``line_go`` is outstanding.

After ``line_go`` the partition produces exactly 1,024 pixels of the new line
in order and then waits for the next ``line_go``. It starts the new line 29
cycles after the cycle in which ``line_go`` is 1 at its pin, or directly
after the last pixel of line y if that is later. The last partition to raise
``line_ready`` at full rate does so after pixel 992, 32 cycles before its line
ends, and ``line_go`` reaches the pins three cycles later, so its last pixel
falls in the cycle before that start. All four therefore start together and a
line still takes 1,025 cycles. A band whose compressor has stalled holds
pixels in its output buffer and raises ``line_ready`` late, so the bands are
back in step from the next line start, or from the one after it when pixel
975 or a later pixel of the line waits at the band's port during the stall.

Segments
--------

A segment is the model of one band over a range of output lines: the start
values U0, V0, DU and DV, the per-line increments DU0, DV0, DDU and DDV, and
its first and last output lines. Each partition has an active segment and one
shadow segment. Segment words for the partition's band are written into the
shadow, and the last word (LINES) commits it. At the ``line_go`` of the
shadow's first line the shadow is copied into the active segment, which frees
the shadow slot. Each band therefore switches models on the line that its
segment names, whatever the cycle in which the segment arrived.

The plan of the next line, its start values and source lines, is frozen from
its ``line_go`` until the line starts. A shadow commit restarts the plan only
when no ``line_go`` is outstanding. The top sends a segment only into a free
shadow slot and tracks the occupancy itself, as given in Model update.

Pipeline and latency
--------------------

The partition's output register is 8 cycles after the register that drives a
bank address. The top adds exactly two, the first output slice and the port
slice, for all bands alike. The top's output port register is therefore 10
cycles after the address register, 11 stages counted with it against the 12
allowed, and equal in all bands, because the compressor aligns the bands by
it.

=====  ==========================================================
Stage  Work
=====  ==========================================================
1      bank address register
2      macro read
3      read capture, placed next to the macro's pins
4      window select
5      vertical products
6      vertical sum and rounding
7      horizontal products
8      horizontal sum, rounding and clamp
9      partition output register
10     top first output slice
11     top port slice, the output port register
=====  ==========================================================

The read data of a macro is captured next to its pins and used only in the
next cycle, because the macro's clock-to-output at the slow corner is 6.42 ns
(6.56 ns for the two-port macro). The four horizontal products are registered
before their sum, because products and sum together do not fit one period at
the slow corner.

Inside a line the throughput is one pixel per band per cycle. With the detector
and the compressor always ready, the source lines written before they are
needed and the slope within the bound that section Model limits sets below
dv0 = 1/3, a line takes 1,025 cycles, the fill cycle and 1,024 pixels, so 999
pixels leave each band per 1,000 cycles.

The output line rate follows the input. A line whose source lines are not yet
written waits for them, and because the input and the output both move one
pixel per cycle, the input stays only as far ahead as it was when the lines
began. A downward vertical step, or any step that needs lines further ahead,
therefore stalls the output until those lines arrive, about one line time for
a step of one line, unless the input runs ahead. The testbench lets the strip
buffers fill before it sets CTRL.RUN.


Number formats
==============

All arithmetic is two's complement on exact integers. Sums wrap at their
register width, and within the model limits none overflows.

=======================================  ========================================  =====
Quantity                                 Format                                    Bits
=======================================  ========================================  =====
pixel                                    unsigned                                  16
u0, v0 (per-line start)                  signed, unit 2^-32 pixel (Q16.32)         48
du, dv (per-pixel step)                  signed, unit 2^-32 (Q8.32)                40
u, v (per-pixel coordinate)              signed, unit 2^-32 (Q16.32)               48
target and applied offsets               signed Q8.8 pixels or lines               16
filter coefficient                       signed, scale 1024                        12
vertical filter result                   signed                                    19
patch sample                             signed                                    16
spectrum and normalized bin              complex, signed 16 + 16                   32
twiddle factor                           signed, scale 16384                       16
cross-power bin                          complex, signed 23 + 23                   46
CORDIC angle                             2^16 = one turn (pi = 32768)              16
AC energy                                unsigned                                  40
=======================================  ========================================  =====


Warp arithmetic
===============

Internal coordinates are integer counts of 2^-32 pixel. A U0 or V0 word
w (Q16.16) enters as w << 16. A DU, DV, DU0 or DV0 word (Q8.24) enters as
w << 8. A DDU or DDV word is already in units of 2^-32 and enters sign
extended.

Line stepping
-------------

Output lines are counted from 0 after ``rst_n`` in 16 bits. At the start of
output line y::

    if y is the first line of the segment that becomes active:
        u0, v0, du, dv = U0, V0, DU, DV          (that segment's start values)
    else:
        u0 += du0;  v0 += dv0;  du += ddu;  dv += ddv   (active segment)

Offsets
-------

Each partition keeps a target offset (tu, tv) and an applied offset (au, av),
all 0 after ``rst_n``. An offset update for the partition's band replaces the
target at the ``line_go`` that carries it. It moves the applied offsets only
from the next line start, because ``line_ready`` had already approved the
line that this ``line_go`` starts. ``line_ready`` and the writer use the stored
target for the next line's vertical step.

At the start of line y, before any update carried by its own ``line_go`` is
stored::

    au = tu
    av = av + clamp(tv - av, -128, +128)

The horizontal offset follows the target at once, and the vertical offset
moves toward it by at most half a line per output line, so the strip buffer
always holds the lines of the next output line. A step up moves line starts
up only while dv0 is below 0.5, by at most STEP_V for one correction. The
writer keeps two lines below the next line for it while dv0 is below 1/3 and
one line from 1/3 on (section Strip buffer). Section Model limits bounds
STEP_V accordingly. The start
coordinates of line y are::

    us = u0 + (au << 24)
    vs = v0 + (av << 24)

Pixel stepping
--------------

Pixel k (0 to 1,023) of line y has the coordinates u = us + k * du and
v = vs + k * dv, accumulated exactly per pixel. Its integer parts are
iu = floor(u / 2^32) and iv = floor(v / 2^32), and its phases pu and pv are
bits [31:27] of u and v. The source taps are the columns iu - 1 + t and the
lines iv - 1 + t for t = 0 to 3. A column is clamped to [0, 1023] and a line
to 0 or above. The signed 16-bit integer part limits source lines to 32,767.

An output line with ve = vs + 1023 * dv needs the source lines from
floor(min(vs, ve)) - 1 to floor(max(vs, ve)) + 2, clamped to 0 or above, in
line units.

Model limits
------------

The output is defined only for models within these limits:

* \|1023 * dv\| < 2 lines, so that the integer source line changes by at most
  two along a line and its taps span at most six lines,
* 0.5 <= du <= 1.5,
* 0 <= dv0 <= 2, so that line starts move up only through offset steps,
* no output line of a band needs a source line more than R lines below the
  lowest line needed by an earlier output line of the band, where R is 2 if
  the earlier line's segment has DV0 below 1/3, and 1 otherwise, offset steps
  included,
* STEP_V at most 2 lines (0x0200, its reset value) while a band's dv0 is below
  0.5.

The line period of 1,025 cycles (section Pipeline and latency) also needs
\|1023 * dv\| < 1 line in every segment whose DV0 is below 1/3 and in the
segments just before and after it. R can be 2 while such a segment is the
active or the shadow segment, and the eight lines then hold a next line of
five lines at most beside the kept lines and the source line written for the
line after it (section Strip buffer). A steeper slope there makes lines wait
for their source lines.

The strip buffer keeps only R lines below the next line, so a lower line may
already be overwritten. A single vertical step of up to two lines keeps the
fourth limit on a segment whose dv does not change (DDV = 0) and whose line end
does not fall at its first line. A line end that falls within a segment (DDV
below -dv0 / 1023), a second upward correction before the line starts have
moved down past the first, or a falling line end together with a step can
break it.

Four of the eight buffered lines serve the taps, up to two the change of the
integer line along a line, R are kept below the next line and one is written
for the line after it.


Filters
=======

Coefficients
------------

The table has 32 phases of four signed 12-bit taps at a scale of 1024. It is
a Lanczos-2 windowed sinc. For phase p, f = p / 32, and tap t = 0 to 3 at
distance d = (t - 1) - f::

    L(d)    = sinc(d) * sinc(d / 2)  for |d| < 2, else 0
    sinc(x) = sin(pi x) / (pi x),  sinc(0) = 1
    c[p][t] = round_half_away(1024 L(d) / (L(d0) + L(d1) + L(d2) + L(d3)))

The first tap of largest magnitude, counted from t = 0, is then adjusted so
that the four taps sum to exactly 1024. Tap 0 weights column or line
floor - 1 and tap 3 weights floor + 2. The table is generated by
``model/coef.py``, which also writes ``rtl/bbr_coef_rom.sv``. Three rows serve
as a check: phase 0 is (0, 1024, 0, 0), phase 1 is (-19, 1021, 22, 0) after
the adjustment, and phase 16 is (-64, 576, 576, -64).

Vertical and horizontal passes
------------------------------

For each of the four columns j::

    vs_j = sum over t of pix[line iv-1+t][column iu-1+j] * c[pv][t]
    vr_j = (vs_j + 512) >>> 10      bits [28:10] of the 29-bit sum, not clamped

Across the columns::

    hs  = sum over j of vr_j * c[pu][j]
    out = clamp((hs + 512) >>> 10, 0, 65535)

Pixels are unsigned, coefficients signed, and ``>>>`` is an arithmetic shift
that rounds toward minus infinity.


Model update
============

``bbr_model`` keeps a queue of four attitude samples per band, pushed over APB.
A sample is {line, U0, V0, DU, DV} in the segment word formats. Segment k of a
band runs from sample k's line to sample k + 1's line minus one. When samples k
and k + 1 are queued and the band's shadow slot is free, one serial divider,
shared by the bands with the lowest ready band served first, computes::

    N   = line[k+1] - line[k]                  16 bits, 1 to 65,535
    DU0 = trunc(((U0[k+1] - U0[k]) << 8) / N)   and DV0 alike
    DDU = trunc(((DU[k+1] - DU[k]) << 8) / N)   and DDV alike

``trunc`` rounds toward zero and the results saturate to signed 32 bits. N = 0
lies outside the range, and the divider then gives 0xFFFF_FFFF for a difference
of 0 or more and 0x0000_0001 for a negative one. The model sends the words
U0[k], V0[k], DU[k], DV[k], DU0, DV0, DDU, DDV and
LINES = {line[k+1] - 1, line[k]} on the segment bus and pops sample k. Words 0
to 3 go out back to back, words 4 to 7 each as its division finishes, about 45
cycles apart, and word 8 right after word 7, so a segment takes about 190
cycles.

The model counts a band's shadow slot free when the first pixel of its
segment's first line leaves the partition, which it sees on the partition's
output stream. That is never earlier than the partition frees the slot, and a
band takes at most one segment per line. No segment starts under the BIST hold.

The line sequencer counts output lines from 0 after ``rst_n`` in 16 bits. It
registers the four ``line_ready`` and issues ``line_go`` from a register in
the centre of the top when CTRL.RUN is 1, the BIST hold is off, all four
registered ``line_ready`` are 1 and the hold-off given in the interface
specification's section Line control has passed. At a slot boundary (see
Schedule) it also waits for the correlator's ``result_ready`` and takes the
result with that ``line_go``. An accepted result goes out with it as an offset
update.


Correlator
==========

Schedule
--------

The correlator works in slots of P output lines, P = 46 with ``N_BFLY`` = 1
and P = 44 with ``N_BFLY`` = 2. Slot k covers output lines Pk to Pk + P - 1,
counted from ``rst_n``. When the 16-bit line number wraps, a new slot begins at
line 0, and the slot cut short by the wrap, with fewer than P lines, captures
nothing. The band of slot k is b(k) = 1 + (k mod 3), or CTRL.CORR_BAND when
that field is not 0, and the rotation counts every slot, captured or not.

If CTRL.CORR_EN is 1 when line Pk starts, the slot captures output rows Pk to
Pk + 31 of band 0 and of band b(k) at columns WIN_X to WIN_X + 31 and
computes a result. The window column, the band and the first line are latched
at that line start. CORR_AC_MIN, CORR_PR_MIN, CORR_FLOOR and CORR_STEP are
read when each is used.

The result, an update or a rejection, is taken with the ``line_go`` of line
P(k + 1). ``result_ready`` is registered and is 0 only while a captured slot is
still computing and the next line start is its boundary, so the line sequencer
holds that ``line_go`` until the result is ready. ``result_taken`` pulses with
every boundary ``line_go``, line 0 included, and takes a result only when one
is waiting. A slot whose boundary arrives while the previous result is still
untaken is skipped. The correction interval is P line times against the limit
of 48, and each band is corrected every 3P line times.

The patches are taken from each band's output stream where its beats enter
the top's output slice. The correlator counts columns and lines of each band
itself from ``rst_n``. Because all bands start lines together, both patches
arrive over the same 32 line times.

Each spectrum of 1,024 samples occupies two of the two-port macros, banked by
the parity of the ten index bits, with a bin stored as {im[31:16], re[15:0]}.
The two operands of a butterfly then lie in different macros, and results are
written back in place, with the pipeline drained between passes. Each captured
row's two 32-point transforms (160 butterflies) run in the same line after the
row is captured, so only the column passes remain after capture. The
normalized bins replace band 0's spectrum, and the inverse transform runs in
band 0's two macros.

Budget
------

The budget below is for ``N_BFLY`` = 1 with lines at full rate (1,025 cycles).
A result must be ready by the ``line_go`` of line P(k + 1), 14 line times
(14,350 cycles) after the last captured row. The estimate starts after that
row's own transforms.

=========================================  ========
Work                                       Cycles
=========================================  ========
column passes of both spectra              5,120
cross power and normalization              1,024
inverse transform, 10 passes of one array  5,120
peak search (fused into the last pass)     0
sub-pixel fit                              about 100
pass drains                                about 200
total                                      about 11,600
=========================================  ========

With ``N_BFLY`` = 2 the column passes of the two spectra run side by side
(2,560 cycles). At release 1.0 the result followed the last captured pixel by
11,734 cycles (11.41 line times) with ``N_BFLY`` = 1, and by 9,156 cycles with
``N_BFLY`` = 2 against the 12 line times (12,300 cycles) of a 44-line slot.

The butterfly is a pipeline of seven register stages: the operands, the
factors, the sums of the three-multiplier form, the partial products, the
products, the scaled sums and the outputs. Each product's second factor is split at
bit 9 into a signed high part and an unsigned low part, and the two partial
products are registered before they are added, because the whole 16 x 18
product in one cycle missed setup at the slow corner after routing. The extra
stage costs one cycle on each drained pass. With it the result follows the
last captured pixel by 11,747 cycles (11.43 line times) with ``N_BFLY`` = 1
(correlator unit testbench), and the correction interval stays 46 line times.

Forward transform
-----------------

The patch sample is x[r][c] = pixel - 32768 as signed 16 bits, for r and c
from 0 to 31, with imaginary part 0. The two-dimensional transform runs along
the rows first (five stages along c) and then along the columns (five stages
along r). Each one-dimensional transform is radix-2 decimation in time, with
its input in bit-reversed order and its output in natural order, so x[r][c] is
stored at position (rev5(r), rev5(c)), where rev5 reverses five bits, and the
spectrum bin (ky, kx) ends at position (ky, kx). In stage s
(0 to 4) the pairs are (i, i + 2^s) within groups of 2^(s+1), with j = i mod 2^s
and twiddle w = W^(j * 2^(4-s)), W = exp(-2 pi i / 32). The twiddle table holds,
for m = 0 to 15::

    wr[m] = round_half_away( 16384 cos(2 pi m / 32))
    wi[m] = round_half_away(-16384 sin(2 pi m / 32))

The butterfly on complex 16-bit operands a and b is::

    tr = (br*wr - bi*wi + 8192) >>> 14
    ti = (br*wi + bi*wr + 8192) >>> 14
    a' = sat16((a + t) >>> 1)          per component
    b' = sat16((a - t) >>> 1)          per component

t is kept at full width, and sat16 limits to [-32768, 32767].

Cross power and normalization
-----------------------------

One bin is processed per cycle in natural order k = (ky, kx). With a the bin of
band 0's spectrum and b the bin of band b(k)'s, the cross power is::

    cr = (ar*br + ai*bi) >>> 10
    ci = (ai*br - ar*bi) >>> 10

The magnitude and angle come from a 12-iteration CORDIC in vectoring mode with
the angle table A[i] = round_half_away(atan(2^-i) * 32768 / pi), i = 0 to 11
(8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)::

    if cr < 0:  x = -cr, y = -ci, z = -32768
    else:       x = cr,  y = ci,  z = 0
    for i = 0 to 11:
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
        else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
    m = x,  angle = z (16 bits, wrapping)

The DC bin k = (0, 0) and all bins with m < CORR_FLOOR are set to 0, so that
a flat patch does not produce a unit vector in each bin. The other bins
become the rotation of (R, 0), R = 4974, by their angle z, with the same table.
The CORDIC gain brings R to a magnitude of about 8191::

    if z >= 16384 or z < -16384:  x = -R, y = 0, z = z - 32768 (wrapping)
    else:                         x = R,  y = 0
    for i = 0 to 11:
        if z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
        else:       x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
    N[k] = (x, y) as signed 16

The AC energy is the sum of m over all bins except (0, 0), floored bins
included, in 40 bits. One clock gate covers both CORDIC pipelines (1,304
flops). It is enabled from the start of normalization until one cycle after
the last normalized bin is written.

Inverse transform
-----------------

The inverse transform of N runs along the rows first and then along the
columns. Each one-dimensional transform is radix-2 decimation in frequency,
with natural-order input and bit-reversed output. In stage s (0 to 4) the
distance is d = 2^(4-s), the pairs are (i, i + d) within groups of 2d, j = i
mod d, and the twiddle is the conjugate of the forward table entry
m = j * 2^s, that is (wr[m], -wi[m]). With (wr', wi') that conjugate the
butterfly is::

    a'  = sat16((a + b) >>> 1)                     per component
    e   = a - b                                    17 bits per component
    b'r = sat16((er*wr' - ei*wi' + 16384) >>> 15)
    b'i = sat16((er*wi' + ei*wr' + 16384) >>> 15)

The correlation surface r[y][x] is the real part of the result at natural
index (y, x), that is at storage position (rev5(y), rev5(x)).

Peak, rejection and fit
-----------------------

The peak (py, px) is the largest r, and ties go to the lowest 32y + x.
S is the sum of \|r\| over all 1,024 points. With c the peak value and indices
wrapping mod 32, the neighbours are l = r[py][px-1], rr = r[py][px+1],
up = r[py-1][px] and dn = r[py+1][px]. A result is rejected, counted and
gives no update when any of these holds:

=============================  ===========================================
Cause                          Condition
=============================  ===========================================
AC energy low                  AC < CORR_AC_MIN << 8
peak-to-mean ratio low         (c << 18) < CORR_PR_MIN * S
horizontal fit denominator     dx_den = 2c - l - rr <= 0
vertical fit denominator       dy_den = 2c - up - dn <= 0
=============================  ===========================================

CORR_PR_MIN is unsigned Q8.8, so the second test is peak / mean <
CORR_PR_MIN / 256. The test is signed, so a negative peak always rejects, and a
zero sum S does not reject on this rule. An accepted result is fitted by a
serial divider. The vertex of the parabola through l, c and rr lies
(rr - l) / (2 dx_den) from the peak, and fx and fy give it in Q.8 pixels,
rounding toward zero::

    fx = trunc(((rr - l) * 128) / dx_den)
    fy = trunc(((dn - up) * 128) / dy_den)
    sx = px if px < 16 else px - 32,   sy alike
    ru = -(sx * 256 + fx)
    rv = -(sy * 256 + fy)

The residual (ru, rv) is signed Q8.8. It is clamped to [-STEP_U, STEP_U] and
[-STEP_V, STEP_V] (2 pixels and 2 lines by default), and band b(k)'s new
target is sat16(target + clamped residual). The update goes to the partitions
as ``ofs_u``, ``ofs_v`` and ``ofs_band`` = b(k). Because the target is the old
target plus the residual, the loop settles once the residual is zero. Band 0's
target stays 0. The converge run of the testbench checks the sign of the
residual in closed loop.


Resets
======

Each of the three clock domains has its own reset, asserted asynchronously and
released through a two-stage synchronizer on that clock (``bbr_reset_sync``).
In test mode the synchronizers are bypassed and the reset port drives the
reset directly. While a domain is in reset, no port behind it accepts a
transfer. The minimum low time of each reset and what it clears are specified
in the interface specification's section Resets. The lengths follow from the
crossings below.

=============  ========  ======================================
Reset          Domain    Synchronizers
=============  ========  ======================================
``rst_n``      ``clk``   one in each partition, one at the top
``presetn``    ``pclk``  one in the APB interface
``trst_n``     ``tck``   one in the TAP
=============  ========  ======================================

``rst_n`` alone leaves the APB interface and the TAP running. The APB
interface answers accesses to core registers with an error. The 16 ``clk``
cycles of ``rst_n`` exceed three ``pclk`` periods (60 ns), which the APB side
needs to see the core reset through its synchronizer and to clear an access
in flight on the APB side.

``presetn`` alone leaves the core streaming and correlating. Because the
address and data registers of the handshake are not reset, a write in flight
either completes in the core with its own data or is dropped. The ``clk``
side sees the request fall and lowers its acknowledge within three ``clk``
cycles (25.4 ns), well inside the four ``pclk`` cycles of ``presetn``, so the
handshake is idle when the APB interface leaves reset.

``trst_n`` alone drops the BIST start request, and its two ``tck`` cycles
cover the three ``clk`` cycles in which the ``clk`` side sees the request
fall.

Because ``rst_n`` is asynchronous, the five synchronizers of the ``clk``
domain can release it one cycle apart. The streams and the line control wait
for a ready or ``line_ready`` that a level in reset holds low, and the segment
bus carries nothing until samples have been pushed over APB after the reset.
The BIST start is the one transfer without such a handshake. The scheduler's
request synchronizer and its acknowledge reset to 1, so a request that still
stands when the core leaves reset is acknowledged and never run. The TAP sees
the acknowledge high and ignores an update of BIST_CTRL until it has fallen.
BIST therefore starts only from a new request, which reaches the scheduler
several cycles after every synchronizer has released.


Crossings
=========

Single bits cross through ``bbr_sync2`` (two flops). Words cross by a
four-phase level request and acknowledge, with the data held in registers
without reset (``bbr_cdc_handshake``). No crossing uses a toggle handshake,
because the reset of one side would then fake a request. The source's
acknowledge synchronizer resets to 1, so after a reset the source waits to see
the acknowledge low before it raises a new request. The request synchronizer
resets to 0, and the destination raises the acknowledge only while it still
sees the request.

For an APB access the core side copies the held write flag, address and write
data once into ``clk`` registers, in the cycle in which it first sees the
request, and presents the access to the register decode one cycle later. The
decode reads only this copy, so it and the sample queues behind it are timed
from ``clk`` to ``clk`` in every mode.

The APB side learns the core's reset state through a two-flop synchronizer of
the synchronized core reset. While it sees the core in reset it refuses an
access at once and raises no request.

=====================  ==============  ===================================================
Signal                 Direction       Method
=====================  ==============  ===================================================
APB register access    pclk to clk     four-phase handshake, address and write data held
read data and error    clk to pclk     returned with the acknowledge, held
core reset state       clk to pclk     ``bbr_sync2``
BIST start             tck to clk      four-phase handshake
BIST result            clk to tck      handshake, held (static from done until ``rst_n``)
=====================  ==============  ===================================================

The registers that APB reaches, except ID, live in the ``clk`` domain, so
those accesses take wait states. In test mode the ``pclk`` domain runs on
``clk`` and its crossings are timed as ordinary paths.


Test structures
===============

Scan chains
-----------

There are 20 scan chains, matching the tester's channels. Each partition has
20 segments and the top has 20. Chain i runs from ``scan_in[i]`` through
segment i of ``u_band0``, ``u_band1``, ``u_band2`` and ``u_band3`` and then the
top's segment i to ``scan_out[i]``. Each level's flops are split into 20
segments of nearly equal length and stitched in placement order. The four
partitions are copies of one hardened block, so chains differ only by the
spread of segment lengths, a few flops against the limit that the longest
chain is within 3% of the mean. The partition declares its 20 segment ports in
the RTL, and the flow stitches them.

Each clock gate is ``sg13g2_slgcp_1`` behind ``bbr_clock_gate`` with its test
enable on ``scan_en``, so gated registers shift. The partition has 10, on the
nine shadow segment words and on the active segment's copy of the increments.
The top has 17, one on each entry of the four sample queues and one on the
correlator's CORDIC pipelines.

Chains end in a top flop, which launches ``scan_out`` on the rising edge,
because a chain that ended in band 3's lockup latch would launch half a cycle
late over a 2 mm route.

Lockup latches
--------------

Each partition segment ends in a lockup latch (``sg13g2_dllrq_1``) placed at
its ``scan_out`` pin. The latch is transparent while ``clk`` is low, so its output changes half a
shift cycle after the launching edge, which covers any skew between partition clocks. The top adds a latch wherever
its chain changes clock branch.

Memory BIST
-----------

``bbr_mbist`` runs March C- (10N) through the macros' BIST ports at 118 MHz:
{up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}, where 0 and
1 are all-zero and all-one words and up means addresses 0 to 511. The first
and last elements, which March C- allows in either address order, run upward.
The partition engine tests its four banks in parallel. The top engine tests
the four correlator macros in parallel, through port A and then through port
B, because a port-A march never reads through ``B_DOUT``. Read data is
compared at the capture register, two cycles after the read. Each macro port
keeps a sticky fail flag and the first failing address in march order.

A start pulse in cycle s makes an engine busy from s + 1, raises its BIST
enable in s + 2 and issues the first operation in s + 3. Two idle cycles
separate the port-A and port-B marches. After the last operation, in cycle e,
the enable stays 1 for two idle cycles and is 0 in the third, and done is 1
from e + 4. An engine is busy for 5,125 cycles with single-port macros and
10,247 cycles (86.8 us) with two-port macros, so the top engine sets the
length of BIST.

``bbr_bist_sched`` starts all five engines together when the TAP requests it.
Its done bit, set when all five engines are done, and its pass bit are
registered on ``clk``.

One idle cycle with both memory enables low is kept before the switch to the
BIST ports and after the switch back, because the macro needs no access one
cycle either side of a BIST-enable change and its model does not check this.
In the partition the engine starts one cycle after the hold register is set.
At the top the hold rises with the start pulse and gates the functional
enables of the correlator macros before the BIST enable rises. Under the hold
no new segment starts and no ``line_go`` is issued.

BIST erases the strip buffer and the spectra. From the start of BIST each
partition holds its input not ready, emits no pixels, keeps ``line_ready`` low
and discards its buffered lines, and a correction in progress is discarded.
This hold lasts until ``rst_n``, so the streams cannot resume on erased lines.
Results stay until ``rst_n``.


Floorplan
=========

Outline
-------

The die is a 1.5:1 rectangle. The four partitions stand in a row, west to east
in band order, along the south part of the die, with channels of at most
25 um between them and margins of 40 um at the west, east and south edges. The
top logic fills a strip along the north edge.

The outline is fixed at RTL freeze from 54% utilization in the partitions.
Utilization is standard-cell area (without fill and tap cells) plus macro area
over the partition's core. The partition's core area is therefore::

    A_p = (A_cells + 4 * 150,102 um2) / 0.54

with A_cells the placed standard-cell area and 150,102 um2 the area of one
784.48 x 191.34 um macro. With the strip height s fixed by the top, the die
width 80 + 4w + 75 and the die height 40 + A_p / w + s must be in the ratio
1.5:1, which gives the partition width w as the positive root of::

    4 w^2 - (1.5 s - 95) w - 1.5 A_p = 0

The planned figures correspond to 17,000 cells at an average of 22.2 um2
(A_cells = 377,800 um2) and a strip of 490 um.

=====================================  ==============  =========================  ===========================
Size                                   Planned         Derived from placement     Derived from the routed
                                                                                  partition
=====================================  ==============  =========================  ===========================
standard-cell area A_cells             377,800 um2     789,072 um2                867,252 um2
partition core area A_p                1,811,460 um2   2,573,000 um2              2,717,893 um2
partition core (w x h)                 --              1,090.56 x 2,362.50 um     1,111.20 x 2,449.44 um
partition outline                      908 x 1,995 um  1,100.16 x 2,370.06 um     1,120.80 x 2,457.00 um
die width, 40 + 4w + 3 x 25 + 40       3,787 um        4,555.64 um                4,638.20 um
die height, width / 1.5                2,525 um        3,037.09 um                3,092.13 um
die area                               9.56 mm2        13.84 mm2                  14,341,933 um2
north strip                            490 um          627.03 um                  595.13 um
partition utilization                  54%             53.7% after placement      56.96% on the first outline
=====================================  ==============  =========================  ===========================

The third column takes the standard-cell area of the routed partition (61,842 cells, fill and antenna diodes left
out, run ``make final-band`` of this pass), which includes the clock tree and the repairs after placement. The
partition width is the positive root of the quadratic above with the strip height of the second column, on the 0.48
um site grid, and the height is A_p / w rounded up to whole rows of 3.78 um. Both levels are built on this
outline from the RTL freeze on, and the limits hold it as goals: the partition's die area 2.70 to 2.80 mm2
(1,120.80 x 2,457.00 um = 2,753,806 um2), the top's 14.10 to 14.60 mm2 (14,341,933 um2) and the top's aspect
ratio 1.495 to 1.505 (1.5000). The changes made before the freeze (the lead read for pixel 2, the partition's
copies of the window select registers) add about 500 cells to the partition, about 0.6% of its cell area, which
the outline takes without a new derivation.

The partition maps to about 59,000 placed cells (4,379 registers) where the
plan estimated 17,000, so the first placement on the planned outline reached
76% utilization. The derived figures take the placed cell area after repair.
With the partition core fixed by utilization, the partition width was chosen
so that the strip that the 1.5:1 die leaves above the row of partitions holds
the top's own 835,000 um2 of cells and its four correlator macros at about
55%, which the quadratic above does not capture because the strip grows with
the die. The derivation and its runs are recorded under runs/ (bbr_band
placement at 118 MHz).

Partition
---------

All partition pins are on the north edge, 200 signal pins
along 1,100 um. The four macros are horizontal strips in two back-to-back pairs,
each macro's pin edge facing a logic band. From north to south the partition
holds:

=====================  ===========  ======================================================
Row                    Orientation  Content
=====================  ===========  ======================================================
north band                          ports, input packer, warp, BIST engine
bank 0                 MX           pins facing north
bank 1                 R0           pins facing south
centre band                         window and filters, capture registers of banks 1 and 2
bank 2                 MX           pins facing north
bank 3                 R0           pins facing south
south band                          capture and drive registers of bank 3
=====================  ===========  ======================================================

The macros take 4 x 191.34 = 765 um of the 2,362 um core height. The north
band takes a quarter of the remaining logic height, because synthesis puts
76% of the logic in the window and filters of the centre band. The width
leaves 1,090.56 - 784.48 = 306 um beside the macros for the halos and for the
side margins, where the lower layers pass the macros. Read data is captured
next to the macro pins, because after the 6.42 ns clock-to-output only about
1.2 ns of the period remains for wire, setup and clock variation after
uncertainty and 5% derate.

Top strip
---------

The four correlator macros (685.49 x 219.77 um, R0) lie in a row along the
north side of the strip with their pins facing south, two west and two east of
a gap at the centre where ``clk`` and ``rst_n`` enter. The stream slices run
along the south side of the strip above the partition ports, and the line
sequencer's broadcast registers sit at the strip's centre. The strip's area
less the macros is about 1,250,000 um2, ample for the top's cells, the
slices and the broadcast wiring.

Channels and margins
--------------------

The 130 south-edge signals (83 APB, 7 JTAG and test, 40 scan) run north
through five corridors. A corridor is a channel or die margin with the
partitions' side margins beside it: each partition keeps its own routing off
Metal2 and Metal4 in its 4.8 um west and east margins, and its abstract
obstructs those layers only at its core, so a channel corridor is 34.6 um wide
for the top's vertical wires. Metal3, Metal5 and the south margin stay
obstructed. The pins are grouped by interface, one group to a corridor:

=============  =====  ====  =============================================
Corridor       Width  Nets  Pins
=============  =====  ====  =============================================
west margin    45 um  20    ``scan_in``
channel 1      35 um  7     JTAG, ``scan_en``, ``test_mode``
channel 2      35 um  49    APB write side
channel 3      35 um  34    APB read side
east margin    45 um  20    ``scan_out``
=============  =====  ====  =============================================

A channel corridor has 72 tracks on each of Metal2 and Metal4 at 0.48 um, of
which the global router's adjustments leave about 25 and 61, so no corridor
uses much more than half of them. The mouths, where the corridors meet the
strip, are where these nets turn and where the neighbouring partitions'
corner pins escape north, so a band of the strip 30.24 um (eight rows) deep
above the partitions holds no row and no cell. Trunk buffers, the partition
inputs' delay cells and the slices stand above it. Their clocks of 50, 20 and
25 MHz leave ample time for the long route.


Power grid
==========

The requirement allows a static drop of 2% per rail at 1.25 times full-load
power. Drop scales with current, so at full-load power the limit is 1.6%. The
drops of the two levels add, so the limit is shared out.

=============  ===============================================  =======  =============
Level          Path                                             Share    At 1.08 V
=============  ===============================================  =======  =============
``bbr_top``    taps to each partition's centre node, pins        1.3%     14.0 mV
``bbr_band``   partition supply pins to cells, pins fed along    0.3%     3.2 mV
total                                                           1.6%     17.3 mV
=============  ===============================================  =======  =============

Full load is four bands streaming while the correlator runs its butterflies.
The correlator macros draw about three times as much during a transform pass
as averaged over a correction, so the power and drop analysis at both levels
uses a window of the workload inside a column or inverse transform pass. The
workload marks that window by its first and last output lines.

The partition's grid has Metal1 rails, six TopMetal1 straps per rail and, over
each bank, Metal5 straps. Its supply pins are the north ends of the TopMetal1
straps. The partition is fed only at that end, so the straps are wide, about
15% of the width per rail (six straps of 27.78 um at a pitch of 185.2 um). At
0.021 ohm per square a strap set of that width has 0.021 x 2,457 / 167 = 0.31
ohm end to end, and a load spread evenly along it sees a drop of I x 0.15 ohm
at the far end. The partition's analysis feeds the pins along their whole
length, and the top's analysis counts the pins down to the partition's centre.

Metal5 runs in the same direction as the Metal1 rails in this PDK, and the grid
generator joins only layers that cross, so the rails rise to the TopMetal1
straps through via stacks outside the banks. Over each bank, Metal5 straps
3 um wide at a 15 um pitch cross the bank's upright Metal4 supply pins and are
joined to the TopMetal1 straps above. The bank straps end at the macro edge,
and the TopMetal1 straps are placed so that both bank edges fall midway
between two strap centres, at least 10 um clear of the nearest strap. A strap
across a bank edge puts the rails' via stacks and the bank straps' TopVia1
arrays on one cut area, which the DRC deck rejects (TV1.a, TV1.b and M5.b).

In release 1.0 the top's grid used TopMetal1 and TopMetal2 in the strip. It was fed by six
taps per rail on TopMetal2 along the north edge, planned evenly at about 630 um
apart and clear of the clock pins at the centre. A TopMetal2 strap across each
partition's north end joined the partition's pins, and no other supply strap of
the top crossed a partition.

As built in release 1.0 (sign-off of the release run): the partition's drop is
0.775% (9.3 mV at 74.95 mW) against its 1.0%. The top's is 3.92% on VDD and
3.96% on VSS against its 0.6%: the sign-off analysis at the top adds each
partition's power at one node at the partition's centre, so it also counts the
partition's straps down to that node, and the top's own cells see up to
24.9 mV (2.1%), because the strip carries all 0.371 W from the north taps on
TopMetal1 pairs of 6 um at a pitch of 143 um. The top's grid is to be rebuilt
with TopMetal2 straps over the partitions, joined to their pins along their
length, and more vertical metal in the strip.

As built in the fourth closure round the current path runs north to south and
each layer keeps one direction where the rails meet. Two TopMetal2 buses of
28 um along the north edge join each rail's six taps, whose pins lie on the
5 nm grid. TopMetal1 straps at every partition pin's x and width (27.78 um)
carry the current down the strip and overlap each pin's north end, and
vertical TopMetal2 stacks over the pins are joined to them along their length.
Horizontal TopMetal2 pairs of 10 um cross only the strip. The resistance budget
(runs/bbr_top_grid.rst) gives 11.8 mV on VDD and 11.5 mV on VSS from the taps to
a partition's centre with the stacks (0.98% and 0.96%), and 17.5 mV without
them, so the stacks are required. Sign-off read 0.52% on VDD and 0.74% on VSS at
the top, with its worst nodes in the strip's southmost rows, and 0.291% in the
partition with its pins fed along their length (runs/closure_round4.rst). The
analysis at the top ties each partition's load to its pins' rectangles, the
north end among them, so the pins' own drop of about 3.9 mV with the stacks is
counted in the budget but by neither level's analysis.


Clock tree
==========

``clk`` enters at the centre of the north edge. Its insertion delay is at most
5.1 ns and its skew at most 0.7 ns at every flop, latch and macro clock pin of
both levels together, in every mode and at both corners, because the detector
interface and the compressor are built to that insertion. Macro clock pins are
sinks like any other, and the limits hold through the test clock mux and the
clock gates. They are measured flat by a script of the project on the routed
levels with sign-off's extraction. The whole tree was estimated at 3.5 to 4 ns
when it was planned.

Skew budget
-----------

The skew is budgeted as one target arrival per corner for every sink of both
levels. At the tree step, on placement estimates, every flop, latch and macro
clock pin lies within 0.15 ns of the target at the slow corner and within
0.10 ns at the fast corner, in every mode. That is 0.30 ns and 0.20 ns of skew,
and it leaves 0.4 ns of the limit at the slow corner for routing against the
estimates and for on-chip variation between the levels. A window for each
level is not enough, because two windows that each pass can lie apart by
their offset.

=====================================================================  ==============  ==============
Check, in every mode                                                   Slow            Fast
=====================================================================  ==============  ==============
every sink against the target arrival, tree step, placement estimates  within 0.15 ns  within 0.10 ns
flat skew on the routed levels with sign-off's extraction              at most 0.7 ns  at most 0.7 ns
=====================================================================  ==============  ==============

The target at each corner is the mean arrival of the top's own registers. The
figures measured per corner and mode, at the tree step and on the routed
levels, are recorded in runs/clock_tree.rst.

As built in release 1.0: at the top's tree step the estimated flat spread was
0.745 ns at the slow corner, the routed partition's own range; on the routed
levels with sign-off's parasitics the insertion is 3.707 ns and the skew
0.875 ns at the slow corner and 0.532 ns at the fast corner, the same in func,
shift, capture, bist and tap. The skew limit is not met at the slow corner;
both ends lie inside the partitions.

As built in the fourth closure round: every register and latch of the
partition sits on a leaf buffer, and the partition's own range on the flow's
extraction is 1.697 to 2.041 ns at slow (0.344 ns). On the routed levels with
sign-off's parasitics the insertion is 3.337 ns and the skew 0.718 ns at slow
and 0.465 ns at fast in every mode; the earliest sink is one scan lockup latch
at 2.619 ns, the next 2.725 ns. The correlator macros lead their read-capture
registers by -0.038 to +0.052 ns at slow. The flow's wire values are fitted on
the routed levels against sign-off's extraction (runs/wire_correlation.rst) and
are read at every estimating stage of the top; the fit moves the partition's
tree-step clock estimate from 0.585 ns to 0.142 ns of the routed arrival at
slow. Bank 0's branch still slips 0.23 ns from the tree step to routing,
because one branch net is routed 1,933 um round the banks' east end against a
Steiner length of 1,046 um, which no wire value can follow.

Partition
---------

The partition's tree is built by the tree builder from the ``clk`` pin at the
centre of the north edge. Its nets run the partition's 2.4 mm length, so the
tree is built for Metal5 wires and routed on Metal4 to TopMetal1, where the
wire delay is a small part of the insertion and tracks the cells across
corners.

After the tree, one buffer placed at each bank drives both of the bank's clock
pins (``A_CLK`` and ``A_BIST_CLK``). It sits 14 um beyond the pin edge, outside
the bank's 10 um halo. Both pins therefore see the same edge, which the bank's
timing model needs because it times read data from ``A_CLK`` alone, and
neither pin hangs at the end of a long tree wire. Each bank's buffer then moves
up its branch of the tree to the buffer whose arrival puts the bank's clock
pins nearest the mean clock arrival of the bank's read-capture registers (a
lead of 0 at the slow corner), so that the bank clock does not lag the
registers that launch into the bank; behind its own buffer it arrived about
0.35 ns after them when routed.

Hold at the bank inputs (1.05 ns of hold time at the slow corner and 0.41 ns at
the fast corner) is met by delay on those data paths, which have about 7 ns of
setup to spare. After global routing, with both corners loaded, delay cells go
in front of each bank input until its hold slack is 0.35 ns at both corners on
the global route's estimate, while its setup slack stays above 1.0 ns, because
sign-off's extraction read these long paths up to 0.39 ns below that estimate
and delay sized at the slow corner alone leaves only a few tens of picoseconds
at the fast corner. The flow's general hold repair keeps a margin of 0.10 ns.

All four partitions are one layout, so they share one internal latency. The
view step after the partition's tree writes it for each corner as the mean
clock arrival at the partition's registers, counted from its ``clk`` pin on
placement estimates, and the views step of the routed partition writes it
again with the routed parasitics.

The macro sinks are clustered within 50 um by the tree builder, so that each
bank has a leaf of its own. With the builder's default diameter one leaf
spanned three banks, and its wire put the bank clock pins 1.24 ns after their
capture registers at sign-off.

Top
---

The top's own tree is built by the tree builder for Metal5 wires and routed on
Metal4 to TopMetal2, because its nets cross up to 2.3 mm of the strip. Before
the tree is built, the partitions' ``clk`` pins are taken off the ``clk`` net,
so that the tree builder serves only the top's own sinks. After the tree, the
partitions' pins are driven by a trunk of placed buffers:

* a chain of buffers at the ``clk`` port, stacked south from the core's top
  row at the centre of the north edge,
* one buffer on the middle channel's centre line, 38.78 um above the
  partitions, about 0.55 mm down the strip from the port,
* one buffer on each outer channel's centre line at the same height,
  1,145.8 um (one partition pitch) either side of the middle one,
* from each of those, equal wires of 572.9 um to a buffer placed at the x of
  the ``clk`` pin of each of the two partitions beside it, 35 um above the
  partitions, above the cell-free band.

The buffer at each pin keeps the long wires off the partition pins. Without
it a branch buffer drove two pins over 572.9 um at 0.44 ns of slew, and that
stage was 0.62 times as fast at the fast corner as at the slow one, against
about 0.45 for the rest of the tree.

Every partition pin sees about 2.3 mm of trunk and the same buffers
at the same stage count. The top's own tree and the trunk each leave the chain
at a stage of their own. The pair of stages is the one that makes the larger
corner's flat spread of every sink of both levels smallest: the top's own
sinks on estimates, and each partition pin's arrival plus the routed
partition's earliest and latest sink from its views. The sinks behind the
test clock mux are left out of that choice, since the mux input is tapped
onto the target afterwards. The chain's
stages beyond the later of the two are removed. The routed latency is used
because the tree step's estimate fell short by 0.38 ns at the slow corner and
0.28 ns at the fast corner (1.529 against 1.910 ns, 0.743 against 1.020 ns),
so the top's tree step waits for the partition's views. No delay cells are used on the tree, because their delay scales
differently from a buffer's across corners.

One buffer placed at each correlator macro, beyond its pin edge, drives the
macro's four clock pins (``A_CLK``, ``B_CLK``, ``A_BIST_CLK`` and
``B_BIST_CLK``). The macros' read data leave 6.56 ns after their clock at the
slow corner, which leaves 1.34 ns for wire, setup and clock difference, so each
macro's buffer moves up the tree until the macro's clock leads the mean of its
read-capture registers by 0 to 0.15 ns at the slow corner, aimed at 0.075 ns.

Test clock
----------

In shift and capture the APB registers move from ``pclk`` onto ``clk`` through
the test clock mux and then pass their own branch of about three levels, about
1.0 ns at the slow corner. The mux's ``clk`` input is therefore moved to the
branch or chain stage whose arrival puts the APB registers nearest the mean of
the top's registers. Only a net within the fanout limit of 8 is taken. The
flat check runs in every mode, so that this branch is measured where it
carries ``clk``.

Paths between the levels
------------------------

A partition's port register may lag the top's launching register by the skew
that the budget allows between the levels, and no balancing removes it. The
paths into the partitions (the pixel input streams, the ready of the output
streams, the segment bus, ``line_go``, the offset update, the BIST start and
the scan inputs) therefore get delay cells at the partition pins, with both
corners loaded, until their hold slack is 0.35 ns at both corners. A pin takes
them only while its setup slack stays above 1.0 ns, and at most four. These
paths have several nanoseconds of setup to spare.

Lockup latches cover whatever skew remains between partition clocks in shift.
