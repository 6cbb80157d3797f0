==============
Hand-off views
==============

``make handoff`` was run at commit 01231c1 in a build folder of its own, on
copies of an earlier route's final databases of both levels (``6_final.odb``
with SHA-256 fd021982 for ``bbr_band`` and bcae1eaa for ``bbr_top``) and their
GDS. No flow stage ran: the views targets were taken as built
(``make -o build/flow/bbr_band/views.done -o build/flow/bbr_top/views.done
handoff``).

The inputs were not all real. The partition's LEF and Liberty views were copied
with the databases. Its three SPEF files and its sign-off report came from the
sign-off run on that same partition database, whose report names the database
by the checksum above. The top's
three SPEF files came from a sign-off run on the top database that had not
written its report yet, so its ``report.json`` was a stand-in naming the top
database's checksum. The top's LEF and Liberty views were stand-ins of a few
lines, because its views step had not run. Neither level's ``6_final.v`` had
been kept, so both were written from ``6_final.odb`` with ``write_verilog
-remove_cells`` over the flow's physical-only cell types, as the flow's final
step writes it. None of these stand-ins is in the repository.

Results
=======

::

    HANDOFF PASS: bbr_band, 14 files in build/handoff/bbr_band
    HANDOFF PASS: bbr_top, 15 files in build/handoff/bbr_top
    CHAIN DESCRIPTION PASS: build/handoff/scan/scan_chains.csv, build/handoff/scan/scan_chains.txt
    BIST DESCRIPTION PASS: build/handoff/bist/bist_status.csv, build/handoff/bist/bist_description.txt, 24 macro ports on 20 macros, 242 status bits

=====================================  ============  ===========
Check                                  ``bbr_band``  ``bbr_top``
=====================================  ============  ===========
instances in ``<level>.v``             62,236        59,540
instances in ``<level>_pg.v``          62,236        59,540
modes written                          4             5
modes whose ``write_sdc`` differs      0             0
=====================================  ============  ===========

Each mode's hand-off SDC was read in OpenROAD with ``source``, from a folder
without the repository's constraints, on the level's final database with the
slow libraries. Its ``write_sdc`` output and its ``check_setup -verbose`` report
were compared with those of the committed constraints read from the
repository's root with ``clock_tree_built`` set, and were identical in all nine
modes. The partition's ``<level>_pg.v`` holds the four banks and 62,232 core
cells, and the 339,694 fill and decap cells and 166 antenna diodes of the
database are left out, as in ``<level>.v``.

The BIST description maps port 9 to ``u_band2/g_bank[1].u_sram/u_macro`` port
A and port 21 to ``u_corr/g_macro[2].u_sram/u_macro`` port B. These are the
ports that failed in the BIST simulations with planted faults in band 2 bank 1
and in port B of correlator macro 2 (Mildew-BBR production test, section
Memory BIST).

Failures seen
=============

Each check was seen to fail once on a bad input, with a non-zero exit. A
failed ``scripts/handoff.sh`` leaves no hand-off folder for its level.

- one SPEF moved out of the sign-off folder::

    HANDOFF FAIL: missing build/signoff/bbr_band/parasitics/typ_1p20V_25C.spef, which 'signoff run signoff/bbr_band.toml' writes

- a sign-off report that names another checksum for the database::

    HANDOFF FAIL: build/signoff/bbr_band was run on another build/flow/bbr_band/results/ihp-sg13g2/bbr_band/base/6_final.odb, so its parasitics are not this layout's; run sign-off again

- the partition's LEF moved away::

    HANDOFF FAIL: missing build/flow/bbr_band/views/bbr_band.lef

- in a scratch copy of the constraints, a mode that sources a file through a
  variable, and one that sources a file that does not exist::

    HANDOFF FAIL: constraints/bbr_band_bist.sdc: 'source $idle_file' can not be resolved
    HANDOFF FAIL: missing constraints/bbr_band_idle.sdc, sourced by the constraints of mode bist

- a top netlist in which one correlator macro was renamed to another cell::

    BIST DESCRIPTION FAIL: 19 macros in the final netlists, 20 in the RTL

Not checked
===========

The top's LEF and Liberty views were not made, so their copies were checked
only for presence and library name. The Liberty contents of either level were
not re-read, and neither GDS was opened. ``make signoff`` with the hand-off
between the sign-off runs and the own checks was not run end to end, because
that rebuilds both levels. The hand-off SDC files were read only in OpenROAD,
not in OpenSTA on its own.
