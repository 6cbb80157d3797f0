=============================================
Testbench, coverage and mutants on the RTL
=============================================

The top-level testbench (``tb/bbr_top_tb.sv``) was written from the specification and checks every output line by
its CRC against the reference model's cases in ``tests/cases``. ``signoff run --only lock,design,bench`` passes at
both levels with eleven runs taking 15 to 18 s of simulation together. The workload run prints
``FIGURE pixels_per_kcycle 999`` and ``FIGURE correction_line_times 46``.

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
