======================
bbr_band power grid
======================

The first routed partition failed the DRC deck with 534 markers (432 TV1.b, 96 TV1.a, 6 M5.b) on the VSS strap at
x = 945 to 959 um, next to banks 1 and 3. The strap centred at 945.41 um (27.26 um wide) lay across the banks' east
edge at 945.12 um. West of the edge the core grid dropped Metal1-to-TopMetal1 via stacks on every rail under the
strap, east of it the bank grid, built with ``-grid_over_boundary``, ran its Metal5 straps out of the macro and put
TopVia1 arrays on the same strap, so the two kinds of array met on one cut area.

Attempts on a grid with Metal5 straps everywhere
================================================

The specification puts the grid on Metal5 and TopMetal1. Three grids were tried on the derived outline's
floorplan (``pdngen`` on the tap-cell database, the same netlist):

=====================================================  ====================================================
Grid                                                   Result
=====================================================  ====================================================
Metal5 straps over the rails, joined to Metal1         PDN-0179, no rail joined: Metal5 and Metal1 both run
                                                       horizontally and pdngen joins only crossing layers
Metal5 straps between rails, rails to TopMetal1        PDN-0179, the rails within about 8 um of each Metal5
                                                       strap lose their via stacks and stay unjoined
Metal5 over the banks only, ending at the macro edge,  clean, every rail joined
TopMetal1 straps clear of the bank edges
=====================================================  ====================================================

::

    [WARNING PDN-0178] Remaining channel (4.8000, 86.7200) - (166.0800, 102.2800) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

Grid as built
=============

``flow/bbr_band/pdn.tcl`` keeps Metal5 over the banks, joined to their Metal4 pins and to TopMetal1, ends the bank
straps at the macro edge, and shifts the TopMetal1 straps so that both bank edges fall midway between two strap
centres. It stops the floorplan if a strap centre comes within half a strap and 5 um of a bank edge. On the derived
outline the nearest straps lie 10.2 um west of the west edge and 11.0 um east of the east edge. The grid alone
(floorplan with tap cells and banks, no standard cells) was streamed and run through the kit's DRC deck
(``run_drc.py --disable_extra_rules``) before any routing.

=============================  ===================================  ===================================
Rule                           strap across the east bank edge      straps clear of both bank edges
=============================  ===================================  ===================================
TV1.a                          76                                   0
TV1.b                          224                                  0
M5.b                           6                                    0
=============================  ===================================  ===================================

Both runs are on the derived outline (1,120.80 x 2,457.00 um) with the same grid script apart from the strap offset.
The grid-only stream also shows markers that the routed partition's GDS did not have (density rules on an empty
core, Offgrid Metal1 pin markers and Cnt, Gat and M1 markers inside the bank cells whose LEF sub-cells have no
layout in the stream); they come from streaming a floorplan without cells and were not pursued there. The
routed partition's sign-off run is the check that counts.
