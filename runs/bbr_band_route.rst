=====================================
bbr_band clock tree, routing and GDS
=====================================

The partition was carried from placement to GDS with ``make eco-band``: the clock tree with the library's fanout
limit of 8 (``CTS_CLUSTER_SIZE`` 8, 100 um between buffers), setup and hold repair after the tree with the
constraints read again and the clocks propagated, global routing with antenna repair, detailed routing, fill cells
without decap, and GDS. Sign-off was run on each result with ``signoff run signoff/bbr_band.toml``.

First route
===========

The first routed partition (flow of commit bad5676, RTL of df8a0ec) was clean in the router and passed design,
bench, coverage, equivalence, gate simulation, placement, grid, macros, routing, antenna, LVS, power and IR drop.
The flow's own estimate at global routing had setup met and hold repaired::

    [INFO GRT-0096] Final congestion report:
    Total          1567636        438315           27.96%             0 /  0 /  0
        final |      55 |     220 |       36 |      0 |    34 |    +0.0% |    0.000 |        0.0 |        0.0 |      0 |

Sign-off's extraction found the partition 0.82 ns short at the slow corner::

    FAIL  slack        54 of 78 items passed
      fail setup/func/slow_1p08V_125C: -0.82298 ns (at least 0), u_window/current[37]$_DFF_PN0_/Q to
           u_window/out_pixels[182]$_DFF_PN0_/D; 188 of 9320 endpoints miss, by 37.26 ns in all
      fail output_setup/func/slow_1p08V_125C: -1.7389 ns (at least 0), scan_lockup_9/Q to scan_out[8]
      fail hold/func/fast_1p32V_m40C: -0.10179 ns (at least 0), u_in_pack/word_data[23]$_DFFE_PN0P_/Q to
           g_bank[0].u_sram/u_macro/A_DIN[23]; 9 of 9319 endpoints miss
    FAIL  electrical   25 of 37 items passed
      fail capacitance/func/slow_1p08V_125C: 17 pins over; worst g_bank[0].u_sram/u_macro/A_DOUT[12] 121.5 fF (at most 64)
    FAIL  drc          3 of 6 items passed
      fail rule/TV1.b: 432 of '5.21. TV1.b : Min. TopVia1 space: 0.42 um' at (950.21, 1742.92) in bbr_band and 429 more
    FAIL  structure    5 of 6 items passed
      fail latch: 30 latches not listed under [[allow]] what = "latch"
    FAIL  crossings    3 of 6 items passed

The worst path is the window's select logic, whose high fanout ``repair_design`` had split into chains of
``sg13g2_buf_1`` driving up to 130 fF. Timed with the flow's own extraction at nominal the same path has -0.30 ns;
sign-off extracts the slow corner with 12% more capacitance, which makes the weak, wire-loaded stages 0.5 ns
slower. So the estimate at global routing was about 0.8 ns optimistic on these paths. The bank outputs' 64 fF
limit was missed for the same reason. The scan outputs were timed in the mission modes, where the tester does not
observe them. The latches and crossings were simply not yet listed.

The TopVia1 markers lie where the rail via stacks of the core grid (Metal1 to TopMetal1, eight columns) meet the
TopVia1 arrays of the bank grid (Metal5 to TopMetal1) on the VSS strap at x = 945 to 959 um, next to banks 1 and 3;
the overlapping arrays break the cut width and spacing rules. This needs a change in the partition's grid
(``flow/bbr_band/pdn.tcl``) and a new floorplan, which was not run in this pass.

Fixes
=====

- Global routing repairs to the slow corner's sign-off capacitance (``flow/grt_setup.tcl`` scales the layers'
  capacitance by 1.12 for that corner) with a setup margin of 0.3 ns, a hold margin of 0.1 ns and a capacitance
  margin of 20%.
- A repair stage on the routed database (``flow/eco_extract.tcl``, ``flow/eco.tcl``) extracts as sign-off does in a
  session of its own (extraction rewrites the router's patches, which stopped the first trial's router with
  DRT-1010 on non-orthogonal wires), repairs capacitance, setup and hold, reroutes the nets whose pins changed or
  moved and the nets that the router left with a violation, and repairs antennas. On the first route this stage
  resized 131 cells and brought the estimated setup from -0.82 to -0.02 ns and hold from -0.11 to +0.06 ns.
- ``scan_out`` is false outside shift (``constraints/bbr_band_scan_idle.sdc``); latches and crossings are listed in
  ``signoff/bbr_band.toml``.

Second route
============

With the first two fixes in place (flow of commit 757912a) global routing again ended without overflow, and the
repair at global routing left the slow corner at -0.118 ns on its estimate, on a bank's read capture::

    Total          1567636        437791           27.93%             0 /  0 /  0
        final |       8 |    1288 |      279 |      0 |   302 |    +0.7% |   -0.154 |        0.0 |       -0.5 |     49 | g_bank\[3\].u_port/capture\[34\]$_DFF_PN0_/D
    [INFO FLW-0009] Clock clk slack -0.118

Detailed routing needed 23 iterations and 54 minutes on 8 threads (3 iterations in the first route), then two
rounds of antenna repair, and ended clean. The repair trims and buffers added 0.7% of cell area; the routed
partition holds 61,842 cells of 867,252 um2 (56.96% of the core with the banks, ``scripts/utilization.tcl``).

Extracted as sign-off extracts, the routed partition still misses by 0.22 ns of setup and 0.20 ns of hold at the
fast corner, the latter on the banks' data inputs::

    worst slack max -0.22
    tns max -1.48
    g_bank[0].u_sram/u_macro/A_DIN[23] (RM_IHPSG13_1P_512x64_c2_bm_bist)    1.48    1.28   -0.20 (VIOLATED)

Repair on the routed database
=============================

The repair stage inserted 23 buffers and 14 hold buffers and resized 9 cells, and rerouted 298 nets. The router
then did not converge: after the 15 iterations that bound the stage it left 332 markers (230 shorts and 94 spacing
markers, most on TopMetal1 and Metal4 against the supply straps next to the banks), against none before. The
repaired database is therefore not what sign-off reads in this pass; ``make eco-band`` keeps the stage for the next
one, and sign-off and the hand-off views take the routed partition itself. The cause of the markers was not found.

Sign-off of the second route
============================

``signoff run signoff/bbr_band.toml`` on the second route (whole, 62 minutes of which the DRC deck took most)::

    FAIL  electrical   25 of 37 items passed
      fail capacitance/func/slow_1p08V_125C: 11 pins over; worst g_bank[0].u_sram/u_macro/A_DOUT[33] 89.85 fF (at most 64)
    FAIL  slack        63 of 78 items passed
      fail setup/func/slow_1p08V_125C: -0.21611 ns (at least 0), u_window/current[19]$_DFF_PN0_/Q to
           u_window/out_pixels[143]$_DFF_PN0_/D; 15 of 9320 endpoints miss, by 1.484 ns in all
      fail hold/func/slow_1p08V_125C: -0.42994 ns (at least 0), u_in_pack/word_data[23]$_DFFE_PN0P_/Q to
           g_bank[0].u_sram/u_macro/A_DIN[23]; 4 of 9319 endpoints miss
    FAIL  drc          3 of 6 items passed
      fail rule/TV1.b: 432 of '5.21. TV1.b : Min. TopVia1 space: 0.42 um' at (950.21, 1742.92) in bbr_band and 429 more
    SIGNOFF FAIL bbr_band (not signed off): 25 passed; failed: drc, slack, electrical, record; open: size

==================  ===========  ============
Figure              first route  second route
==================  ===========  ============
setup WNS (ns)      -0.823       -0.216
setup TNS (ns)      -37.26       -1.484
hold WNS (ns)       -0.102       -0.430
capacitance pins    17           11
DRC deck markers    534          534
power (mW)          74.7         75.0
IR drop             0.79%        0.78%
==================  ===========  ============

Setup improved by 0.6 ns. Hold on the banks' data inputs got worse at the slow corner, where the banks' hold
requirement is largest; the flow's hold repair does not see it, and the repair stage on the routed database fixes it
with 14 hold buffers on estimates. The grid markers are unchanged, since the grid is.

Route on the derived outline
============================

After the RTL freeze (commit b7e0ca2) the partition was rebuilt from synthesis on the derived outline (1,120.80 x
2,457.00 um) with the flow of commit f711faf: the grid with its TopMetal1 straps clear of the bank edges
(runs/bbr_band_grid.rst), each bank read-data capture register placed at its pin after global placement
(``flow/bbr_band/capture_place.tcl``), the tree built for Metal5 wires and routed on Metal4 and above
(``flow/bbr_band/clock_layers.tcl``, 200 um between buffers), and the banks' clock pins moved up the tree to lead
the registers' mean arrival by up to 0.40 ns (``flow/clock_lead.tcl``).

==============================  ==========================  ==========================
Figure                          second route (757912a)      derived outline (f711faf)
==============================  ==========================  ==========================
cells (no fill, tap, diode)     61,842                      62,232
cell area                       867,252 um2                 859,868 um2
utilization (utilization.tcl)   56.96%                      53.65%
registers' mean clock arrival   2.37 ns (tree, estimate)    1.77 ns (tree, estimate)
global route overflow           0                           0
detailed route                  23 iterations, 54 min       21 min, 0 markers
setup, slow corner (sign-off)   -0.216 ns, 15 endpoints     met in every mode
hold (sign-off)                 -0.430 ns slow, A_DIN       -0.039 ns slow, -0.114 ns fast, A_ADDR
bank A_DOUT load over 64 fF     11 pins                     none
clock-pin slew over the limit   none                        5 bank clock pins, worst 0.92 ns (0.595)
IR drop (sign-off)              0.78%                       0.77% VDD, 0.72% VSS
DRC deck                        534 markers                 see signoff/pending
==============================  ==========================  ==========================

The bank clock leads reached 0.37 ns for bank 1, 0.23 to 0.32 ns for banks 0 and 2 and 0.11 to 0.28 ns for bank 3,
because a pin can only move to a buffer of its own branch. A moved pin sits at the end of its new net's longest
wire, and five of them exceed the library's slew limit. The slow clock edge raises the banks' address hold time,
which gives the remaining hold misses on ``A_ADDR``. The repair stage on the routed database now puts a buffer at
each macro clock pin over the limit before its timing repair (``flow/eco.tcl``, ``make eco-band``); placing that
buffer in the tree step instead needs a new route.

The repair stage was run on this database (``make eco-band``, flow of commit 716da0b): it put buffers at
five bank clock pins, repaired hold and routed 464 nets again. The bounded reroute ended at six markers, all Metal4
shorts inside bank 0's outline against its upright supply pins::

    violation type: Short
        srcs: net:VDD net:net7538
        bbox = (574.4600, 1957.0550) - (574.6600, 1961.1250) on Layer Metal4
    violation type: Short
        srcs: net:net5804 net:VSS

The main route had no such marker, so the incremental global routing of the repair stage lets new wires cross the
bank's Metal4 pin columns; the stage stays out of the chain until its guides keep them out of the bank.

Designed tree
=============

The partition was rebuilt from placement with the designed tree (runs/clock_tree.rst, section Designed trees): one
buffer at each bank for both clock pins and no lead. Two routes were made.

The first used the tree builder's macro clustering as it stands (groups of four within 1,569 um). One leaf spanned
three banks, and its sign-off run (``signoff run signoff/bbr_band.toml``, stopped after the classes below were
read) gave::

    fail setup/func/slow_1p08V_125C: -0.11971 ns, g_bank[1].u_sram/u_macro/A_DOUT[46] to g_bank[1].u_port/capture[46]
    fail hold/func/fast_1p32V_m40C: -0.19923 ns, u_in_pack/word_data[11] to g_bank[1].u_sram/u_macro/A_DIN[11]
    fail slew/func/typ_1p20V_25C: 195.48 ps (at most 150), g_bank[0].u_port/capture[52]$_DFF_PN0_/CLK

The report showed the bank clock pin 1.24 ns after its capture register at the slow corner: 0.51 ns of wire on the
leaf that fed three bank buffers, and six delay buffers that the builder added to that branch. The macro sinks are
now clustered within 50 um (``CTS_ARGS`` in ``flow/bbr_band/route.mk``), so that each bank has a leaf of its own.

The second route (flow of commit 6d4532c) gave 62,335 cells, 861,996 um2 and 53.73%
utilization (``scripts/utilization.tcl``), global routing with no overflow in 28 minutes and detailed routing with
no marker in 37 minutes. Its whole sign-off run:

==================  ============  ===============================================================================
Class               Result        Where
==================  ============  ===============================================================================
setup               met           every mode and corner
hold                -0.037 ns     fast, 2 endpoints, ``g_bank[3].u_port/addr[5]`` to ``A_ADDR[5]`` (-0.003 ns slow)
capacitance         348 fF        five hold buffers over 300 fF at the slow corner (``hold8102``, ``hold8095``)
clock-pin slew      154 ps        ``g_bank[0].u_port/capture[52]`` at the typical corner, against 150 ps
grid                8 pins        the four bank clock buffers' supply pins on no net: the buffers were set
                                  dont_touch before global_connect, which passes such cells over
LVS, gate sim.      pass          gate simulation 24 of 24 after the bench's bank model was fixed (below)
IR drop             not counted   the same four buffers' supply pins
DRC deck            pass          3 of 3 deck runs with no marker
record              fail          the run's new figures (power 74.7 mW, wire length 3,429 mm) are not yet written
==================  ============  ===============================================================================

The run took 84 minutes and ended::

    SIGNOFF FAIL bbr_band (not signed off): 24 passed; failed: grid, ir, clocks, record; open: slack, electrical

Against the route at RTL freeze, the bank address hold went from -0.114 to -0.037 ns at the fast corner and from
13 endpoints to 2, the five bank clock pins over the slew limit are gone, and setup stays met. The buffers' supply
connection is fixed in ``flow/macro_clock.tcl`` (global_connect before dont_touch), which takes a new tree step;
the database above was built before that change.

The gate-level BIST run had failed because the bench's bank model did not recognise its bank under the netlist's
escaped flat names, so no fault was planted, and because a flop starting at 1 under random initial values counted
as a march at time 0. The model now reads the path without escapes and counts marches on rising edges after time
0 (``tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv``); the design was not changed.

The repair stage was run again on the second route as a trial (flow of commit ce7a13e, outside make, since the
stage's hash now differs from this database's tree step). It connected the four bank buffers' supplies, repaired
24 capacitance and 5 fanout violations with 10 buffers and 2 resizes, found no setup miss, added 109 hold buffers
for a margin of 0.10 ns on its extracted parasitics, and routed 1,026 nets again. Detailed routing ended at six
markers after its antenna round, five of them Metal4 shorts against VDD inside bank 0::

    violation type: Short
        srcs: net:word_data\[13\] net:VDD
        bbox = (364.2200, 2009.5550) - (364.4200, 2021.1850) on Layer Metal4
    violation type: Short
        srcs: net:VDD net:net7457
        bbox = (296.3200, 2031.8150) - (296.5000, 2035.9800) on Layer Metal4

No macro clock pin was moved in this trial, so the shorts of the first trial were not caused by the moved pins: the
stage's incremental global routing lets repaired nets cross the bank's Metal4 supply columns, where the main route
never went. The stage stays out of the chain; its reroute needs the banks' Metal4 kept out of its guides.

Third round: margins, bank crossings and bank input hold
========================================================

The partition was rebuilt from its tree step with the fixes of the second round's open classes (flow of commit
0d23c5f, RTL of 9f1aa1c) and judged by a whole sign-off run. The tree step now connects the bank buffers' supplies
before they are set dont_touch, and moves the 19 registers that the tree builder had hung on branch nets to the
nearest leaf on the same branch (``flow/clock_leaves.tcl``; the bank-0 capture register with 154 ps of clock slew was
one of them, moved 55 um). Four registers with no leaf within 200 um stay on their branches.

Global and detailed routing needed three attempts:

- With routing blockages over the west, east and south margins on Metal2 to Metal5, global routing overflowed by 14
  edges, every one in the core's first column of routing cells (capacity 0, usage 1, ``GRT-0116``). The horizontal
  layers and the south margin are now left open, so the blockages stand on Metal2 and Metal4 over the west and east
  margins, which is what the top's vertical corridors need.
- That run (r5) routed globally without overflow, but detailed routing stalled at 422 markers over banks 0 and 1
  (223 on TopMetal1, 166 Metal4 shorts against the banks' supplies), where nets that join both banks' pins, or cross
  them from the north band to bank 1's pin edge, competed for TopMetal1 and dropped their via stacks onto the
  banks' Metal4. A routing blockage over each bank on Metal4 and TopMetal1 taken at two thirds of its tracks (a
  wire beside a via needs 3.21 um against the 2.28 um track pitch) gave a first detailed pass with no marker (r6).
- The detailed route's own antenna repair then inserted 58 diodes on 37 nets and rerouted them incrementally, and
  the router stalled again at 311 markers on TopMetal1 over the same banks. Re-applying the layer settings in the
  detailed route's session changed nothing. Antennas are now repaired only after global routing, with a 30% margin
  on the ratio, and the detailed route repairs none (r7).

After global routing and its repair, delay cells at the bank inputs bring their hold slack to 0.25 ns at both
corners (67 cells on 1,124 inputs, ``flow/pin_hold.tcl``), and a second design repair splits the loads of the hold
buffers (72 slew and 3 fanout violations, 56 cells resized, 13 buffers).

r7 figures (flow of commit 0d23c5f): 62,589 cells, 865,843 um2 of standard cells, 53.87% with the banks
(``scripts/utilization.tcl``); tree step 1.5 minutes, global routing with repair 22 minutes, detailed routing 17
minutes on 8 threads with no marker; the west and east margins hold no wire of the partition
(``scripts/check_margins.py``: MARGINS PASS; ``runs/bbr_band_margin.png`` shows the west margin beside the logic,
where the partition of flow 6d4532c had 36 Metal4 and 10 Via4 shapes). The routed view's register mean is 1.915 ns
at slow (1.629 to 2.305 ns with the bank clock pins) and 1.023 ns at fast (0.854 to 1.297 ns).

Whole sign-off run on r7 (``signoff run signoff/bbr_band.toml``)::

    PASS  grid, electrical, clocks, ir        (failing only because their pending rows had to go)
    FAIL  antenna      26 nets over the ratio, worst 322.36 against 200 (net7107 at fanout7082/A)
    OPEN  slack        setup met in every mode; hold -0.140 ns at slow on A_DIN[37] of bank 2 and -0.116 ns at
                       fast on A_DIN[10] of bank 0, 7 endpoints at fast
    PASS  bench, equiv, crossings, placement, coverage, parasitics, corners, constrained, exceptions, sdc,
          routing, macros, rtl, gatesim (24 of 24), lvs, mutants, drc (3 of 3 deck runs, 68 minutes)

The run took 84 minutes and ended ``SIGNOFF FAIL`` only because the pending rows of the classes that now pass had
not yet been removed and the record was stale; the rows are gone and the figures were recorded with
``--record --only design,size,placement,parasitics,slack,routing,power,ir`` (power 74.98 mW, wire length 3,465 mm,
setup slack +0.178 ns). What remains on this database is antenna and slack, both listed in signoff/pending; no whole
run was repeated with the renewed rows.

The bank clock buffers' supplies, the five hold buffers over 300 fF and the capture register's clock slew are
closed. The hold misses are on the long paths from the input packer in the north band to the banks' data inputs,
where the bank clock pins arrive 0.35 ns after the launching registers at slow behind their own buffer; the delay
cells were sized to 0.25 ns on the global route's estimate, which read these paths about 0.39 ns better than
sign-off's extraction.

Release run
===========

The partition of the release run (``make signoff`` from an empty build folder, runs/release.rst; flow of commit
35bcc0f, whose partition files are those of commit 0d28b19) differs from r7 in three settings, each from r7's
sign-off: each bank's clock buffer moves up its branch until the bank clock arrives with the bank's read-capture
registers (lead 0 at slow; at the tree step only bank 1 moved, from 0.205 to 0.013 ns after its capture registers'
mean; the others were within 0.045 ns), the delay cells at the bank inputs bring their hold slack to 0.35 ns, and antennas are repaired after
global routing with a 60% margin on the ratio. Global routing with repair took 24.9 minutes (213 delay cells on
1,124 bank inputs, worst hold slack 0.351 ns on the estimate), detailed routing 16.3 minutes on 8 threads with no
marker.

Whole sign-off run (67.5 minutes, the DRC deck 67), ``SIGNOFF OPEN``, 26 groups pass::

    OPEN  antenna      30 nets over the ratio, worst 267.91 against 200 (capture[99] on Metal4 at u_window/_15246_/A1)
    OPEN  slack        setup met, worst +0.0097 ns (u_window/out_coef[47] to u_vfilt/product[26]); hold -0.161 ns at
                       slow (word_data[19] to bank 1's A_DIN[19], 1 endpoint) and -0.114 ns at fast (7 endpoints,
                       worst bank 1's addr[3] to bank 0's capture[28]/SCD), the same in every mode
    PASS  drc (3 of 3 deck runs), lvs, gatesim (24 of 24), grid, ir (0.775%), power (74.95 mW), electrical, clocks,
          routing, macros, placement, equiv, crossings, structure, bench, coverage, mutants, rtl, sdc, constrained,
          exceptions, corners, parasitics, size, goals

62,657 cells, 865,770 um2 of standard cells, 53.87% utilization, 3,453 mm of wire (figures of the run's record in
runs/signoff.csv).

Why the bank inputs still miss hold. A session on the routed database (``report_checks -path_delay min`` on the
flow's placement estimate, then with sign-off's slow SPEF read) shows the worst path with no delay cell on it::

    u_in_pack/word_data[19]/Q  0.567   hold7485/X (buf_2) 0.395   g_bank[1].u_sram/load_slew6228/X (buf_1) 0.198
    data arrival 3.249 ns; bank 1's A_CLK at 2.369 ns + 0.050 uncertainty + 0.991 library hold = 3.410 ns
    slack -0.161 ns with sign-off's SPEF, -0.011 ns on the flow's estimate

The input had 0.35 ns when the delay cells were placed, so it took none; the design repair that runs after them
(it splits the hold buffers' loads) then put ``load_slew6228`` on the path and sped it up. The bank clocks
themselves now arrive with the registers except bank 0's, whose branch reads 0.20 ns slower routed than estimated
(A_CLK 2.631 ns against a register mean of 2.353 ns with sign-off's SPEF). This is the third attempt at the bank
inputs' hold (margins of 0.10, 0.25 and 0.35 ns), and the class stays listed.

Trial of the cause's fix (not in the flow): in a copy of this build, the partition's post-global-route hook ran the
design repair first, then the flow's hold repair once more (26 endpoints), then the delay cells (204 cells, worst
0.282 ns on the estimate, two inputs held back by their 1 ns setup floor). Detailed routing ended with no marker.
``signoff run signoff/bbr_band.toml --only slack,electrical,antenna,clocks`` on it: no bank input misses hold any
more; hold -0.022 ns at fast (3 endpoints, pix_in_valid_q to u_in_pack/queue_count[0]), setup -0.010 ns at slow
(1 endpoint), one new hold buffer at 338.6 fF against 300 fF, one port register 0.504 ns from the mean against
0.5 ns, and 31 antenna nets. It trades the bank class for four smaller ones, so it was not taken into the release;
it is the starting point of the next partition run, with the design repair run once more after the last hold
buffers.

Antennas: the third attempt. The detailed route's own repair stalled the router (r6), and repair after global
routing with 30% (r7, 26 nets) and 60% (this run, 30 nets) margin on the ratio leaves about the same count, since
the nets over the limit are long Metal4 and Metal5 runs that the detailed route lays out longer than the global
route's estimate; the class stays listed.
