==================================
Mildew-BBR interface specification
==================================

Mildew-BBR has four pixel input streams on its west edge and four pixel output
streams on its east edge, one pair per band, all on ``clk``. Software programs
the warp models and the correlator over APB on ``pclk``, and the production
test runs through the scan ports and an IEEE 1149.1 TAP on ``tck``. Inside,
each band is one instance of the partition ``bbr_band``, whose ports are
specified here as well because they are the hand-off boundary between the two
levels. Function and arithmetic are given in the Mildew-BBR specification.


Top-level ports
===============

The ports of ``bbr_top`` are listed below. The stream ports exist once per band
b = 0 to 3.

=====================  ====  =====  ==============  ==================================================
Port                   Dir   Width  Timed on        Function
=====================  ====  =====  ==============  ==================================================
``clk``                in    1                      core clock, 118 MHz (25 MHz in scan shift)
``rst_n``              in    1      asynchronous    core reset, active low
``pclk``               in    1                      APB clock, 50 MHz
``presetn``            in    1      asynchronous    APB interface reset, active low
``paddr``              in    12     ``pclk``        byte address
``psel``               in    1      ``pclk``        select
``penable``            in    1      ``pclk``        access phase
``pwrite``             in    1      ``pclk``        1 for a write
``pwdata``             in    32     ``pclk``        write data
``prdata``             out   32     ``pclk``        read data
``pready``             out   1      ``pclk``        transfer done
``pslverr``            out   1      ``pclk``        transfer error, valid with ``pready``
``tck``                in    1                      TAP clock, 20 MHz
``tms``                in    1      ``tck``         TAP mode select
``tdi``                in    1      ``tck``         TAP data in
``tdo``                out   1      ``tck`` fall    TAP data out
``trst_n``             in    1      asynchronous    TAP reset, active low
``scan_in``            in    20     ``clk``         scan chain inputs
``scan_out``           out   20     ``clk``         scan chain outputs
``scan_en``            in    1      ``clk``         scan shift enable
``test_mode``          in    1      static          test mode, 0 in mission
``pix_in<b>_data``     in    16     ``clk``         source pixel of band b
``pix_in<b>_valid``    in    1      ``clk``         source pixel valid
``pix_in<b>_ready``    out   1      ``clk``         source pixel accepted
``pix_out<b>_data``    out   16     ``clk``         resampled pixel of band b
``pix_out<b>_valid``   out   1      ``clk``         resampled pixel valid
``pix_out<b>_ready``   in    1      ``clk``         resampled pixel accepted
=====================  ====  =====  ==============  ==================================================

Pixel streams
-------------

At the top's edge ports the ordinary valid/ready rule holds: valid, once 1,
stays 1 with its data unchanged until the beat transfers, except that
``rst_n`` and the BIST hold clear it. A beat
transfers at a rising ``clk`` edge at which valid and ready are both 1. Each source line
is 1,024 pixels in raster order with no line marker, and source lines are
numbered from 0 at the end of ``rst_n``. Each output line is 1,024 pixels in
order, and output lines are numbered from 0 as well. A band's input is
stalled only by that band's strip buffer, so the detector may deliver the bands at
different times.

With the compressor always ready, pixel k of output line y leaves all four
bands in the same cycle. After a band's compressor has stalled, the bands are
back in step from the next line start, or from the one after it when pixel
975 or a later pixel of the line waits at the band's port during the stall.
The latency and the throughput are given in the specification's section
Pipeline and latency.


Partition ports
===============

``bbr_band`` registers every functional input at the port and drives its
outputs from registers. ``test_mode``, which feeds the reset synchronizer, and
``scan_en``, which drives the test enables of the clock gates, are static in
each mode and are not registered.

====================  ====  =====  ===================================================================
Port                  Dir   Width  Function
====================  ====  =====  ===================================================================
``clk``               in    1      core clock
``rst_n``             in    1      core reset, active low, asserted asynchronously
``test_mode``         in    1      static test mode
``scan_en``           in    1      scan shift enable
``scan_in``           in    20     scan segment inputs (unused in the RTL, stitched by the flow)
``scan_out``          out   20     scan segment outputs (tied 0 in the RTL, stitched by the flow)
``band_id``           in    2      band number, tied at the top (``u_band<n>`` gets n)
``pix_in_data``       in    16     source pixel
``pix_in_valid``      in    1      source pixel presented
``pix_in_ready``      out   1      partition can take source pixels
``pix_out_data``      out   16     resampled pixel
``pix_out_valid``     out   1      resampled pixel presented
``pix_out_ready``     in    1      top can take resampled pixels
``mdl_valid``         in    1      segment word valid
``mdl_band``          in    2      band the word is for
``mdl_index``         in    4      word index
``mdl_data``          in    32     segment word
``line_go``           in    1      one-cycle pulse, all partitions start their next output line
``line_ready``        out   1      the next output line can start
``ofs_valid``         in    1      with ``line_go``, a new target offset for band ``ofs_band``
``ofs_band``          in    2      band of the offset update
``ofs_u``             in    16     new horizontal target offset, signed Q8.8 pixels
``ofs_v``             in    16     new vertical target offset, signed Q8.8 lines
``bist_start``        in    1      one-cycle pulse, run March C- on the four banks
``bist_done``         out   1      BIST finished, held until ``rst_n``
``bist_fail``         out   4      per bank, a miscompare was seen
``bist_fail_addr``    out   36     per bank k in bits [9k+8:9k], the first failing address
====================  ====  =====  ===================================================================

Stream boundary rule
--------------------

The rule holds at the partition stream ports in both directions and at the
partition-facing side of each top slice. Both sides register the boundary
signals, and ready reaches the sender with one cycle of latency. The sender
registers the ready it receives and presents a beat (valid = 1, from a
register) only in a cycle after one in which that registered ready was 1. The
receiver accepts each beat that is presented, including a beat that arrives
after it has lowered ready, so a beat with valid = 1 is always taken.

When ready is 0 from cycle m on, the beats of cycles m and m + 1 can still
arrive. A receiver therefore lowers ready while it still has room for two
beats, which is why each boundary slice has two entries more than a plain
slice. A check at the port tests that valid is 1 in cycle n only if ready was
1 in cycle n - 1 or in cycle n - 2.

Line control
------------

``line_go`` is a one-cycle pulse that reaches all four partitions in the same
cycle. The top registers the four ``line_ready``, issues ``line_go`` only when
all four registered values are 1 and then ignores them for the next six
cycles, so ``line_go`` pulses are at least seven cycles apart. A partition
lowers ``line_ready`` in the cycle after its port register captures
``line_go``. The conditions under which ``line_ready`` rises are given in the
specification's section Line control. A partition raises it no earlier
than after it generates pixel 992 of its current line. After ``line_go`` the
partition produces exactly 1,024 pixels of the new line. It starts that line
29 cycles after the cycle in which ``line_go`` is 1 at its pin, or directly
after the last pixel of the line before if that is later, so that all four
partitions start each line together.

``ofs_valid``, ``ofs_band``, ``ofs_u`` and ``ofs_v`` are read only in the cycle
of ``line_go``. The partition whose ``band_id`` equals ``ofs_band`` stores the
new target at that ``line_go``, and its applied offsets move toward it from
the next line start. ``ofs_band``, ``ofs_u`` and ``ofs_v`` are defined only
in a cycle in which ``ofs_valid`` is 1 and may change in any other cycle. The
top never sends an update for band 0.

Segment bus
-----------

The segment bus has no backpressure. A partition takes the word in each cycle
in which ``mdl_valid`` is 1 and ``mdl_band`` equals its ``band_id``, and
writes it into its shadow segment at ``mdl_index``. Words 0 to 7 may come in
any order. Word 8 commits the shadow and therefore comes last. Indices 9 to 15
are ignored. The top sends a segment only into a free shadow slot. A
partition's shadow slot is free from the cycle after its port register
captures the ``line_go`` of the shadow's first line. The top sends the next
segment only after the first pixel of that line has left the partition.

=====  ========  ==========================================================================
Index  Word      Format
=====  ========  ==========================================================================
0      U0        signed Q16.16 pixels, start column of the segment's first line
1      V0        signed Q16.16 lines, start line of the segment's first line
2      DU        signed Q8.24 pixels per output pixel
3      DV        signed Q8.24 lines per output pixel
4      DU0       signed Q8.24 pixels per output line, increment of u0
5      DV0       signed Q8.24 lines per output line, increment of v0
6      DDU       signed, 2^-32 pixels per output pixel per output line, increment of du
7      DDV       signed, 2^-32 lines per output pixel per output line, increment of dv
8      LINES     [15:0] first line, [31:16] last line, commits the shadow
=====  ========  ==========================================================================

BIST ports
----------

``bist_start`` starts the partition's engine. The partition's BIST hold is
set in the cycle after its port register captures ``bist_start``. From the
cycle after that the engine runs, ``pix_in_ready``, ``pix_out_valid`` and
``line_ready`` are 0, and the buffered lines are discarded, until ``rst_n``.
``bist_done`` rises at the end and stays 1 until ``rst_n``. ``bist_fail`` and
``bist_fail_addr`` are defined while ``bist_done`` is 1, and the address of a
passing bank is 0.


APB
===

The APB port is a 32-bit AMBA 3 APB slave with wait states and error
response. Addresses are byte addresses of 32-bit words, and all 12 address
bits are decoded. The slave takes a transfer in its setup cycle, on ``psel``,
and does not check ``penable``. The ID register is held in the APB interface
and answers in the access cycle with no wait states, also while the core is in
reset. The other registers live in the ``clk`` domain. An access to one of
them is carried across by a handshake and returns with ``pready`` after a few
``pclk`` cycles of wait states.

An access completes with ``pslverr`` = 1 and no effect when any of these
holds:

* the address is not listed below, which includes all addresses that are not
  word aligned,
* it is a write to a read-only register, ID included, or a read of SMP_PUSH,
* it is a push onto a sample queue at level 4,
* it reaches a register other than ID while the APB interface sees the core in
  reset.

Read data is 0 on every error and on every write. Bits outside the listed
fields are ignored on a write and read as 0.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 8 16 6 14 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D42_0100
     - block identifier and version
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] RUN, the line sequencer may issue ``line_go``.
       [1] CORR_EN, correlation slots capture and correct.
       [3:2] CORR_BAND, 0 for bands 1, 2 and 3 in turn, 1 to 3 for that band
       in every slot.
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] BIST_HOLD, BIST has run since ``rst_n`` and the streams are held.
       [1] CORR_BUSY, from the start of a capture until its result is taken.
       [3:2] CORR_BAND, band of the most recent capture.
       [31:16] LINE, output lines started, wrapping. It counts up in the cycle
       after ``line_go``.
   * - 0x010
     - SMP_LINE
     - RW
     - 0
     - [15:0] output line of the staged sample
   * - 0x014
     - SMP_U0
     - RW
     - 0
     - U0 of the staged sample, Q16.16
   * - 0x018
     - SMP_V0
     - RW
     - 0
     - V0 of the staged sample, Q16.16
   * - 0x01C
     - SMP_DU
     - RW
     - 0
     - DU of the staged sample, Q8.24
   * - 0x020
     - SMP_DV
     - RW
     - 0
     - DV of the staged sample, Q8.24
   * - 0x024
     - SMP_PUSH
     - WO
     - none
     - [1:0] band. Pushes the staged sample onto that band's queue.
   * - 0x028
     - SMP_LEVEL
     - RO
     - 0
     - Queue levels, 0 to 4. [3:0] band 0, [7:4] band 1, [11:8] band 2,
       [15:12] band 3.
   * - 0x040
     - CORR_WIN_X
     - RW
     - 496
     - [9:0] first column of the patch. A written value above 992 is stored
       as 992.
   * - 0x044
     - CORR_AC_MIN
     - RW
     - 0x0000_0100
     - [31:0] AC energy threshold, compared as AC < CORR_AC_MIN << 8
   * - 0x048
     - CORR_PR_MIN
     - RW
     - 0x0000_0800
     - [15:0] peak-to-mean threshold, unsigned Q8.8 (8.0)
   * - 0x04C
     - CORR_FLOOR
     - RW
     - 0x0000_0040
     - [23:0] magnitude floor of the cross-power bins
   * - 0x050
     - CORR_STEP
     - RW
     - 0x0200_0200
     - [15:0] STEP_U, [31:16] STEP_V, clamp of the residual, unsigned Q8.8
   * - 0x054
     - CORR_COUNT
     - RO
     - 0
     - [15:0] accepted results, [31:16] rejected results
   * - 0x058
     - CORR_LAST
     - RO
     - 0
     - residual of the last accepted result before clamping, [15:0] ru,
       [31:16] rv, Q8.8
   * - 0x05C
     - CORR_CAUSE
     - RO
     - 0
     - Last result. [0] accepted, [1] AC energy low, [2] peak-to-mean ratio
       low, [3] fit denominator not positive. Every cause that holds is set,
       and bit 0 only when none holds (a flat or saturated patch gives 0xA).
   * - 0x060
     - CORR_INTERVAL
     - RO
     - 0
     - [15:0] line number at which the last result was taken less that of
       the result before, wrapping, the first counted from line 0
   * - 0x064
     - TARGET1
     - RO
     - 0
     - target offset of band 1, [15:0] tu, [31:16] tv, Q8.8
   * - 0x068
     - TARGET2
     - RO
     - 0
     - target offset of band 2, as TARGET1
   * - 0x06C
     - TARGET3
     - RO
     - 0
     - target offset of band 3, as TARGET1

The result of a slot becomes visible when line P(k + 1) starts, so it is safe
to read once STATUS.LINE is at least P(k + 1) + 1. CORR_COUNT, CORR_CAUSE and
CORR_INTERVAL change with every result, and CORR_LAST and the TARGET registers
only with an accepted one.

Programming the models
----------------------

A sample is staged in SMP_LINE, SMP_U0, SMP_V0, SMP_DU and SMP_DV and pushed
onto a band's queue by a write of the band number to SMP_PUSH. Each queue holds
four samples. The model forms a segment from each pair of consecutive samples
of a band, so a band needs two samples before its first line can start.

Output lines count from 0 after ``rst_n``, so the first sample of each band
must be for line 0. Two consecutive samples of a band must be for different
lines, and their difference is taken modulo 2^16. ``line_ready`` stays low for
a line that no present segment covers, so all four bands wait at the end of a
band's last segment until its next sample is pushed. ``rst_n`` clears the
registers that configure the core, so the samples and the configuration are
written again after each core reset, with CTRL last.


TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It is clocked
by ``tck``, is not on the scan chains and changes ``tdo`` on the falling edge
of ``tck``. ``tdo`` is driven at all times, carries data only in Shift-IR and
Shift-DR and is 0 in every other state. The instruction register and the
BIST_CTRL start request take their new value on the falling ``tck`` edge in
Update-IR or Update-DR, and IDCODE is loaded on the falling edge in
Test-Logic-Reset. ``tck`` can be stopped high or low in any state.

============  =====  ========  =========================================================
Instruction   Code   DR bits   Function
============  =====  ========  =========================================================
IDCODE        0001   32        device identification, selected in Test-Logic-Reset
BYPASS        1111   1         bypass, also selected by all unlisted codes
BIST_CTRL     1000   1         Update-DR with 1 starts memory BIST
BIST_STAT     1001   242       BIST result, captured in Capture-DR, shifted LSB first
============  =====  ========  =========================================================

Capture-IR loads 0001 and BIST_CTRL captures 0. BIST_STAT captures all zeros
until the TAP has seen done through its synchronizer. The scheduler sets done
at the 10,252nd rising ``clk`` edge after the falling ``tck`` edge of the
Update-DR, or at the 10,253rd when the request meets the first edge inside its
setup window. BIST_STAT captures it from the third rising ``tck`` edge after
that, since done crosses two ``tck`` flops. ``rst_n`` clears that synchronizer
at once, and its release is taken on ``tck``.

The IDCODE value is 0x1BB2_D001: version 0x1 in [31:28], part number 0xBB2D in
[27:12], manufacturer 0x000 in [11:1] and 1 in [0]. The manufacturer field is
assigned at chip integration.

An Update-DR of 1 in BIST_CTRL sends a start request to the ``clk`` domain,
which starts all five BIST engines together. The request is a four-phase
handshake. An Update-DR of 1 is ignored while the previous request has not
yet been acknowledged and released, while the core is in reset, and shortly
after ``rst_n`` as given in Resets. BIST runs once per ``rst_n``, and later
requests are acknowledged and ignored. Test-Logic-Reset does not drop a
pending request, and ``trst_n`` does.

=============================  ==============================================================
BIST_STAT bits                 Content
=============================  ==============================================================
[0]                            done, all five engines finished
[1]                            pass, done and no miscompare in any macro port
[2 + 10p]                      fail flag of macro port p, p = 0 to 23
[11 + 10p : 3 + 10p]           first failing address of macro port p (0 if none)
=============================  ==============================================================

Ports 0 to 15 are band p div 4, bank p mod 4. Ports 16 to 23 are the
correlator macros, macro (p - 16) div 2, with port A for even p and port B for
odd p. The fail fields are defined while done is 1.


Resets
======

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock. It must be held low for at least its minimum
length with all three clocks running, and each may be applied alone or with
the others in any order. In test mode the synchronizers are bypassed, so a
reset acts and ends at once and a pulse between two clock edges clears its
domain.

.. list-table::
   :header-rows: 1
   :widths: 10 8 16 66

   * - Reset
     - Domain
     - Minimum low time (ns at the nominal clocks)
     - Clears
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles and 3 ``pclk`` cycles (135.6 ns)
     - Every ``clk`` register: strip-buffer pointers, warp, filters, output
       buffers, line sequencer, sample queues, correlator, targets and applied
       offsets, BIST engines and results, the BIST hold, and the registers
       that APB reaches in the core, configuration included, and at once
       the TAP's synchronizer of the BIST done flag. The memory contents are
       kept and are not needed.
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` cycles and 3 ``clk`` cycles (80 ns)
     - The APB interface's request and acknowledge state, ``pready`` and the
       read data register. The registers that hold an access's address and
       write data across the handshake keep their value.
   * - ``trst_n``
     - ``tck``
     - 2 ``tck`` cycles and 3 ``clk`` cycles (100 ns)
     - The TAP controller, which enters Test-Logic-Reset, the instruction
       register, which selects IDCODE, and the BIST start request. A BIST run
       already started continues.

At the ports each reset behaves as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - ``pix_in<b>_ready`` and ``pix_out<b>_valid`` are 0 at the top and at
       every partition. APB accesses to registers other than ID complete with
       ``pslverr`` = 1 and read data 0. The TAP works, BIST_STAT captures all
       zeros, and an Update-DR of BIST_CTRL is ignored.
     - Ready rises no earlier than the second ``clk`` edge after the release,
       except in test mode, and a beat presented earlier waits for it. Source
       and output lines count from 0. An APB access that begins within four
       ``pclk`` cycles of the release may be refused with ``pslverr`` and no
       effect, and later accesses are served. An Update-DR of 1 in BIST_CTRL
       whose falling ``tck`` edge comes less than 4 ``clk`` cycles plus 75 ns
       after the release (108.9 ns at the nominal clocks) starts nothing, and
       one from 5 ``clk`` cycles plus 125 ns (167.4 ns) on starts BIST. In
       between, the outcome depends on the phase of the clocks.
   * - ``presetn``
     - ``pready`` is 0 and no access is accepted. Streams, correlation and
       BIST go on.
     - ``pready`` stays 0 until the APB interface has left reset, two ``pclk``
       edges after the release. An access that begins in the first cycle after
       the release waits in that time and then completes normally. The first
       access to a register other than ID can take two more wait states.
   * - ``trst_n``
     - The TAP is in Test-Logic-Reset with IDCODE selected. Streams, APB and a
       running BIST go on.
     - The TAP ignores the first two rising ``tck`` edges after the release
       and follows ``tms`` from the third. The host holds ``tms`` at 1 for
       those edges, so that the TAP stays in Test-Logic-Reset.


Concurrent requests
===================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that the order is free. The last column names the run of
the top-level testbench that exercises the case, all of which passed under
``signoff run signoff/bbr_top.toml --only lock,design,bench`` on the frozen
RTL. "Not covered" means that no run reaches the case, and the outcome is
then stated from the RTL alone.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Case
     - Outcome
     - Covered by
   * - APB write and core update of one register
     - Never meet. APB writes only CTRL, the SMP staging registers, SMP_PUSH
       and the CORR configuration registers, and the core writes none of
       them. The core writes only read-only registers.
     - apb (every read-only register refuses a write and keeps its value)
   * - Staging write and push
     - Never meet. APB accesses complete one after another in the core, so a
       push takes the staged values written before it.
     - workload, apb
   * - Push and segment building on one sample queue
     - Both take effect in the same cycle, and the level becomes the old level
       less the pop plus the push. A push that finds the queue at level 4 is
       refused with ``pslverr``, even when the model pops in the same cycle.
       A push is stored behind the two samples from which a segment is being
       built, so a segment in progress is unchanged.
     - apb (queue filled to level 4, the next push refused, level unchanged).
       A push and a pop in one cycle are not aimed at by any run.
   * - Sample written or pushed in the cycle of a ``line_go``
     - No effect on that line or the next. A line uses only the partitions'
       active segment and offsets, which APB cannot reach, and a pushed sample
       becomes part of a segment only when the model sends that segment into
       a free shadow slot (see Segment bus).
     - workload and converge push samples while lines run, in no chosen cycle.
       The cycle of a ``line_go`` is not aimed at.
   * - CTRL.RUN written in the cycle of a ``line_go``
     - The line sequencer reads RUN from its register. A ``line_go`` that was
       issued with the old value still goes out, and from the cycle after the
       write is stored the new value decides. A line in progress completes.
     - backpressure (RUN cleared at pixel 500 of a line, output stops at the
       end of that line and resumes when RUN is set). The cycle of a
       ``line_go`` is not covered.
   * - CTRL.CORR_EN, CTRL.CORR_BAND or CORR_WIN_X written at a slot's first
       line start
     - These fields are read once, in the cycle in which the slot's first
       ``line_go`` reaches the partitions. A write stored at an earlier
       ``clk`` edge applies to this slot, and a later one from the next slot. APB cannot choose the
       cycle, because the crossing takes a varying number of ``clk`` cycles,
       so the order is free. The slot uses each field whole, old or new, and
       CORR_EN and CORR_BAND, being one register, change together.
     - Not covered. The runs write the configuration before RUN.
   * - CORR_AC_MIN, CORR_PR_MIN, CORR_FLOOR or CORR_STEP written during a slot
     - Each is read when it is used, so a slot that runs while one of them
       changes may use the old or the new value (the order is free). Its
       result is still either a clamped update or a rejection. Writing them
       while STATUS.CORR_BUSY is 0 avoids this.
     - Not covered.
   * - Correlator result and a band's offset still being applied
     - The result of slot k is taken with the ``line_go`` of line P(k + 1),
       and an accepted result carries the band's new target, its previous
       target plus the clamped residual. The partition replaces its target at
       that ``line_go`` whatever its applied offset. From the next line start
       the applied horizontal offset takes the new target, and the applied
       vertical offset moves from its present value toward the new target by
       at most half a line per line. An unfinished vertical move is therefore
       redirected, never restarted. With CORR_STEP at its reset value a move
       ends within four lines, well inside a slot, so the case needs STEP_V
       above 23 lines.
     - converge (band 1 in every slot, the second slot's capture begins while
       the first correction's two-line vertical move is under way, and the
       band converges within two corrections). A result that arrives during
       a move is not covered.
   * - Offset update and segment activation at one line start
     - Both take effect. The segment sets u0, v0, du and dv, the applied
       offsets step from the target stored before this ``line_go``, and the
       new target applies from the next line start.
     - converge (converged band kept across a segment load)
   * - Offset update and ``line_ready`` of the next line
     - ``line_ready`` and the release of strip-buffer lines for the next line
       use the target stored at this ``line_go``.
     - vstep
   * - Segment written while it is being applied
     - Never meet. A partition copies its shadow segment before the segment's
       first line starts. Words 0 to 3 go into the line plan once the line
       before has started, and words 4 to 8 into the active set at the
       segment's own ``line_go``. The top frees the shadow slot only when the
       first pixel of that line has left the partition, which is after both
       copies, so the words of a new segment never overwrite one that is
       still to be applied.
     - workload and converge (segment loads in every band, every line checked
       against the model). The rule is not broken by any run, and no run
       checks a partition against a segment sent early.
   * - ``line_go`` during a line
     - The new line starts 29 cycles after ``line_go`` reaches the partitions,
       or directly after the last pixel of the current line if that is later.
       After a compressor stall the bands are back in step from the next line
       start, or from the one after it when pixel 975 or a later pixel of the
       line waits at the band's port during the stall.
     - workload, skew_borders (every band's line period and the same-cycle
       check), backpressure (band 3's sink held for nine cycles in line 3, in
       step with the others from line 4)
   * - Strip-buffer read and write on one bank
     - The read wins and the word waits in the partition's two-word write
       queue. They never address one word, because a line is read only once
       it is written and is overwritten only once no line needs it.
     - workload (999 pixels per 1,000 cycles), backpressure, upward_hold and
       slope_turn in skew_borders (a two-line step up and a falling line end
       at dv0 = 0, both reading lines kept below the next line), kept_line in
       skew_borders (a two-line step up at dv0 = 0.34 with a steep slope,
       reading the one kept line) and steep_descent in skew_borders (six
       source lines a line at dv0 = 0.42, 1,025 cycles a line)
   * - APB access while the core is in reset
     - An access to a register other than ID completes with ``pslverr`` = 1
       and read data 0 and raises no request, so a write has no effect. ID
       answers normally. An access in flight when ``rst_n`` is asserted ends
       with ``pslverr``, or normally if the core had already acknowledged it,
       and its write is then cleared by the reset.
     - reset (CTRL read and write, TARGET1 and ID read in a long core reset,
       CORR_WIN_X read begun in reset), crossing (``rst_n`` in every
       ``clk`` cycle of a write's handshake, 10 cut and 13 completed, none
       landed)
   * - BIST start while streaming
     - Each partition lowers ``pix_in_ready`` and takes and discards the beats
       that the boundary rule still lets through. At the top's edge at most
       the beats that fill the input slices are still accepted. No pixel
       leaves a partition after the start, and beats already in the top's
       output slices may or may not be delivered (the order is free). No
       ``line_go`` follows and a correction in progress is discarded without a
       result. A segment already being sent completes, and no other is sent.
       BIST discards all buffered pixels, and the streams stay held until
       ``rst_n``.
     - bist (start in line 3 with ``tck`` stopped after the falling edge in
       Update-DR, streams held, BIST done after 115.9 us and passed)
   * - BIST start request while a run is active, or after it
     - No second run. While the previous request's handshake is open, an
       Update-DR of 1 leaves the request as it is. A later request is
       acknowledged by the scheduler, which starts nothing because its hold
       is set. ``bist_done`` and the results stay until ``rst_n``.
     - bist (a second start after done, status still done and pass). A
       request during a run is not covered.
   * - BIST_STAT capture while BIST runs
     - Every bit reads 0.
     - bist (done and pass read 0 during the march, the other bits are not
       compared)
   * - ``rst_n`` during BIST
     - The run stops, and the engines, the results and the BIST hold are
       cleared. The macros' BIST enables fall with the reset, without the idle
       cycle kept around a normal switch, which is harmless because their
       contents are discarded. The streams resume after the reset once the
       samples and configuration are written again, and a new request starts
       a full run.
     - bist (``rst_n`` 30 us into a march, STATUS.BIST_HOLD and BIST_STAT
       cleared, streams resume, the next BIST passes)
   * - ``presetn`` during BIST
     - No effect on BIST or the streams. STATUS reads the BIST hold once the
       APB interface has left reset.
     - Not covered.
   * - ``trst_n`` during BIST
     - A run already started continues to its end, and its results stay until
       ``rst_n``. A request that the scheduler has not yet seen is dropped, so
       a ``trst_n`` close to the update may or may not leave a run started
       (the order is free). BIST_STAT captures all zeros until the TAP has
       seen done through its synchronizer again.
     - crossing (``trst_n`` in every ``clk`` cycle over 12 ``tck`` periods
       from Capture-DR, 25 without and 47 with a run, and no run restarts
       after a later ``rst_n``). The end of a run after ``trst_n`` and a
       ``trst_n`` later in a run are not covered.
   * - ``rst_n`` during a transfer
     - Pixels in flight are lost, and a line in progress is cut. No write
       lands after the core reset ends, so the core registers hold their
       reset values after the release. A segment being sent is lost. A BIST
       request that stands at the release is acknowledged and dropped, so
       BIST_CTRL is written again to start BIST.
     - reset (mid-line ``rst_n``), crossing (``rst_n`` over a BIST start, 72
       cases, none started)
   * - ``presetn`` during a transfer
     - The access in flight is abandoned. A write either completes in the core
       with its own address and data or is dropped, never with other data. A
       read's data is lost.
     - reset, crossing (``presetn`` in every ``clk`` cycle of a write's
       handshake, the write landed whole in 18 of 23 and never with other
       data)
   * - ``trst_n`` during a shift
     - The shift in progress is lost, and the TAP is in Test-Logic-Reset with
       IDCODE selected.
     - reset (``trst_n`` in an IDCODE scan)
