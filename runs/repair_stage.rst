========================================
Repair stage on the routed partition
========================================

The repair stage (``flow/eco_extract.tcl``, ``flow/eco.tcl``) was rebuilt as the architecture's Budgets section
states it and run on the routed partition of commit 4bdb929, outside make, with the orfs commands of the Makefile's
``eco`` macro on 4 threads. The stage now extracts both corners as sign-off does, alternates load repair and hold
repair on those parasitics until both are clean (at most four rounds), repairs setup only if it is negative, routes
the changed nets incrementally with the partition's own global-route settings, repairs antennas after that route and
routes again, and finally extracts the repaired layout and reports timing and loads on it.

Blockages in the reroute
========================

The partition's routing blockages (two on Metal2 and two on Metal4 over the side margins, one on Metal4 over each
bank), its layer adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15, TopMetal1 0.35) and its routing layers
(signal Metal2 to TopMetal1, clock Metal4 to TopMetal1) are all held in the routed database, as a session that
read only ``6_final.odb`` showed. The stage still reads the partition's global-route settings as the main route
does, and removes the eight blockages that they make a second time.

The stage compares the new guides of every rerouted net with the main route's and counts those that lie inside a
blockage of their own layer::

    eco: 8 routing blockages, 8 copies removed
    eco: 184 nets with new guides, 0 of them inside a blockage (0 in the main route)

``capture[175]``, one of the antenna nets, went from Metal3 and Metal4 guides to Metal2 and Metal3 guides with its
diode. In the DEF of the repaired layout no net has a Metal4 wire or a Via3 or Via4 inside a bank's outline, the
same as in the main route's DEF. The Metal4 shorts against bank 0's supply in the earlier trials came from databases
built before the banks' Metal4 blockages existed (flows of commits 716da0b and ce7a13e), so the stage loses no
blockage on this database. The version of the stage without the settings was not run on it.

First trial
===========

The first trial used the flow's slew margin of 60% in the stage's load repair. Its five new buffers had no
parasitics in the session (``EST-0027``, wire load models), and one of them, ``wire10003`` (buf_1), drove about
400 um to bank 1. After the reroute the stage's own extraction showed::

    g_bank[1].u_sram/u_macro/A_BIST_ADDR[3]    0.60    0.84   -0.25 (VIOLATED)

The load repair now works to the library's slew limit on the extracted parasitics. After the loop, the stage
estimates the wires from placement and repairs loads once more against the library's limits, so that a new net's
wire is seen before the reroute. An estimate read together with the SPEF was tried first and changed the worst
setup slack from 0.08 to 0.20 ns, since the estimated nets replace the extracted ones, so the two are not combined.
The trial's last extraction also ran in a session without propagated clocks, so only its slew figure is used.

Second trial
============

The stage inserted 24 hold buffers in its first round (hold 0.043 ns before, 0.101 ns after, on its extraction) and
found 1 capacitance violation with the flow's 20% margin, which it repaired without a new cell. The placement
estimate found no load violation. 251 nets were routed again. Detailed routing ended with no marker in both passes,
the antenna check found 16 nets and inserted 18 diodes, and the last check found none.

=======================================  ==========
Step                                     minutes
=======================================  ==========
extraction before repair                 0.5
repair, reroute of the guides            2.7
detailed routing                         9.8
antenna repair and detailed routing      9.4
extraction after routing                 0.6
final report and GDS                     3.5
sign-off, slack to clocks                6.6
=======================================  ==========

``signoff run --only slack,electrical,antenna,clocks`` on the repaired database (configuration of
``signoff/bbr_band.toml`` with the eco variant's database and GDS) ended ``SIGNOFF PARTIAL`` with the four groups
passing. A second run with ``--only routing,placement`` passed both groups (cell area 891,510 um2 against 891,020
um2 before). The figures before come from the whole sign-off run on the routed database.

==============================  =============================  =============================
Figure                          routed partition               after the repair stage
==============================  =============================  =============================
router markers                  0                              0 (both passes)
setup, slow                     +0.0828 ns                     +0.0825 ns
hold, fast                      +0.0462 ns                     +0.0998 ns
hold, slow                      +0.2446 ns                     +0.3574 ns
electrical                      pass (hold9565 247.5 fF)       pass (hold9565 247.3 fF)
antenna                         16 nets (worst listed 229.07   0 nets
                                against 200)
clocks                          pass, port skew 0.204 ns       pass, port skew 0.203 ns
DRC deck                        pass (3 of 3)                  not run
==============================  =============================  =============================

The acceptance of the architecture's Budgets section holds for slack, electrical, antenna and clocks at both corners
and for the router. The DRC deck, LVS and the rest of sign-off were not run on the repaired database, so the stage is
not yet shown free of deck markers.

Note that the partition's global-route settings are settings only, whereas the top's global-route script also
repairs its design. The top trial below takes the settings apart.

Top trial
=========

The stage was run in the same way on the fourth round's routed top (flow of commit 375b3cd), which reads that
round's partition abstract and views as its flow does. The GDS merge took the partition's base layout, since the
round has no repaired partition. Four runs were made, and the last one gives the figures below.

Routing settings
----------------

The top's global-route script first sets the routing (the clock tree's root nets without their non-default rule, the
clock layers, the fitted wire values and Metal3's adjustment) and then places the partition guard's antenna diodes
and buffers scan_en and the core reset. The script now returns after its settings when ``route_settings_only`` is
set, and the stage sets it before it reads the script, so the main flow runs the script as before. A settings file of
its own was not made, because the Makefile hashes the global-route script into the clock-tree stage and would not
see a new file. The partition's script does not read the variable. The stage read 128 routing blockages from the
database, and the settings made no copy of them::

    eco: 128 routing blockages, 0 copies removed

Diodes counted as fanout
------------------------

The first run inserted 19 buffers in 11 nets that the timer found over the library's fanout limit of 8. Every one of
them is within the limit without its antenna diodes (``u_model/wire13019`` drives 5 gates and 25 diodes), and
sign-off counts diodes as capacitance rather than fanout, so its electrical check passes on the routed top. The new
buffers had no wire in the stage's session, and after the reroute the stage's own extraction read::

    u_model/g_queue[0].entry[357]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.41   10.77   -0.35 (VIOLATED)
    fanout13613/X                           0.30    0.33   -0.03 (VIOLATED)
    fanout13622/X                           0.30    0.32   -0.02 (VIOLATED)

``fanout13605``, a buf_1 under ``u_model/wire4475`` (6 gates and 6 diodes), drove 0.148 pF at a slew of 0.76 ns and
took 0.71 ns on that path. On the top the stage now keeps a net that is over the limit only through its diodes out of
its repair (``eco: 11 fanout violations, 11 of them through diodes only``). The rule is confined to the top, so the
partition's stage is unchanged.

Setup moves
-----------

With those nets kept, the setup repair stopped on a buffering move::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_corr/rebuffer12600/X' and net
    'u_corr/net12579' at grid (2098800, 2689200): found route to 1 pins, expected 5

Restricted to sizing and pin swaps (1 gate and 10 swaps), the repair read +0.06 ns before the reroute, and the
extraction after it read -0.18 ns at ``product_sum_3[31]``, worse than the -0.16 ns it started from. The swaps moved
pins between extracted nets, and the gain that the session read did not survive the reroute. The setup repair now
sizes gates alone. In the last run it upsized 12 gates and left 3 endpoints at -0.07 ns (``RSZ-0062``), and the
extraction after the reroute read -0.10 ns. These restrictions do not touch the partition's trial, in which setup was
positive and the setup repair did not run.

Results
-------

In the last run the stage inserted 16 hold buffers in its first round (hold 0.06 ns before, 0.10 ns after, on its
extraction) and found no load violation apart from the 11 diode nets. 100 nets were routed again, 54 of them with
new guides, none inside a blockage. Detailed routing ended with no marker, and the antenna check found no net, so
the second detailed route did not run.

=======================================  ==========
Step                                     minutes
=======================================  ==========
extraction before repair                 0.6
repair, reroute of the guides            2.8
detailed routing                         7.8
extraction after routing                 0.7
final report and GDS                     3.5
sign-off, slack to routing               4.3
=======================================  ==========

``signoff run --only slack,electrical,antenna,clocks,routing`` on the repaired database (configuration of
``signoff/bbr_top.toml`` with the eco variant's database and GDS, and the partition's base GDS as in the run before)
ended ``SIGNOFF PARTIAL`` with electrical, antenna, clocks and routing passing and slack open::

    fail setup/func/slow_1p08V_125C: -0.099345 ns (at least 0), u_corr/g_bfly[0].u_bfly/w_re_2[7]$_DFF_PN0_/Q to
    u_corr/g_bfly[0].u_bfly/product_sum_3[31]$_DFF_PN0_/D; 2 of 15896 endpoints miss, by 0.1796 ns in all

The same figure stands in capture, bist and tap. The worst hold at the fast corner is the TAP's reset synchronizer
into ``u_tap/u_done_sync``, which the stage did not change.

==============================  =============================  =============================
Figure                          routed top                     after the repair stage
==============================  =============================  =============================
router markers                  0                              0
stage's extraction, setup       -0.16 ns (TNS -0.43 ns)        -0.10 ns (TNS -0.18 ns)
stage's extraction, hold        +0.06 ns                       +0.10 ns
setup, slow                     -0.1606 ns (4 endpoints,       -0.0993 ns (2 endpoints,
                                0.425 ns in all)               0.180 ns in all)
hold, fast                      +0.0767 ns                     +0.0767 ns
hold, slow                      +0.2883 ns                     +0.3297 ns
electrical                      pass (46 of 46)                pass (46 of 46)
antenna                         pass                           pass
clocks                          pass (43 of 43)                pass (43 of 43), port skew
                                                               0.237 ns
routing                         pass (6 of 6)                  pass (6 of 6)
DRC deck                        not finished                   not run
==============================  =============================  =============================

The figures before come from the top's whole sign-off run on the routed database, which had not finished its DRC
deck when this trial ended. The DRC deck, LVS and the rest of sign-off were not run on the repaired database. The
stage leaves the correlator's butterfly short of setup, so the top is not closed by it.

Second pass
===========

On the eighth round's partition the stage's first pass put four clock repeaters on the level-5 wires that cross the
banks and then repaired hold on its extraction, which holds no parasitics for the repeaters' new nets. After the
reroute its own extraction read hold at -0.08 ns at fast (``u_warp/next_v0[18]``, capture clock 1.566 ns against a
launch at 0.867 ns), and one antenna net was left after the single round of diode repair. The stage now reads its
first pass's final slacks and antenna report (``flow/eco_residue.sh``, which fails when either is missing) and, when
setup, hold or an antenna net is left, runs a second pass on the first pass's result, whose extraction holds the
repeaters. Diode repair runs up to three rounds in each pass.

==============================  =============================  =============================
Stage's own extraction          first pass (f41633e)           second pass
==============================  =============================  =============================
setup                           +0.07 ns                       +0.07 ns
hold                            -0.08 ns                       +0.02 ns
antenna nets                    0 (one before the rounds)      0
==============================  =============================  =============================

The second pass added two more repeaters on the same wire and left two hold buffers over their load limit, which the
partition's sign-off then failed on (runs/closure_round8.rst). The repeaters on those wires could stand only at the
banks' north edge and shortened nothing, so the step does not help where a clock wire crosses a macro.

Straight crossings of the banks
===============================

The partition's port skew missed in the eighth round (0.587 ns against 0.5 ns) although the tree step had balanced
the tree: on the tree step's own estimate, with straight wires, the port registers' clocks lay within 0.08 ns of
their own mean. The routed partition's did not. Over a bank only TopMetal1 runs upright, since the banks obstruct Metal1 to Metal4, and the
global router, which gives clock nets no preference, routed most of the clock wires that cross banks 1 and 0 round
the stack through the columns beside it. ``clknet_5_29_0_clk_regs`` had 2.7 mm of guides on Metal2 to Metal5 for a
driver south of bank 1 and two loads 0.9 mm away north of bank 0, and the routed net carried 0.41 pF and 2.2 kOhm of
resistors in all: 0.76 ns from its driver's output to its load's output at slow, against 0.16 ns on a branch of the
same level beside the stack. A
trial global route of the eighth round's tree-step database with TopMetal1 at full capacity (not kept) still sent
the same nets round the stack, so the detour is the router's cost and not a lack of tracks. The stage's clock
repeaters on these wires could stand only at bank 0's north edge.

The partition's stage now does three things (flow/bbr_band/bank_crossings.tcl, flow/eco.tcl):

* after its reroute, a clock net whose driver stands south of a bank stack, within the stack's width, and whose
  loads all stand north of it gets guides of its own: Metal5 from each pin to one TopMetal1 column that no supply
  strap touches, and the column across the stack. The detailed router follows them. A net whose guides already span
  no more than 1.3 times its pins' half perimeter is left alone, so a later pass keeps the first pass's wires;
* before its reroute, a buffer that the placement stage's long-wire repair left in a side column, on a crossing with
  less than 0.1 ns of setup slack at its output, moves beside its driver, and its output net gets the same guides
  after the reroute. With the north band's clock earlier, ``g_bank[0].u_port/men`` missed setup by 0.04 to 0.05 ns
  through ``g_bank[0].u_port/wire9136``, which stood in the west column: 1.6 mm of guides for a driver and a load
  0.5 mm apart, which sizing alone did not mend;
* the clock repeater step leaves out a wire whose midpoint lies over a macro, where the legalized buffer only added
  a stage.

The stage runs up to four passes, each on the last one's result, while a pass leaves setup, hold or an antenna net on
its own extraction.

Port registers' clock against the mean of all registers, at slow (a timing session of the stage's own extraction,
``report`` of each port register's clock pin; sign-off's figure on the eighth round's repaired partition was 0.587 ns
for the same database):

=================================================  ================  ================
Partition                                          latest            earliest
=================================================  ================  ================
eighth round, routed, before the repair stage      +0.526 ns         -0.102 ns
eighth round, after its two passes (f41633e)       +0.584 ns         -0.086 ns
ninth round, after the passes of 9c03380           +0.154 ns         -0.047 ns
=================================================  ================  ================

The passes on the ninth round's partition, each on its own extraction after its reroute:

==================  ==========  ==========  ================================================================
Pass (9c03380)      setup       hold        what it did
==================  ==========  ==========  ================================================================
first               -0.31 ns    -0.23 ns    8 clock nets straight across the banks, 428 nets routed again,
                                            no clock repeater (4 wires over bank 0 left out)
second              +0.05 ns    +0.10 ns    repair on the first's extraction; 2 buffers moved beside their
                                            drivers and their nets straight; 1 clock net straight again
==================  ==========  ==========  ================================================================

The first pass's misses are those of the clock it moved: bank 1's ``A_DIN[27]`` for hold, from a launching
register whose clock is now earlier, and ``g_bank[0].u_port/wen`` for setup. Before the data crossings were in the
stage, passes of 2c37d5d's stage on the same database ended at -0.05 ns (second) and -0.04 ns (third) at
``g_bank[0].u_port/men``, and a fourth pass with 9c03380's stage on the third's result ended at +0.03 ns; the
database that sign-off read is that of the whole run of 9c03380's stage from the routed partition.
