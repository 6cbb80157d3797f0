============================
Mildew-BBR integration notes
============================

Mildew-BBR is delivered as the hardened top ``bbr_top``, which contains four
placed instances of the hardened partition ``bbr_band``. The chip sees only
``bbr_top``. Its ports are listed in the Mildew-BBR interface specification,
and its function in the Mildew-BBR specification. These notes give what the
chip must provide and what it receives.


Clocks
======

=========  =========  ===================================================================
Clock      Frequency  Source
=========  =========  ===================================================================
``clk``    118 MHz    the chip's core clock, also used by the detector interface and the
                      compressor; driven at 25 MHz by the tester in scan shift
``pclk``   50 MHz     the APB bus clock
``tck``    20 MHz     the JTAG test clock pin
=========  =========  ===================================================================

The three clocks are asynchronous to each other, and the block needs no
relation between them. It contains no PLL or divider. Its only clock mux puts
the ``pclk`` domain on ``clk`` in test mode.

The insertion delay of ``clk`` inside the block is at most 5.1 ns to every flop
and macro clock pin, with a skew of at most 0.7 ns. The detector interface and
the compressor must be clocked to the same insertion, because the pixel port
delays below are measured from that clock.


Resets
======

==============  =====================================================================
Reset           Requirement
==============  =====================================================================
``rst_n``       core reset, asserted at any time, also without a clock
``presetn``     APB interface reset, normally the APB bus reset
``trst_n``      TAP reset, from the JTAG reset pin
==============  =====================================================================

Each reset is asserted asynchronously and released inside the block through a
two-stage synchronizer on its own clock. The three need no order between them,
and each may be applied alone. Each must be held low for at least its minimum
length, given in the interface specification's section Resets. The lengths
are counted with all three clocks running, because they cover the
synchronizers and the handshakes between the domains.

After each ``rst_n`` the software writes the samples and the configuration
again, because the core reset clears them. An APB access to a core register
or a BIST start made just after ``rst_n`` is released can be refused or
dropped, and after ``trst_n`` the TAP ignores its first ``tck`` edges. The
software and the test program therefore wait for the times given in the
interface specification's section Resets.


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


Test
====

``test_mode`` is static. It is 1 during scan shift and capture and 0 in
mission mode and during memory BIST. While it is 1 the reset synchronizers are
bypassed, so the tester drives ``rst_n``, ``presetn`` and ``trst_n`` directly,
and the ``pclk`` domain is clocked from ``clk``.

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``, one
per tester channel, with ``scan_en`` selecting shift. Shift runs at 25 MHz and
capture at 118 MHz on ``clk``. Each chain ends in a flop of the top, which
launches ``scan_out`` on the rising edge. The TAP is not on the chains. The
APB inputs must stay unchanged from the last shift cycle through the capture
pulses, and the tester must strobe the APB outputs only in shift.
Outside shift, ``scan_in`` and ``scan_out`` carry no data: the top's constraints of
the func, capture, bist and tap modes make the paths from ``scan_in`` and to
``scan_out`` false, since with ``scan_en`` at 0 no scan input reaches a
register (sign-off's equivalence of the final netlists with the RTL, with
``scan_en`` held at 0). Shift times them at 25 MHz.

Memory BIST of all 20 macros is run from the TAP with ``test_mode`` at 0,
through the BIST_CTRL and BIST_STAT data registers described in the interface
specification. It runs once per ``rst_n`` and erases the pixel buffers, so the
streams stay held until the next ``rst_n``.


IDCODE
======

The IDCODE register reads 0x1BB2_D001. Its manufacturer field, bits [11:1],
is 0 and must be assigned at chip integration. It is a constant in ``bbr_tap``
at the top, so a new value changes only the top's netlist and layout, and the
partitions stay as they are.


Hand-off views
==============

``make handoff`` writes the views of each level into ``build/handoff/bbr_band``
and ``build/handoff/bbr_top`` with ``scripts/handoff.sh``, once per level.
Every view is made from the level's final routed database (``6_final.odb`` of
the flow's eco variant, the repaired database that sign-off reads) and from the
sign-off run on that database, so all of them belong to the same commit. The
parasitics are taken only from a sign-off run whose report names that
database by its checksum. A missing or empty input or view fails the target,
and no view is skipped. ``make signoff`` therefore runs the sign-off command at
both levels first, then the hand-off, then the project's own checks.

==========================  =====================================  ===============================================
View                        File                                   Made by
==========================  =====================================  ===============================================
GDS                         ``<level>.gds``                        the flow's final step (``6_final.gds``)
LEF abstract                ``<level>.lef``                        the views step, ``write_abstract_lef`` in
                                                                   ``flow/abstract.tcl``
Liberty                     ``<level>_slow.lib``,                  the views step, ``write_timing_model`` in
                            ``<level>_typ.lib``,                   ``flow/abstract.tcl``, one session per corner
                            ``<level>_fast.lib``
netlist                     ``<level>.v``                          the flow's final step (``6_final.v``)
netlist with supply pins    ``<level>_pg.v``                       ``write_verilog -include_pwr_gnd`` on
                                                                   ``6_final.odb`` in ``scripts/handoff.sh``
SPEF                        ``<level>_slow_1p08V_125C.spef``,      sign-off's extraction at each corner
                            ``<level>_typ_1p20V_25C.spef``,
                            ``<level>_fast_1p32V_m40C.spef``
SDC                         ``<level>_<mode>.sdc``                 ``scripts/handoff.sh``, from the mode's files
                                                                   in ``signoff/<level>.toml``
==========================  =====================================  ===============================================

The LEF abstract carries the signal and supply pins and an obstruction over
the whole block on every layer that the level routes. The views step (targets
``views-band`` and ``views-top``) writes each Liberty view in an OpenROAD
session that loads only that corner's cell and macro libraries, with the
flow's final constraints (``constraints/<level>.sdc``, in which the test modes
are not separated) and the flow's own extraction (``6_final.spef``). It drops
every ``set_driving_cell`` line from those constraints first, so that the
driver of the clock port is not counted into every arc. The chip's own drivers
are timed at the chip level.

The partition's Liberty views are written with ``test_mode`` held at 0, the
case of the mission modes. The top reads one partition view in every mode, and
the test-mode reset bypass, which takes ``rst_n`` to every register, is not a
mission path. In shift and capture the tester holds ``rst_n``, and the bypass
is timed there by the flat timing check with both netlists. The views step
writes each partition view a second time without the case and lists the arcs
that differ in ``bbr_band_<corner>.arcs`` (``scripts/compare_arcs.py``). On
the partition of the fourth closure round (flow of commit 4bdb929), 317 arcs
were written at each corner and exactly one differs, the constraint of
``rst_n`` against ``clk``:

======  ===================================  =================  ==============
Corner  Arc                                  ``test_mode`` = 0  Without a case
======  ===================================  =================  ==============
slow    ``rst_n`` setup (recovery) to clk    -0.411 ns          3.561 ns
typ     ``rst_n`` setup (recovery) to clk    -0.337 ns          2.182 ns
fast    ``rst_n`` setup (recovery) to clk    -0.287 ns          1.348 ns
======  ===================================  =================  ==============

Without the case the arc holds the bypass to every register. With it, the arc
holds only the recovery of the partition's reset synchronizer.

Both netlists hold the same cells. Fill, decap and antenna diode cells are
left out, as the flow leaves them out of ``6_final.v``. ``<level>_pg.v`` adds
the ``VDD`` and ``VSS`` ports and connects the supply pins of every cell, macro
and partition instance.

Sign-off extracts each corner's parasitics afresh from the routed database,
with maximum resistance and capacitance at slow and minimum at fast. The
flow's ``6_final.spef`` is a single-corner estimate and is not handed over.

The modes are func, shift, capture and bist at the partition, and func, shift,
capture, bist and tap at the top. Every project file that the mode's
constraints source is written inline where it is sourced. The port budget
helper of the sign-off command (``/opt/signoff/sdc.tcl``, which gives the mean
clock arrival at the level's registers) is left as a ``source`` line, so a
reader needs that helper or its own procedure of the same name. The first line
names the generating script, and the second sets ``clock_tree_built`` to 1 as
sign-off does on a routed layout. The clocks are then propagated, and the port
delays count from the mean clock arrival at the level's registers. The files
are read with ``source`` in OpenROAD or OpenSTA, after the design.

The scan chain description (``build/handoff/scan``, from
``scripts/chain_description.sh``) and the BIST description
(``build/handoff/bist``, from ``scripts/bist_description.py``) are written by
the same target and are described in Mildew-BBR production test, sections
Chain description and BIST description. Their simulations on the final
netlists are among the project's own sign-off checks.


Supply
======

VDD and VSS are each fed by six taps on TopMetal2 along the north edge, spread
along the edge clear of the ``clk`` and ``rst_n`` pins at its centre. The
block's static drop budget of 2% per rail at 1.25 times full-load power is
counted from these taps, so the chip's grid must deliver the supply at the
taps. Full load is four bands streaming while the correlator transforms. The
final tap positions and the full-load current are set from the first
placement and the power analysis.

The top routes up to TopMetal2 and the partitions up to TopMetal1. The LEF
abstract gives the obstructions that the chip's routing must respect.


Pins
====

===========  ==============================================================
Edge         Pins
===========  ==============================================================
north        ``clk`` and ``rst_n`` at the centre, supply taps on TopMetal2
west         ``pix_in<b>_*`` of the four bands, within the north strip
east         ``pix_out<b>_*`` of the four bands, within the north strip
south        APB, JTAG, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
===========  ==============================================================

The south pins are grouped by interface under the five corridors that lead
north to the strip: ``scan_in`` under the west margin, JTAG with ``scan_en``
and ``test_mode`` under the channel between ``u_band0`` and ``u_band1``, the
APB write side (``pclk``, ``presetn``, ``paddr``, ``psel``, ``penable``,
``pwrite``, ``pwdata``) under the middle channel, the APB read side
(``prdata``, ``pready``, ``pslverr``) under the channel between ``u_band2``
and ``u_band3``, and ``scan_out`` under the east margin, each within 60 um of
its corridor's centre line. Pixel inputs are registered at the west end of the
top strip and pixel outputs are launched from registers at its east end.


Port timing
===========

The port delays are the time outside the block, measured from the clock edge
at the external register. Each clock has a setup uncertainty of 250 ps and a
hold uncertainty of 50 ps. Ports are modelled as driven by ``sg13g2_buf_4``
and loaded with 20 fF.

=========================================================  ========  ============  =============
Ports                                                      Clock     Input delay   Output delay
=========================================================  ========  ============  =============
``pix_in<b>_data``, ``pix_in<b>_valid``                    ``clk``   3.8 ns
``pix_in<b>_ready``                                        ``clk``                 3.8 ns
``pix_out<b>_ready``                                       ``clk``   3.4 ns
``pix_out<b>_data``, ``pix_out<b>_valid``                  ``clk``                 3.4 ns
``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``   ``pclk``  10 ns
``prdata``, ``pready``, ``pslverr``                        ``pclk``                10 ns
``tms``, ``tdi``                                           ``tck``   20 ns (40%)
``tdo``                                                    ``tck``                 20 ns (40%)
``scan_in``                                                ``clk``   16 ns (40%)
``scan_out``                                               ``clk``                 16 ns (40%)
=========================================================  ========  ============  =============

The scan budgets apply in shift at 25 MHz. ``tdo`` changes on the falling edge
of ``tck``. ``clk``, ``pclk``, ``tck``, the resets, ``scan_en`` and
``test_mode`` carry no port delay.


Release 1.0 as measured
=======================

Every figure in this section comes from the release run (Mildew-BBR release 1.0; flow of commit 0d28b19): the
sign-off command at each level, and the project's own checks after the hand-off. The views listed under Hand-off
views are built by ``make handoff`` from that run's databases and its sign-off runs. The design is not signed off;
the known misses are listed at the end of this section.

Supply and drop
---------------

The drop budget is split between the levels: at most 1.0% inside the partition, counted from its TopMetal1 supply
pins, and at most 0.6% in the top, counted from the taps. Sign-off measured, at the workload's full-load power:

=============  ==========================  ==========================================================
Level          Drop                        Note
=============  ==========================  ==========================================================
``bbr_band``   0.775% (9.3 mV)             74.95 mW; fed over its TopMetal1 pins
``bbr_top``    3.92% VDD, 3.96% VSS        0.371 W with the four partitions; fails its 0.6%
=============  ==========================  ==========================================================

At the top, sign-off adds each partition's power at one node at the partition's centre, which its pins reach only
from their north ends; the top's own cells see up to 24.9 mV (2.1%). The chip must expect the top's grid to change
in a later release (TopMetal2 straps over the partitions and more vertical metal in the strip).

Clock insertion and skew
------------------------

``clk`` measured flat, with sign-off's parasitics of both levels, at every flop, latch and macro clock pin:

==========  ==================  ==================  ==========  ==============
Corner      Earliest            Latest (insertion)  Skew        Limit
==========  ==================  ==================  ==========  ==============
slow        2.832 ns            3.707 ns            0.875 ns    5.1 ns, 0.7 ns
fast        1.367 ns            1.898 ns            0.532 ns    5.1 ns, 0.7 ns
==========  ==================  ==================  ==========  ==============

The figures are the same in func, shift, capture, bist and tap. The skew misses its limit at the slow corner
(Known misses). ``pclk`` and ``tck`` are measured too (0.041 ns and 0.207 ns of skew at the slow corner).

Known misses
------------

Each is open in the project's pending list with its cause (Mildew-BBR release 1.0, section Pending list):

=====================================  ==========================================================================
Item                                   Figure
=====================================  ==========================================================================
partition hold                         -0.161 ns at slow (a bank data input), -0.114 ns at fast (7 endpoints,
                                       among them a scan path inside the partition, so shift at the fast corner
                                       is not met there)
partition antenna                      30 nets over the ratio, worst 267.91 against 200
top setup                              -0.660 ns at slow from ``rst_n`` into the partitions in func and bist (the
                                       partition's view carries its test-mode reset bypass; flat timing does not
                                       show it), -0.481 ns in the correlator's butterfly, -0.462 ns on the
                                       correlator's BIST read registers; 67 endpoints in func. The block does not
                                       meet 118 MHz at the slow corner.
top drop                               3.92% VDD, 3.96% VSS against 0.6%
top DRC deck                           41 markers: supply tap pins off the 5 nm grid (32), TopMetal2 wide-line
                                       spacing in the strip (9)
flat clock skew                        0.875 ns at slow against 0.7 ns (insertion 3.707 ns)
flat timing                            setup -0.481 ns at slow, hold -0.114 ns at fast
=====================================  ==========================================================================

Fifth closure round as measured
===============================

Every figure in this section comes from the fifth closure round (runs/closure_round5.rst): the partition built by
the chain of commit 075bafb from an empty build folder, and the top of the flow of commit d92ed02 with its repair
stage of commit ad36990, around the fourth round's repaired partition. The two partitions have the same pins, and
the later one differs in its grid's via stacks under the straps.

Supply and drop
---------------

The drop budget is split where the metal lies: at most 1.3% in the top, counted from the taps to each partition's
centre node with the partition's pins, and at most 0.3% in the partition, from its pins to its cells with the pins
fed along their length. Sign-off measured, at the workload's full-load power:

=============  ==========================  ==========================================================
Level          Drop                        Note
=============  ==========================  ==========================================================
``bbr_band``   0.17% VDD, 0.26% VSS        76.26 mW; pins fed along their length
``bbr_top``    0.64% VDD, 0.82% VSS        worst nodes in the strip's southmost rows
=============  ==========================  ==========================================================

Sign-off's analysis at the top ties each partition's load to all of its pin rectangles, the pins' north ends among
them, so its figure leaves out the pins' own drop from the north edge to the partition's centre. The grid's
resistance budget puts that segment at about 3.9 mV with the top's TopMetal2 stacks over the pins
(runs/bbr_top_grid.rst). The chip feeds the taps as before: six a rail on TopMetal2 along the north edge, on two
buses of 28 um.

Clock insertion and skew
------------------------

==========  ==================  ==================  ==========  ==============
Corner      Earliest            Latest (insertion)  Skew        Limit
==========  ==================  ==================  ==========  ==============
slow        2.829 ns            3.350 ns            0.521 ns    5.1 ns, 0.7 ns
fast        1.322 ns            1.646 ns            0.324 ns    5.1 ns, 0.7 ns
==========  ==================  ==================  ==========  ==============

The figures are the same in every mode. Flat timing over both levels with sign-off's parasitics meets setup by
0.072 ns at slow and hold by 0.079 ns at fast, in every mode.

Known misses
------------

=====================================  ==========================================================================
Item                                   Figure
=====================================  ==========================================================================
correlator macro clock window          macro 2's clock pin 0.031 ns after its read-capture registers at slow,
                                       against -0.02 to +0.15 ns. Flat timing, which includes the read path, is
                                       met.
=====================================  ==========================================================================

Ninth round as measured
=======================

These are the figures of the ninth round (runs/closure_round9.rst), on the RTL as it stands (commit 5206d0a). The
partition is the eighth round's routed partition after the repair stage of commit 9c03380, which routes the clock
wires that cross its banks, and the data wires on critical crossings, straight over them on TopMetal1; it is signed
off (``SIGNOFF PASS``, port skew 0.147 ns). The top was laid out again from its tree step on that partition's views,
and its sign-off on 9c03380 ended ``SIGNOFF PASS``.

==========  ==================  ==================  ==========  ==============
Corner      Earliest            Latest (insertion)  Skew        Limit
==========  ==================  ==================  ==========  ==============
slow        2.919 ns            3.445 ns            0.526 ns    5.1 ns, 0.7 ns
fast        1.316 ns            1.686 ns            0.371 ns    5.1 ns, 0.7 ns
==========  ==================  ==================  ==========  ==============

The figures are the same in every mode. Flat timing over both levels with sign-off's parasitics meets setup by
0.047 ns at slow and hold by 0.060 ns at fast, in every mode. The correlator macros' clock pins lead their
read-capture registers by 0.030 to 0.151 ns at slow. The partition drops 0.130% on VDD and 0.240% on VSS at
75.67 mW; the top drops 0.56% on VDD and 0.79% on VSS at 377.23 mW.

=====================================  ==========================================================================
Item                                   Figure
=====================================  ==========================================================================
correlator macro clock window          macro 0's clock pin 0.151 ns ahead of its read-capture registers at slow,
                                       against -0.02 to +0.15 ns. Flat timing, which includes the read path, is
                                       met.
strict antenna check                   3 gates inside the partition at 200.3 to 200.5 in the kit's deck without
                                       the credit of a diode that only a higher metal joins; none at a
                                       partition's edge. Sign-off's antenna group passes at both levels.
scan enable tree                       16.914 ns from the port to the last load at slow, against the flow's
                                       16 ns. The tester's 10 ns before and 3 ns after capture are met.
=====================================  ==========================================================================
