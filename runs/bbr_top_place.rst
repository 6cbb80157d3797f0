==============================
bbr_top placement at 118 MHz
==============================

The top was synthesized with the partition as a black box, floorplanned on the derived die of 4,555.64 x
3,037.09 um with the four partitions in a row along the south and the four correlator macros along the north of
the 627 um strip, given its grid (TopMetal1 and TopMetal2 in the strip, a TopMetal2 pair across the partitions'
north ends, six taps per rail), scan-inserted and stitched, and placed with ``make place-top``. The partitions
enter as their abstract (LEF, and Liberty written once for each corner in a session of its own) from their placed
database. Timing is the slow corner with placement parasitics and ideal clocks, from ``constraints/bbr_top.sdc``.

First run
=========

The first placement of the real RTL missed by 3.3 ns, all of it on ``scan_en``, which the flow's constraints
timed against the 118 MHz clock into every partition, whose view asks for 4.6 ns of setup at its ``scan_en`` pin::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_band3 (rising edge-triggered flip-flop clocked by clk)
                           -4.592    3.632   library setup time
                                    -3.289   slack (VIOLATED)

``scan_en`` changes only between scan shifts at 25 MHz, and the sign-off modes hold it by case analysis, so the
flow's constraints at both levels now bound it by a set_max_delay of 16 ns (40% of the shift period) instead. The
same run also ordered the chains by clock branch before placement, which cut the top's lockup latches from 250 to
18.

==========================  ==========  ===================  =============
Figure                      first run   scan_en bound        current RTL
==========================  ==========  ===================  =============
setup WNS (ns)              -3.289      -0.222               -0.310
setup TNS (ns)              -1,242.4    -1.870               -3.662
hold WNS, ideal (ns)        -0.212      -0.348               -0.282
cells                       56,898      56,658               56,553
cell area (um2)             922,996     918,995              918,667
lockup latches              250         18                   18
==========================  ==========  ===================  =============

The last column is the run against the partition views of the latest partition RTL. Its worst path is inside
the correlator's butterfly, from a twiddle product register through its adder to the next stage::

    Startpoint: u_corr/g_bfly[0].u_bfly/w_sum_2[13]$_DFF_PN0_
    worst slack max -0.310
    cells 56553 (buffers and inverters 12261, registers 7392)

The strip holds 918,667 um2 of cells and 602,604 um2 of correlator macros on 2,819,000 um2, 54% as planned for the
derived outline. The top's own steps took 13 minutes on eight threads, of which ``repair_design`` took 8.
Global placement stopped at its 10% overflow target (0.099).

Rebuffer chains
===============

``make place-top`` on the committed RTL (commit df8a0ec, the partition views from its own placement at +0.009 ns)
came out at -0.615 ns, outside the budget. The worst path ran from the model unit's band select into the serial
divider, and 3.4 ns of it was a chain of about 40 ``sg13g2_buf_1`` cells that ``repair_timing`` had strung on it::

    Startpoint: u_model/band[1]$_DFFE_PN0P_
    Endpoint: u_model/u_divider/quotient[10]$_DFFE_PN0P_
         1    0.004    0.047    0.176    4.137 ^ u_model/rebuffer12021/X (sg13g2_buf_1)
         ...
         1    0.004    0.043    0.105    7.584 ^ u_model/rebuffer11990/X (sg13g2_buf_1)
    worst slack max -0.615

The repair hook after detailed placement (``flow/repair_setup.tcl``) now removes every rebuffer whose only load is
another rebuffer and repairs again without inserting buffers. It removed 35 such cells at the top and none in the
partition, whose result stayed at +0.009 ns::

    rebuffer chains: 35 buffers
    worst slack max -0.406
    tns max -0.408
    cells 56686 (buffers and inverters 12394, registers 7392)

The worst path is now the scan path from the rotation CORDIC's last register to ``scan_out[12]``, which the flow's
own constraints time against the 118 MHz clock although scan shifts at 25 MHz; the sign-off modes time it at the
shift period. The run is within the -0.42 ns budget with 14 ps to spare, so the next pass should bound
``scan_out`` in the flow's constraints as it already bounds ``scan_en``, and look at the model unit's divider
operand path, which the chain hid.

Not checked
===========

No clock tree, routing or extraction was run. Paths inside the partitions are timed by their placed views, not
flat, and are marked as estimates until the partitions are routed. The top's chains were traced only in their own
segments; the partitions' segments are checked at the partition level.
