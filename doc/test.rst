===========================
Mildew-BBR production test
===========================

Mildew-BBR is tested through two paths. Every flop on ``clk`` and on the
``pclk`` domain sits on one of 20 scan chains that run from ``scan_in`` through
the four partitions and the top to ``scan_out``. The 20 SRAM macros are tested
by memory BIST engines that the tester starts and reads through the IEEE 1149.1
TAP. The TAP itself, on ``tck``, is on no chain.

The figures below come from the development run in the run record Test
access, on the final netlists of a route that predates the RTL freeze. Scan
and BIST structure are the same on the frozen RTL. Both checks run in the
project's own sign-off checks.


Scan
====

Protocol
--------

``test_mode`` is held at 1 for the whole scan test. It bypasses the reset
synchronizers, so that ``rst_n`` acts directly, and it puts the ``pclk``
domain on ``clk`` through the test clock mux. ``rst_n`` and ``presetn`` are
held at 1.

=============  ===================  ========================================================
Phase          ``scan_en``          ``clk``
=============  ===================  ========================================================
shift          1                    25 MHz (40 ns period, 50% duty)
capture        0                    pulses at 118 MHz (8.474 ns period)
=============  ===================  ========================================================

In shift, ``scan_in`` changes and ``scan_out`` is strobed while ``clk`` is low.
A chain of n flops shows the bit that entered n cycles earlier, since the
lockup latches add no cycle. Every clock gate takes ``scan_en`` as its test
enable, so gated registers shift with the others. In capture a gated register
is clocked only when its functional enable is 1.

``scan_en`` must be 0 at least 10 ns before the first capture edge of ``clk``
and stay 0 until at least 3 ns after the last capture edge. The shift edges
on either side need the same spacing, so ``scan_en`` falls at least 3 ns
after the last shift edge and rises at least 10 ns before the next. Both
times are taken at the ports, from the rising edge of ``clk``.

In capture the tester holds paddr, psel, penable, pwrite and pwdata still
from the last shift cycle through the capture pulses, and strobes prdata,
pready and pslverr only in shift.

Scan enable timing
------------------

The two times above are rounded up, with margin, from the scan enable check
(``scripts/scan_enable.sh``) on the final layout. It times ``scan_en`` from
its port to every load that it reaches with ``test_mode`` at 1, which are the
test enables of the scan flops and clock gates, with sign-off's extraction at
the slow and fast corners, the specification's clock uncertainty and 5% OCV.
A load needs a lead of the latest ``scan_en`` arrival plus its setup time and
the uncertainty, less its earliest clock arrival. It needs a hold of its
latest clock arrival plus its hold time and the uncertainty, less the
earliest ``scan_en`` arrival. The check fails when a lead or hold exceeds the
time given to the tester, and when the tree misses the flow's bound of 16 ns
from the port. At the top it times both netlists flat, and it also times the
partition alone from the partition's own port.

==================  ======  ======  =========  =========  =====================
Layout              Corner  Loads   Lead (ns)  Hold (ns)  Slack to 16 ns (ns)
==================  ======  ======  =========  =========  =====================
partition alone     slow    4,435   3.726      1.151      4.724
partition alone     fast    4,435   1.401      0.693      9.474
top, flat           slow    25,205  8.185      0.618      -1.304
top, flat           fast    25,205  2.993      0.407      7.018
==================  ======  ======  =========  =========  =====================

The figures were measured on the final layouts of the run record Seventh round,
with the extraction of the sign-off run on each. The loads are the scan flops
(4,425 in the partition, 25,148 flat) and the clock gates (10 and 57). The
check passes on the partition and fails at the top: the times given to the
tester leave a margin of 1.8 ns on the lead and 2.4 ns on the hold there, but
the flat tree misses the flow's bound at the slow corner by 1.304 ns. Each
level was built to the whole 16 ns from its own port, and the top's part of
the tree adds to the partition's.

Chains
------

Chain i runs from ``scan_in[i]`` through segment i of ``u_band0``,
``u_band1``, ``u_band2`` and ``u_band3`` in that order and then through the
top's segment i to ``scan_out[i]``. The four partitions are copies of one
netlist, so their segments have the same length in every partition.

=============================  ================  ====================
Quantity                       Per chain         All chains
=============================  ================  ====================
partition segment, flops       216 to 217        4,339 per partition
top segment, flops             354 to 355        7,083
chain, flops                   1,218 to 1,223    24,439
lockup latches                 4 to 30           138
=============================  ================  ====================

The longest chain is 0.09% over the mean of 1,222.0 flops, against the
specification's limit of 3%. The top's 274 flops on ``tck`` are off the
chains, with their scan enable tied low.

Chains are ordered by placement. Within each clock branch the flops are taken
in a serpentine through bands four rows tall. The measure is the sum of the
Manhattan distances between cells that follow each other in shift order,
within each level. It is 1,471 mm over all chains, against 14,823 mm for
random orders of the same cells within each level (ratio 0.099). The worst
chain has a ratio of 0.150. The check fails a chain whose ratio is above 0.25.

Lockup latches
--------------

A lockup latch (``sg13g2_dllrq_1``) is transparent while its clock is low. It
holds the bit of the flop ahead of it for half a cycle, so the next flop may be
clocked up to half a shift period later without losing the bit.

* Every partition segment ends in a latch on the partition's ``clk``, placed at
  its ``scan_out`` pin. It covers the skew between the partitions and the top.
* The top adds a latch wherever its segment moves to another clock branch, on
  the clock of the flop ahead of it. The branches are the top's clock gates and
  the test clock mux of the ``pclk`` domain.
* Each chain ends in a top flop, which launches ``scan_out`` on the rising edge.

Chain description
-----------------

``make handoff`` writes the chain description from the final databases of both
levels into ``build/handoff/scan``. ``scan_chains.csv`` has one line per chain
cell in shift order, from ``scan_in`` to ``scan_out``. ``scan_chains.txt``
lists each chain's ports, flop and latch count, its placement measure and
every lockup latch.

==============  ===============================================================
Column          Content
==============  ===============================================================
chain           chain number i, from ``scan_in[i]`` to ``scan_out[i]``
position        place in shift order from ``scan_in``, latches included
flop            place among the chain's flops from ``scan_in``, empty for a latch
level           ``u_band0`` to ``u_band3`` or ``top``
kind            flop or latch
instance        instance path, partition cells under their instance name
cell            library cell
clock edge      rise for a flop, open low for a latch
clock branch    the port or cell at the head of the cell's clock branch
x um, y um      cell centre in the top's coordinates
==============  ===============================================================

Simulation
----------

The scan check assembles the final netlists of both levels, with the
partition's netlist in all four places, and drives them only through the top's
ports. The simulation runs with zero delay. Cells are modelled from the
functions in their Liberty view and the macros as their ports with outputs at
0, so it shows the chain structure, shift and capture but not timing.

#. A flush pattern (0011 repeating, with a run of eight ones that moves with
   the chain) measures each chain's shift length against its traced length.
#. A pseudo-random load follows. Every bit that leaves a chain after its first
   n cycles is compared with the bit that entered n cycles earlier.
#. ``scan_en`` falls before one ``clk`` pulse, 4.237 ns high in an 8.474 ns
   cycle, and rises after it, at the two times that the protocol gives.
#. An unload shift with a new pseudo-random load behind it takes the captured
   state out. Four registers at each level, whose D input is a buffer, an
   inverter or a two-input gate of other chain flops, are predicted from the
   loaded state and compared. Every bit of the new load is compared too.
#. The traced chains are compared cell for cell with the chain description.

The whole sequence runs from three start states of the registers (all 0, all
1 and random), and the results must agree.

==========================================  ===============================
Result                                      Seventh round's final netlists
==========================================  ===============================
chains whose shift length equals the trace  20 of 20
bits compared in flush and load             52,752, none wrong
registers predicted in capture              20 (4 per level), none wrong
predictions that differ from a hold         11
predictions that differ from a shift        9
==========================================  ===============================

The figures are those of ``scripts/check_scan_flush.sh`` among the own checks
of the run record Seventh round, the same from each of the three start states.


Memory BIST
===========

Engines
-------

Each partition has one engine for its four single-port 512x64 banks, and the
top has one for the four two-port 512x32 correlator macros. The engines drive
the macros' BIST ports and run March C- at 118 MHz with ``test_mode`` at 0.
``bbr_bist_sched`` at the top starts all five engines in the same cycle.

TAP registers
-------------

The TAP has a 4-bit instruction register, and Capture-IR loads 0001.

============  =====  ========  =========================================================
Instruction   Code   DR bits   Function
============  =====  ========  =========================================================
IDCODE        0001   32        device identification, selected in Test-Logic-Reset
BYPASS        1111   1         bypass, also selected by all unlisted codes
BIST_CTRL     1000   1         Update-DR with 1 starts memory BIST, captures 0
BIST_STAT     1001   242       BIST result, captured in Capture-DR, shifted LSB first
============  =====  ========  =========================================================

=============================  ==============================================================
BIST_STAT bits                 Content
=============================  ==============================================================
[0]                            done, all five engines finished
[1]                            pass, done and no miscompare in any macro port
[2 + 10p]                      fail flag of macro port p, p = 0 to 23
[11 + 10p : 3 + 10p]           first failing address of macro port p (0 if none)
=============================  ==============================================================

BIST_STAT captures all zeros until done has reached the TAP through its
synchronizer. The fail fields are valid while done is 1.

=========  =====================  ==========================================
Port p     Macro                  Port
=========  =====================  ==========================================
0 to 15    band p div 4,          the single port
           bank p mod 4
16 to 23   correlator macro       A for even p, B for odd p
           (p - 16) div 2
=========  =====================  ==========================================

BIST description
----------------

``make handoff`` writes the BIST description into ``build/handoff/bist`` with
``scripts/bist_description.py``. The script elaborates the RTL with Yosys and
traces every bit of BIST_STAT back, through the registers at the partition
outputs, to the result register of its engine. It traces each compare of an
engine back to the one macro whose read data it takes. The instruction codes
and the IDCODE value are read from ``bbr_tap``, and every macro is looked up
in the final netlists of both levels, so the description fails on a macro that
the layout does not hold. ``bist_status.csv`` has one line per BIST_STAT bit,
and ``bist_description.txt`` lists the instructions and one line per macro
port.

==============  ===============================================================
Column          Content
==============  ===============================================================
bit             BIST_STAT bit, bit 0 first out of ``tdo``
field           done, pass, fail (the port's fail flag) or address
port            macro port p, empty for done and pass
level           ``u_band0`` to ``u_band3`` or ``top``
instance        macro instance path in the final netlists
cell            macro cell
macro port      A or B
address bit     bit of the first failing address, 0 for its least significant
==============  ===============================================================

Test sequence
-------------

March C- is run as six elements over the 512 addresses. A 0 is an all-zero
word, a 1 an all-one word, and up runs from address 0 to 511.

=======  =========  ===============
Element  Order      Operations
=======  =========  ===============
M0       up         w0
M1       up         r0, w1
M2       up         r1, w0
M3       down       r0, w1
M4       down       r1, w0
M5       up         r0
=======  =========  ===============

The partition engines run the march once, on the four banks in parallel. The
top engine runs it twice on its four macros in parallel, first through port A
and then through port B, with two idle cycles in between, because a port A
march never reads through ``B_DOUT``. Read data is compared in the macro
port's capture register two cycles after the read. Each macro port keeps a
sticky fail flag and the first failing address in march order.

An engine raises the BIST enable of its macros one idle cycle before the first
operation and drops it in the third cycle after the last. No functional access
is made in the cycle either side of a BIST enable change.

==========================================================  ============  ===========
Interval, measured in the simulation                        ``clk``       at 118 MHz
==========================================================  ============  ===========
BIST enable of a single-port macro                          5,123         43.4 us
BIST enable of a two-port macro                             10,245        86.8 us
``bist_start`` to ``bist_done`` at a partition's pins       5,130         43.5 us
``bist_start`` to the last cycle with a BIST enable         10,247        86.8 us
==========================================================  ============  ===========

``bist_start`` is the scheduler's start pulse, which reaches the top engine in
the same cycle. From the Update-DR of BIST_CTRL, done was first read through
BIST_STAT 99.3 us later, in the eighth poll at 20 MHz ``tck``.

Streams and correlator
----------------------

BIST erases the strip buffers and the patch spectra, so the data path does not
resume after a run. When the start reaches a partition, it sets the
partition's BIST hold, and from the next cycle ``pix_in_ready``,
``pix_out_valid`` and ``line_ready`` are 0 and the buffered lines are
discarded. At the top the hold rises with the start pulse and gates the
correlator macros' functional enables before their BIST enable rises. A
correction in progress is discarded, and no new segment or ``line_go`` is
issued. The hold and the results last until ``rst_n``, and BIST runs once per
``rst_n``. A run that starts while pixels stream loses them.

Simulation
----------

The BIST check assembles the final netlists of both levels with the kit's
behavioural macro models and runs with zero delay. The tester's view is
simulated through the TAP pins alone: reset, IDCODE, BIST_STAT before the
start, a BIST_CTRL update of 1, and BIST_STAT polled until done. Faults are
planted in the macro models by the testbench, never in the design.

=====================  =================================================  =======================================
Run                    Fault                                              Result
=====================  =================================================  =======================================
clean                  none                                               pass, all 24 ports pass
band2_bank1_cell       bit 41 of address 301 stuck at 1, band 2 bank 1    port 9 fails first at address 301
corr2_port_b           ``B_DOUT[7]`` stuck at 1 from the port B read of   port 21 fails first at address 158
                       address 158, correlator macro 2
two_faults             both of the above                                  port 9 at 301 and port 21 at 158
=====================  =================================================  =======================================

In every run the other ports pass, and every ``pix_in_ready`` was 1 before
the run and every stream ready and valid was 0 from the third cycle after the
start to the end of the simulation.
