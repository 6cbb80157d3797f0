=================================
bbr_band placement at 118 MHz
=================================

The partition was synthesized (``ABC_AREA``, ``SYNTH_HIERARCHICAL``, ABC buffers removed), floorplanned with its
four banks in two back-to-back pairs, scan-inserted and stitched into 20 segments, and placed with ``make
place-band``. Timing is the slow corner with placement parasitics and ideal clocks, read from the flow's own
constraints (``constraints/bbr_band.sdc``), which leave ``test_mode`` and ``scan_en`` free.

First outline
=============

On the planned outline of 908.16 x 1,995.84 um the placed design reached 76.1% utilization against the
specification's 54%, because the RTL maps to far more cells than the plan estimated (59,000 placed cells against
17,000 planned). Without repair after placement the worst path ran through chains of ``sg13g2_buf_1`` that
``repair_design`` builds for fanout within the library's 2.5 ns slew limit::

    worst slack max -11.601
    tns max -9165.479
    cells 57006 (buffers and inverters 11493, registers 4334)
    utilization 76.1%

Repair after placement (``SLEW_MARGIN`` 60, then ``repair_timing -setup`` in the detailed placement hook) brought
that outline to -0.727 ns, still at 77.8%. The outline was therefore derived again from the placed cell area, as
described below, and the north band was sized to a quarter of the logic height, since synthesis puts 76% of the
logic in the window and filters of the centre band.

Derived outline
===============

The first placed cell area after repair was 789,072 um2 and the four banks take 600,410 um2, so 54% needs a core of
2,573,000 um2. The partition width was chosen so that the top strip, which the 1.5:1 die leaves above the row of
partitions, holds the top's own 835,000 um2 of cells and its four correlator macros near 55%. A width of
1,100.16 um gives a core of 1,090.56 x 2,362.50 um (2,576,448 um2, 625 rows) and a partition of 1,100.16 x
2,370.06 um. The die is then 40 + 4 x 1,100.16 + 3 x 25 + 40 = 4,555.64 um wide and 3,037.09 um high, and the strip
is 627.03 um high.

====================  ===============  ===============  =============  ==============
Figure                planned outline  derived outline  edited RTL     commit df8a0ec
====================  ===============  ===============  =============  ==============
outline (um)          908 x 1,996      1,100 x 2,370    1,100 x 2,370  1,100 x 2,370
setup WNS (ns)        -0.727           -0.117           -0.001         +0.009
setup TNS (ns)        -12.07           -0.121           -0.001         0.000
hold WNS, ideal (ns)  -0.608           -0.418           -0.443         -0.462
cell area (um2)       789,072          767,870          782,636        781,712
utilization           77.8%            53.1%            53.7%          53.6%
====================  ===============  ===============  =============  ==============

The fourth column is the run on the RTL as it stood during the last edits to the warp and window, with
``scan_en`` bounded by a set_max_delay of 16 ns (it changes only between scan shifts) and chains ordered by clock
branch, which cut the lockup latches from 75 to 30. Its worst path runs from the window's line state to its pixel
registers::

    worst slack max -0.001
    cells 58972 (buffers and inverters 12280, registers 4379)
    cell area 782636 um2, macro area 600410 um2, core area 2576448 um2
    utilization 53.7%

The last column is ``make place-band`` on the committed RTL that reads the first word of a pixel-1 line change
ahead of the line (commit df8a0ec)::

    worst slack max 0.009
    tns max 0.000
    cells 58850 (buffers and inverters 12140, registers 4379)
    cell area 781712 um2, macro area 600410 um2, core area 2576448 um2
    utilization 53.6%

Synthesis of the committed RTL took 3 minutes on one thread, and floorplan to detailed placement about 4 minutes
on eight threads. Global placement
stopped at its 10% overflow target (0.099).

Not checked
===========

No clock tree, routing, DRC or extraction was run, so the figures rest on ideal clocks and placement parasitics.
Hold is repaired after the tree. The read capture from bank 3 was the worst path of the derived outline (6.88 ns
from the macro's clock to its output), so the capture registers must stay next to the pins.
