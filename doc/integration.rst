============================
Mildew-BBR integration notes
============================

Mildew-BBR is delivered as the hardened top ``bbr_top``, which contains four
placed instances of the hardened partition ``bbr_band``. The chip sees only
``bbr_top``. Its ports are listed in the Mildew-BBR interface specification,
and its function in the Mildew-BBR specification. These notes give what the
chip must provide and what it receives. The die is 4,638.20 x 3,092.13 um, the
outline derived from the routed partition in the specification's section
Outline, and both levels are built on it from the RTL freeze on.

The design is not signed off. The misses that are known are listed at the
end, each with the run that measured it.


Clocks
======

=========  =========  ===================================================================
Clock      Frequency  Source
=========  =========  ===================================================================
``clk``    118 MHz    the chip's core clock, also used by the detector interface and the
                      compressor, and driven at 25 MHz by the tester in scan shift
``pclk``   50 MHz     the APB bus clock
``tck``    20 MHz     the JTAG test clock pin
=========  =========  ===================================================================

The three clocks are asynchronous to each other, and the block needs no
relation between them. It contains no PLL or divider. Its only clock mux puts
the ``pclk`` domain on ``clk`` in test mode.

The detector interface and the compressor are built to the insertion delay of
``clk`` inside the block, so they must be clocked to the same insertion. The
specification's limits hold flat across both levels, at every flop and macro
clock pin and at both corners. The measured figures below are from the
project's flat clock-tree script (``scripts/flat_sta.sh clock_tree``) on the
routed levels of the first full pass (top flow of commit ef57dac, partition flow
of commit 757912a, RTL of commit df8a0ec). Neither level has been rebuilt on the
frozen RTL or the derived die, and the top's clock balancing of commit f711faf
has not been measured yet.

=======================  ==========  ==========  ==================  ==============
Corner                   Insertion   Skew        Measured insertion  Measured skew
                         limit       limit       (latest sink)
=======================  ==========  ==========  ==================  ==============
slow, 1.08 V, 125 C      5.1 ns      0.7 ns      4.76 ns             1.536 ns
fast                     5.1 ns      0.7 ns      2.23 ns             0.503 ns
=======================  ==========  ==========  ==================  ==============

The skew at the slow corner misses the limit. The top's registers are clocked
later than the partitions' at the slow corner and earlier at the fast corner,
because the top's latency is mostly cell delay and the partitions' mostly wire
(run record Clock tree across levels).


Resets
======

The minimum low times are the specification's (section Resets).

==============  ========  ========================  ==============================================
Reset           Domain    Minimum low time          Requirement
==============  ========  ========================  ==============================================
``rst_n``       ``clk``   16 clk cycles, 135.6 ns   core reset, asserted at any time, also
                                                    without a clock
``presetn``     ``pclk``  4 pclk cycles, 80 ns      APB interface reset, normally the bus reset
``trst_n``      ``tck``   2 tck cycles, 100 ns      TAP reset, from the JTAG reset pin
==============  ========  ========================  ==============================================

Each reset is asserted asynchronously and released inside the block through a
two-stage synchronizer on its own clock. The three need no order between them,
and each may be applied alone. The minimum lengths are counted with all three
clocks running, because they cover the synchronizers and the handshakes
between the domains.

After each ``rst_n`` the software writes the samples and the configuration
again, with CTRL last, because the core reset clears them. An APB access to a
core register that begins within four ``pclk`` cycles of the release of
``rst_n`` can be refused, and a BIST_CTRL update less than 167.4 ns after it can
be ignored. After ``presetn`` the first access waits two ``pclk`` cycles for
``pready``. After ``trst_n`` the TAP ignores its first two rising ``tck``
edges, so the host holds ``tms`` at 1 for them. The exact windows are in the
interface specification's section Resets, and the testbench's reset and
crossing runs exercise them.


Streaming
=========

The output line rate follows the input. An output line starts only once every
source line it needs is in the strip buffer, and because the detector and the
output both move one pixel per cycle, the detector stays only as far ahead as
it was when the lines began. A downward vertical offset step, or any step that
needs source lines further ahead, then stalls all four bands until those lines
arrive. To avoid this, the software sets CTRL.RUN only once the detector has
filled the strip buffers, as the testbench does. A full buffer shows as
``pix_in<b>_ready`` held at 0.

With the compressor always ready, pixel k of an output line leaves all four
bands in the same cycle, also when a band changes source line on pixel 1 or 2
(the ``skew_borders`` run of the testbench passes). A band whose compressor
input has stalled keeps its lag after ready returns, until the line sequence
pauses. The specification states the alignment only for a compressor that is
always ready, so a compressor that aligns the bands by the fixed latency must
not stall one band alone.


Pins
====

The pin positions are set by rule in ``flow/bbr_top/pins.tcl`` from the placed
partitions, and the placer chooses the position of each pin within its
region. No top database placed on the derived die was available for these
notes, so the regions below are computed from the rule, with the partitions at
x = 40, 1,185.8, 2,331.6 and 3,477.4 um (1,120.80 um wide, 2,457.00 um high,
40 um from the south edge). Pins on the north and south edges use Metal2 and
Metal4, pins on the west and east edges Metal3 and Metal5.

=====  ===============================================================  ==========================================
Edge   Pins                                                             Position (um, along the edge)
=====  ===============================================================  ==========================================
north  ``clk``                                                          fixed at x = 2,318.88 on Metal4
north  ``rst_n``                                                        x = 2,278.88 to 2,358.88
north  VDD and VSS supply taps on TopMetal2                             see Supply
west   ``pix_in<b>_data``, ``pix_in<b>_valid``, ``pix_in<b>_ready``     y = 2,517.00 to 3,072.13 (the top strip)
east   ``pix_out<b>_data``, ``pix_out<b>_valid``, ``pix_out<b>_ready``  y = 2,517.00 to 3,072.13 (the top strip)
south  ``scan_in[19:0]``                                                x = 0 to 80.00 (west margin)
south  ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_en``,     x = 1,113.30 to 1,233.30 (channel between
       ``test_mode``                                                    ``u_band0`` and ``u_band1``)
south  APB (``pclk``, ``presetn``, ``paddr``, ``psel``, ``penable``,    x = 2,259.10 to 2,379.10 (channel between
       ``pwrite``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``)     ``u_band1`` and ``u_band2``)
south  ``scan_out[19:0]``                                               x = 3,404.90 to 3,524.90 (channel between
                                                                        ``u_band2`` and ``u_band3``)
=====  ===============================================================  ==========================================

The south pins lie within 60 um of the mouth of a margin or channel, through
which their nets run north to the top strip, because the partitions use every
layer up to TopMetal1. The west and east regions start 20 um above the
partitions' north edge and end 20 um below the die's. Pixel inputs are
registered at the west end of the top strip and pixel outputs are launched
from registers at its east end.


Supply
======

VDD and VSS are each fed by six taps on TopMetal2 along the north edge. Each
tap is a 20 um length of the net's northmost TopMetal2 strap, centred at
x = (i + 0.5) x 4,638.20 / 6 for i = 0 to 5 (``flow/bbr_top/supply_taps.tcl``).
The two rails' taps share these x positions and lie on their own straps.

===  =============  ===  =============
Tap  Centre x (um)  Tap  Centre x (um)
===  =============  ===  =============
0    386.52         3    2,705.62
1    1,159.55       4    3,478.65
2    1,932.58       5    4,251.68
===  =============  ===  =============

The inner taps lie 386.5 um either side of the centre, clear of the ``clk``
and ``rst_n`` pins. The block's static drop limit of 2% per rail at 1.25 times
full-load power is counted from these taps, so the chip's grid must deliver
the supply at the taps. Full load is four bands streaming while the correlator
transforms. At full-load power the limit is 1.6%, shared between the levels as
the specification's section Power grid sets out.

=============  =================================  ======  =============  ==============================
Level          Path                               Share   At 1.08 V      Measured drop
=============  =================================  ======  =============  ==============================
``bbr_top``    taps to partition supply pins      0.6%    6.5 mV         not yet measured
``bbr_band``   partition supply pins to cells     1.0%    10.8 mV        0.78% (partition run)
total                                             1.6%    17.3 mV
=============  =================================  ======  =============  ==============================

The partition's figure is sign-off's IR drop check in the whole run of
``signoff run signoff/bbr_band.toml`` on the partition routed by the flow of
commit 757912a, in the workload's full-load window. The top's whole run had
not reached its IR drop check when it was recorded, so the top's share and
the sum are not measured yet.

The top routes up to TopMetal2 and the partitions up to TopMetal1. The LEF
abstract gives the obstructions that the chip's routing must respect.


Port timing
===========

The port delays are the time outside the block, counted from the clock edge
at the block's mean register clock arrival. Each clock has a setup uncertainty
of 250 ps and a hold uncertainty of 50 ps. Ports are modelled as driven by
``sg13g2_buf_4`` and loaded with 20 fF. The minimum input and output delays are
0 throughout. The table gives the maximum delay in each mode, from
``constraints/`` and the port budgets of the top's sign-off configuration.
"Idle" marks an interface that the mode's constraints hold still, so that no
path to or from it is timed.

=====================================  ========  ==========  ==========  ===========  ==========  ==========
Ports                                  Clock     ``func``    ``bist``    ``capture``  ``shift``   ``tap``
=====================================  ========  ==========  ==========  ===========  ==========  ==========
``pix_in<b>_data``, ``_valid`` (in)    ``clk``   3.8 ns      3.8 ns      3.8 ns       idle        idle
``pix_in<b>_ready`` (out)              ``clk``   3.8 ns      3.8 ns      3.8 ns       idle        idle
``pix_out<b>_ready`` (in)              ``clk``   3.4 ns      3.4 ns      3.4 ns       idle        idle
``pix_out<b>_data``, ``_valid`` (out)  ``clk``   3.4 ns      3.4 ns      3.4 ns       idle        idle
APB inputs                             see note  10 ns       10 ns       3.39 ns      16 ns       idle
APB outputs                            see note  10 ns       10 ns       3.39 ns      16 ns       idle
``tms``, ``tdi`` (in)                  ``tck``   20 ns       20 ns       20 ns        20 ns       20 ns
``tdo`` (out)                          ``tck``   20 ns       20 ns       20 ns        20 ns       20 ns
``scan_in`` (in)                       ``clk``   3.39 ns     3.39 ns     3.39 ns      16 ns       3.39 ns
``scan_out`` (out)                     ``clk``   idle        idle        idle         16 ns       idle
=====================================  ========  ==========  ==========  ===========  ==========  ==========

The APB ports are timed on ``pclk`` in ``func`` and ``bist``. In ``capture``
and ``shift`` the APB registers run on ``clk`` through the test clock mux, and
the tester drives the bus with the other test pins at 40% of the ``clk``
period. In ``capture`` the tester changes the bus only while shifting, so the
bus paths are bounded by the 40 ns shift period. JTAG and scan take 40% of
their clock's period, which is 16 ns for scan at the 25 MHz shift clock.
``scan_in`` carries a budget outside shift only so that every port is
constrained, and with ``scan_en`` at 0 no path from it reaches a register.
``tdo`` changes on the falling edge of ``tck``, and the TAP's instruction and
BIST_CTRL update registers change on the falling edge in Update-IR and
Update-DR, as IEEE 1149.1 requires.

``rst_n`` and ``presetn`` are bounded to their synchronizers and the
partitions' reset pins by 4.0 ns in ``func`` and ``bist``, by the ``clk``
period in ``capture`` and ``shift``, and are held at 0 in ``tap``. ``trst_n``
is bounded by 10 ns in every mode. ``clk``, ``pclk``, ``tck``, ``scan_en`` and
``test_mode`` carry no port delay in the modes, where ``scan_en`` and
``test_mode`` are set by case analysis.


Test
====

``test_mode`` is static. It is 1 during scan shift and capture and 0 in
mission mode and during memory BIST. While it is 1 the reset synchronizers are
bypassed, so the tester drives ``rst_n``, ``presetn`` and ``trst_n`` directly,
and the ``pclk`` domain is clocked from ``clk``.

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``, one
per tester channel, with ``scan_en`` selecting shift. Shift runs at 25 MHz and
capture at 118 MHz on ``clk``. Each chain runs through the four partitions and
ends in a flop of the top, which launches ``scan_out`` on the rising edge.
Lockup latches sit where a chain changes clock branch or partition. The TAP is
not on the chains.

Memory BIST of all 20 macros is run from the TAP with ``test_mode`` at 0. An
Update-DR of 1 in BIST_CTRL starts it, and BIST_STAT returns done, pass, and
the fail flag and first failing address of each of the 24 macro ports. It
runs once per ``rst_n`` and erases the pixel buffers, so the streams stay held
until the next ``rst_n``. The data registers are described in the interface
specification (section TAP), and the chains, the test patterns, the BIST
procedure and their simulations on the final netlists in Mildew-BBR production
test.


IDCODE
======

The IDCODE register reads 0x1BB2_D001. Its manufacturer field, bits [11:1],
is 0 and must be assigned at chip integration. It is a constant in ``bbr_tap``
at the top, so a new value changes only the top's netlist and layout, and the
partitions stay as they are.


Hand-off views
==============

Each level is handed over with the views below, all from the same routed
database.

==============  ==========================================================
View            Use
==============  ==========================================================
GDS             layout for chip assembly
LEF             abstract for chip placement and routing
Liberty         timing model, slow and fast corners
netlist         Verilog after the last ECO, scan chains stitched
SPEF            extracted parasitics, slow and fast corners
SDC             constraints, one set per mode
==============  ==========================================================

The scan chain description, the BIST description and their simulations on the
final netlist are handed over with the views. They are described in the
Mildew-BBR production test document. The make target and the output
folder of each view are set with the Makefile.


Known misses
============

Each miss below stands in ``signoff/pending`` or in the README's open list.
The figures are from the routed levels of the first full pass, which predate
the RTL freeze and the derived die.

==============================  ====================================================  ================================
Miss                            Figure                                                Run
==============================  ====================================================  ================================
flat clock skew                 1.536 ns against 0.7 ns at the slow corner            own checks, clock_tree
partition setup                 -0.216 ns in the window's select logic                partition run
partition hold                  -0.430 ns on the banks' data inputs                   partition run
partition capacitance           11 bank read-data pins over 64 fF (worst 89.85 fF)    partition run
partition DRC deck              534 markers (TV1.a, TV1.b, M5.b) where the core       partition run
                                grid's via stacks meet the bank grid's TopVia1
top setup                       -0.705 ns on the offset broadcast                     top run
top setup in ``capture``        -1.026 ns from ``paddr`` to the APB handshake         top run
top hold                        -0.367 ns from the partitions' pixel outputs to the   top run
                                correlator's capture registers
top capacitance                 2 nets over their driver's limit (worst 1,247 fF      top run
                                against 1,200 fF)
top clock-pin slew              215.5 ps against 150 ps at the typical corner on      top run
                                three correlator registers
flat timing                     setup -0.447 ns, hold -0.445 ns at the slow corner    own checks, flat_timing
partition utilization           56.96% against 54%                                    own checks, utilization
partition mutants               control 12 of 20 against 14                           ``signoff --only coverage,
                                                                                      mutants``, commit aae92f7
top IR drop, DRC and LVS        not finished in the top run                           top run
band lag after a stall          a band whose compressor input stalled stays behind    bench backpressure and vstep,
                                the others until the line sequence pauses, and the    trial with stalled bands
                                specification does not yet state the outcome          under the same-cycle check
==============================  ====================================================  ================================

"Partition run" is ``signoff run signoff/bbr_band.toml`` on the partition
routed by the flow of commit 757912a, and "top run" is ``signoff run
signoff/bbr_top.toml`` on the top routed by the flow of commit ef57dac. The
offset broadcast and the window select were restructured in the RTL before
the freeze (one port register set per partition, and one copy of the select
fields per bank), the partition grid was moved clear of the bank edges, and the
capture bound on the APB inputs was widened to the shift period. None of these
has been through a routed run yet, so their misses stay listed until one
measures them.
