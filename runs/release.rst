===========================
Release run (make signoff)
===========================

The release's figures come from one ``make -j3 signoff`` in a clean clone of the repository with an empty build
folder, on this machine (15 cores, 47 GB), with the thread counts of the Makefile (the partition's flow on 8, the
top's on 7). It ran in three parts, each resumed from the stage that a fix changed; no stage was repeated on the
same inputs, and every result below comes from the files of commit 0d28b19 or from files that no stage reads.

1. 04:00 UTC on commit 35bcc0f: both levels' synthesis side by side, the partition to GDS and its views, the top's
   floorplan and placement on the partition's tree-step abstract, and the partition's whole sign-off run beside the
   top's flow. The top's tree step stopped with ``EST-0104`` (inconsistent parasitics state) in
   ``sinks_to_leaves``: one register had been moved to a leaf by odb, and ``insert_buffer`` then gave another its
   own leaf buffer with the parasitics out of step.
2. The first fix (commit 19e21a1) estimated the parasitics again inside ``flow/clock_leaves.tcl``, which the
   partition's tree step reads too, so the resumed make started the partition's tree step again. It was stopped
   within a minute, the script was restored (commit 0d28b19 holds the fix in the top's ``flow/bbr_top/post_cts.tcl``
   instead: moves first, then own leaf buffers, with an estimate between), and the partition's two changed stage
   hashes were written back with the content and times that they had before, so that its routed results of part 1
   stand. The stopped step's ``clean_cts`` had removed the partition's ``4_cts.odb``, which nothing after the tree
   step reads.
3. 05:03 UTC on commit 0d28b19: the top from its tree step to GDS and views; then, after the partition's sign-off
   run had ended, ``make -j1 signoff`` (commit ec89436, which changes only signoff/pending and documents), which
   found the partition's run done and ran the top's sign-off, the hand-off and the project's own checks.

Stage times
===========

``scripts/stage_times.py`` on the run's build folder (the flow's own elapsed time of each stage; the project's
scripts that run through the flow's ``run`` target are not timed by it)::

    | level | stage | minutes |
    |---|---|---|
    | bbr_band | synthesis | 3.2 |
    | bbr_band | floorplan | 0.1 |
    | bbr_band | placement | 7.0 |
    | bbr_band | clock tree | 1.8 |
    | bbr_band | global routing and repair | 24.9 |
    | bbr_band | detailed routing | 16.3 |
    | bbr_band | fill | 0.1 |
    | bbr_band | final report and GDS | 2.6 |
    | bbr_band | not timed by the flow: abstract_fast, abstract_slow, place_report, views_fast, views_slow, views_typ | - |
    | bbr_band | all stages | 56.1 |
    | bbr_top | synthesis | 0.9 |
    | bbr_top | floorplan | 0.2 |
    | bbr_top | placement | 12.4 |
    | bbr_top | clock tree | 8.5 |
    | bbr_top | global routing and repair | 11.2 |
    | bbr_top | detailed routing | 34.6 |
    | bbr_top | fill | 0.1 |
    | bbr_top | final report and GDS | 2.8 |
    | bbr_top | not timed by the flow: place_report, views_fast, views_slow, views_typ | - |
    | bbr_top | all stages | 70.7 |

The partition's whole sign-off run took 67.5 minutes, beside the top's tree step and routing; the
top's took 115 minutes with the machine to itself; the hand-off and the own checks took 49.5 minutes.
From the first command to the last verdict: 4 hours 51 minutes (04:00:19 to 08:50:59 UTC).

Partition
=========

``SIGNOFF OPEN``: 26 groups pass, antenna and slack are open (runs/bbr_band_route.rst, release run)::

    OPEN  antenna      30 nets over the ratio, worst 267.91 against 200
    OPEN  slack        setup met (+0.0097 ns); hold -0.161 ns at slow, -0.114 ns at fast (7 endpoints), every mode
    PASS  drc (3 of 3 deck runs), lvs, gatesim (24 of 24), grid, ir (0.775%), power (74.95 mW), electrical, clocks,
          routing, macros, placement, equiv, crossings, structure, bench, coverage (99.32%, 99.00%), mutants
          (28 of 30, 15 of 20), rtl, sdc, constrained, exceptions, corners, parasitics, size, goals

62,657 cells, 865,770 um2 of standard cells, 53.87% utilization, 3,453 mm of wire, no router marker.

Top
===

``SIGNOFF FAIL``: 25 groups pass; the drop and the DRC deck fail, slack is open, and levels is open because the
partition's verdict is (runs/bbr_top_route.rst, release run)::

    FAIL  ir           3.92% on VDD, 3.96% on VSS against 0.6%
    FAIL  drc          41 markers: 32 topmetal2_pin_Offgrid at the supply taps, 9 TM2.bR in the strip
    OPEN  slack        setup -0.660 ns at slow (rst_n into the partitions, func and bist), -0.481 ns (butterfly),
                       -0.462 ns (BIST read registers); 67 endpoints in func; hold met (+0.026 ns at fast)
    OPEN  levels       the partition's report says OPEN
    PASS  lvs, electrical (46 of 46), antenna, grid, routing, placement, power (370.61 mW with the partitions),
          gatesim (24 of 24), equiv, crossings, structure, bench, coverage (99.72%, 99.27%), mutants (30 of 30,
          18 of 20), rtl, sdc, constrained, exceptions, corners, parasitics, macros, clocks, size, goals

60,688 cells placed at the top (48,340 after synthesis), 1,034,660 um2 of standard cells, 4,692 mm of wire, no
router marker; the deck's runs held about 2 to 3 GB each on this machine.

Shift and capture timing at the top, the chains' timing evidence (sign-off)::

    mode     corner  setup                 hold
    shift    slow    +15.466 ns            +0.139 ns
    shift    fast    +17.874 ns            +0.026 ns
    capture  slow    -0.481 ns (butterfly) +0.139 ns
    capture  fast    +2.659 ns             +0.026 ns

and inside the partition: shift setup +17.913 ns (slow) and +18.997 ns (fast); shift and capture hold -0.161 ns at
slow and -0.114 ns at fast (the partition's open hold class, whose fast miss is the scan path from bank 1's
addr[3] to bank 0's capture[28]); capture setup +0.0097 ns (slow) and +2.574 ns (fast).

Own checks
==========

``scripts/own_checks.sh build/signoff/own`` (``own checks: 2 failed``), 49.5 minutes with CI running beside it::

    FAIL flat_timing   setup -0.481 ns at slow (correlator butterfly, then u_corr/bist_dout); hold -0.108 ns at
                       slow and -0.114 ns at fast (the partitions' bank inputs and a scan path in the partition)
    FAIL clock_tree    insertion 3.707 ns; skew 0.875 ns at slow (0.532 ns at fast) in every mode; correlator
                       macro leads -0.063 to +0.205 ns at slow
    PASS scan_chains   20 chains of 1,245 to 1,247 flops, 0.09% over the mean, 138 lockup latches
    PASS scan_flush    flush, random load and capture through the top's ports, three start states
    PASS fourstate     all 31 control outputs known from 314.5 ns to 3712.6 ns
    PASS bist_netlist  BIST from the TAP, clean and with planted faults singly and two at once
    PASS utilization   53.84% on the routed partition
    PASS latency       10 cycles in every band

The hand-off before them: ``HANDOFF PASS`` for ``bbr_band`` (14 files) and ``bbr_top`` (15 files), the chain
description and the BIST description (24 macro ports on 20 macros, 242 status bits). runs/test_access.rst,
section Final netlists of release 1.0, has the test access figures, and runs/clock_tree.rst the flat clock table.
