======================
Flow checks and CI run
======================

Two checks of the project's own guard the flow. ``flow/place_checks.tcl`` runs inside global placement at both
levels and stops the flow on a constraint that matches nothing, an unclocked register, a port or endpoint left
untimed (an asynchronous input or a partition's reset pin may be timed by a set_max_delay alone), a macro that is
not fixed, lies outside the core, is off the manufacturing grid or overlaps another, and a supply pin off its net or
a supply net in pieces. ``scripts/check_floorplan.tcl`` (``make check-floorplan``) holds the placed partition and
the flow's settings to the floorplan and scan targets: routing layers, supply pins on the top layer, pin sides,
keep-outs, bank order and orientation, utilization, and the 20 chains traced from ``scan_in`` to ``scan_out``.

Each was seen to fail on a bad input. A copy of the flow's constraints with one more line naming a port that does
not exist (``set_false_path -from [get_ports pix_in_strobe]``) stopped the placement check::

    [WARNING STA-0366] port 'pix_in_strobe' not found.
    [WARNING STA-0471] no valid objects specified for -from.
    Error: check_flow_bad.tcl, 3 constraints do not cover the design

A copy of the placed partition with bank 0 turned from MX to R0 failed the floorplan check::

    FAIL macro g_bank\[0\].u_sram/u_macro has no keep-out of 5 um around it
    FAIL bank g_bank\[0\].u_sram/u_macro is placed R0, the floorplan has MX so that its pins face their logic band
    Error: check_floorplan.tcl, 311 2 floorplan checks failed on bbr_band

On the first real netlist the floorplan check also failed, for the reason that led to the derived outline::

    utilization 73.1% (cells 706012 um2, macros 600410 um2, core 1786589 um2)
    FAIL utilization is 73.1%, the outline is sized for 54%

``signoff run --early`` passes at both levels, on the partition's globally placed database and on the top's
netlist (the top's also on its placed database). The top's run has no Liberty for the partition yet, so paths
into the partitions are not judged there.

Antennas across the partitions' edges
=====================================

The partition enters the top as an abstract with no antenna figures, so a top net that drives a gate inside a
partition, or a partition net that leaves it, is judged by no antenna figure in either level's flow. Sign-off's
antenna group reads each level's database, and the kit's antenna deck counts a gate as protected by any diode on its
net, even a diode that only a higher metal joins. ``scripts/antenna_strict.sh`` runs the kit's deck on the top's
merged GDS with that credit removed: a layer's ratio counts in full on a net whose diode the layers up to it do not
yet join. The deck is edited at run time in a temporary folder, and the script fails when one of the three edits did
not take, when the deck stops, times out or writes no report, and on any marker. It is one of the own checks
(``antenna_strict``).

It was seen to fail on a bad input. ``tests/cases/antenna_gds.py`` writes two layouts, each a 0.13 um2 gate wired
on Metal1 to a 1 um2 diode that only a Metal2 jumper joins. With 60 um2 of Metal1 (a ratio of about 460)::

    deck: 38 rule categories on /tmp/antcase/bad.gds, 2 s
    marker Ant.b_Metal1: 1
    ...
    ANTENNA STRICT FAIL: 7 markers

The kit's deck, unedited, gave no marker on the same layout. With 5 um2 of Metal1 (a ratio of about 40) the check
printed ``ANTENNA STRICT PASS: no antenna marker``.

CI
==

``.ci/run`` with an empty ``HOME`` (``env -i HOME=$(mktemp -d) PATH=$PATH .ci/run``) on a clean clone of commit
df8a0ec, with a build folder of its own, passed in 15 minutes 11 seconds (84 CPU-minutes): the model's case check
and self-test, sign-off's lock, design, bench, coverage and mutants at both levels (205 s and 308 s of mutants),
the four-state reset check, the partition through global placement, both early runs and the floorplan check. The
lock check reads N/A there, because the clone has no locked copy beside it to compare with. An earlier run on a
copy of the working tree took 14 minutes 24 seconds and failed only while the partition's mutant row was still
listed after its mutants had come to pass, since sign-off asks for such a row to go.
