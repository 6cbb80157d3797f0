===================================
bbr_top clock tree, routing and GDS
===================================

The top takes the partition as its abstract and a Liberty view per corner written from the partition's clock-tree
stage, one corner a session, so that the top can start while the partition routes. Sign-off reads timing views
written from the routed partition.

Clock tree
==========

The first tree (100 um between buffers, clock wires estimated with the platform's default resistance) reached the
top's registers at 4.7 ns on average and its correlator macros at up to 5.12 ns at the slow corner, with the
partitions' clock pins at 2.04 to 2.11 ns. Most of the latency is a chain of 24 delay buffers at the root that the
tree builder inserted to balance the register tree against the partitions, whose views give 1.83 to 2.22 ns of
internal insertion. The second tree builds for Metal5 wires (``set_wire_rc -clock -layer Metal5``), keeps global
routing of the clock on Metal4 and above, and spaces buffers 200 um apart; estimated on the clock-tree database the
top's registers then lie between 4.05 and 4.57 ns at the slow corner, with the partition pins at 1.60 to 1.69 ns.
After the tree and its repair (this pass)::

    Clock clk
       4.54 source latency u_in_slice0/out_data[10]$_DFFE_PP_/CLK ^
      -1.53 target latency u_band0/clk ^
    worst slack max -0.48
    worst slack min 0.04

The flat picture, with the partitions' own trees, is in the clock tree record.

Global routing
==============

The first global route overflowed and its incremental rerouting after repair had not ended after 33 minutes, when
it was stopped. The congestion reports placed the overflow first at the strip's centre (horizontal, where the line
sequencer broadcasts and the correlator gathers) and then in the 25 um channel between ``u_band1`` and ``u_band2``,
through which the APB bus runs from the south edge to the strip::

    srcs: net:prdata (48) net:pwdata (41) net:paddr (19) ...
    bbox = (2246.4000, 2383.2000) - (2253.6000, 2390.4000)   capacity:21 usage:22 overflow:1

Metal3's adjustment was eased to 0.3 for the top, the channels' Metal2 to Metal4 to 0.1 (they hold no cells, so
they need no room for pin access), and the clock's layers were opened to TopMetal2 (``flow/bbr_top/global_route.tcl``,
``flow/bbr_top/clock_layers.tcl``). Global routing then ended without overflow in 33 minutes, with 887 antenna
diodes at the partitions' edges. Repair at global routing left the slow corner at -0.557 ns on the correlator
macros' read data and 0.213 ns of hold on the correlator's capture registers::

    final |  4 | 1165 | 318 | 0 | 358 | +0.1% | -0.557 | -15.8 | -3.5 | 154 | u_corr/bist_dout\[96\]$_DFF_PN0_/D
    final |  0 |    4 |   0 | +0.0% | -0.213 | -0.213 | u_corr/u_capture/beat_pixel[31]$_DFF_PN0_/D

The read-data miss follows from the tree: the correlator macros are clocked about 0.5 ns after the registers that
capture their data, which the macros' 6.4 ns clock-to-output cannot absorb. It needs the macros on an earlier
branch of the tree, which was not tried in this pass.

Detailed routing and GDS
========================

Detailed routing took 46 minutes on 8 threads and ended clean after one round of antenna repair. The routed top
holds 59,988 standard cells of 1,026,112 um2 besides the partitions and its macros (fill and antenna diodes left
out). The GDS merges the four correlator macros' layouts and the routed partition's (``make final-top``).

Sign-off
========

``signoff run signoff/bbr_top.toml`` on this database (whole, started with the configuration of commit 3271177) had,
at the time of writing, passed design, bench, structure, antenna, equivalence, placement, grid, coverage,
parasitics, corners, routing, macros, gate simulation, power, exceptions and SDC, and failed::

    fail unlisted/capture: 1094 crossings with no [[crossing]] entry: paddr[11] (asynchronous) to u_apb_regs.waiting (clk)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst output4123/X 1247 fF (at most 1200)
    fail setup/func/slow_1p08V_125C: -0.70535 ns (at least 0), u_model/line_go$_DFF_PN0_/Q to u_model/ofs_v[5]$_DFFE_PN0P_/D
    fail hold/func/slow_1p08V_125C: -0.36713 ns (at least 0), u_band0/pix_out_data[15] to u_corr/u_capture/beat_pixel[31]$_DFF_PN0_/D
    fail setup/capture/slow_1p08V_125C: -1.0256 ns (at least 0), paddr[4] to u_apb_regs/u_handshake/dst_request[11]$_DFFE_PP_/D
    fail slew/func/typ_1p20V_25C: 215.54 ps (at most 150), u_corr/u_capture/beat_valid[0]$_DFF_PN0_/CLK; 3 of 7375 pins over
    fail crossings/func: clk to pclk: no bound on the paths to u_apb_regs/u_handshake/dst_request[37]$_DFFE_PP_/SCD

The capture crossings came from the bound that capture puts on the APB inputs, which makes them asynchronous to the
checker; they are listed as static in capture, and ``--only crossings`` then passes (18 items). The unbounded
crossing was a scan hop from the last partition into the APB registers, left without a bound by a full false path
through the partitions' scan outputs; the hop now keeps a 16 ns bound (commit f247b58) and ``--only
constrained,exceptions,sdc`` passes (40, 3 and 49 items). The hold miss from the partitions' pixel outputs to the
correlator follows from the tree (the partitions' pins are clocked about 1 ns before the top's registers), the
broadcast's setup miss from its 2 mm reach. The capture miss on the APB inputs stands although capture bounds the
bus by 16 ns; why the bound does not apply was not found. The rest of the run had not ended.

Rebuild at RTL freeze
=====================

The top was rebuilt on the derived die (4,638.20 x 3,092.13 um) from the frozen RTL with the partition's views of
its tree step. At its tree step (flow of commit f711faf) the top's registers sat at 3.225 ns mean and the partitions'
registers, taken as each clk pin's arrival plus the partition's mean latency of 1.533 ns, 0.17 to 0.33 ns earlier;
``flow/bbr_top/clock_balance.tcl`` put one or two delay cells ahead of a buffer at three partition pins and left
the partitions within 0.10 ns of the top's mean (estimates). The correlator macros' clock pins
moved to between 2.895 and 3.150 ns, 0.07 to 0.32 ns ahead of the registers' mean, against a planned lead of 0.30 ns.

The first global route stopped after 44 minutes in the repair after routing::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (348, 379) usage=65535 limit=3100

The usage had wrapped below zero in incremental routing. Two causes were found and both were fixed before the next
run (``flow/bbr_top/global_route.tcl``). The tree's 117 root nets carried the tree builder's non-default rule, which
the closing notes of the flow tie to such incremental-routing faults, so the rule is taken off before global
routing. And ``scan_en`` (7,213 pins) and the synchronized core reset (4,234 pins) reached global routing
unbuffered, so the repair there rebuilt about 8,000 buffers net by net with incremental reroutes. The cause is in
the repair after placement: ``strip_rebuffer_chains`` (``flow/repair_lib.tcl``) passed two rebuffer names that
``remove_buffers`` did not match, and the command then removed every buffer (``RSZ-0026 Removed 8027 buffers``).
The hook now buffers those nets from placement estimates before global routing (7,946 buffers in 1,593 nets, 165
s), and the second global route finished in 30 minutes with no overflow, setup -0.42 ns against its 0.3 ns margin
and hold repaired. The chain-stripping call itself is still to be changed; it was not touched while both levels'
runs depended on its hash.

The detailed route finished with no marker (22,644 violations at the first iteration). ``signoff run
signoff/bbr_top.toml --only design,parasitics,slack,electrical,clocks,routing`` on the routed top gave::

    fail setup/func/slow_1p08V_125C: -1.4179 ns (at least 0), u_apb_regs/u_handshake/dst_request[40]$_DFFE_PP_/Q to
         u_model/g_queue[0].entry[573]$_DFF_P_/D; 1151 of 15803 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.19941 ns (at least 0), u_model/g_port[1].offset_v[8]$_DFF_PN0_/Q to
         u_band1/ofs_v[8]; 93 of 15625 endpoints miss
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_apb_clk/X 16 (at most 8), delaybuf_41_clk/X 13
    PASS  clocks       43 of 44 items passed
    PASS  routing      6 of 6 items passed

Clock-pin slew, which missed at three correlator registers in the first pass, now passes. The setup miss is the
APB handshake's held data on its way through the register decode into the sample queues, a pclk-to-clk crossing
bounded by one clk period; global routing estimated the top at -0.12 ns, so this path took about 1.3 ns more with
sign-off's extraction. The handshake holds the data for at least the request's two synchronizer stages, so a bound
of more than one period is available with a bench assertion; neither was done in this pass. The hold miss lies at
the partitions' offset inputs, whose clock pins were balanced at the slow corner. The fanout misses come from the
macro clock moves, which add pins to a tree buffer without a limit check.

Whole sign-off run at RTL freeze
================================

``signoff run signoff/bbr_top.toml`` was run whole on the same routed top (flow d7dcb35, RTL b7e0ca2, patience 4),
from a checkout whose build folder held copies of that top and of the partition it was routed with. It took 107
minutes and ended ``SIGNOFF FAIL``::

    SIGNOFF FAIL bbr_top (not signed off): 25 passed; failed: drc, lvs, levels, record; open: slack, electrical

=============  =========  ================================================================================
Group          Verdict    Finding
=============  =========  ================================================================================
design, size,  pass       bench 17 of 17, coverage, equivalence, crossings 18 of 18, grid, parasitics,
bench and 21              corners, macros, clocks 43 of 43, constrained, exceptions, SDC, power
others                    (68.5 mW), routing, gate simulation 24 of 24, IR, RTL, mutants, goals
slack          open       setup -1.418 ns (func, bist, tap) and -1.567 ns (capture) on the APB held word
                          into the sample queues; hold -0.199 ns fast at the partitions' offset inputs
electrical     open       fanout 16 and 13 on ``clkbuf_0_apb_clk`` and ``delaybuf_41_clk``; slew 2.838 ns
                          against 2.507 ns at ``ANTENNA_73/A`` on the handshake
lvs            fail       four wires touch a partition's inner Metal4 at its west edge, at x 3.6 to 4.6 um
                          inside the outline (1190.40, 1873.51 and three more); the partition itself has no
                          passing run of its own on this GDS
levels         fail       no sign-off run of the partition has judged its GDS in this checkout
drc            error      two of three deck runs passed with no marker; the third was killed by the kernel
                          for want of memory (exit -9, about 17 GB while the partition's decks ran beside it)
record         fail       the figures of a whole run were not yet in runs/signoff.csv
=============  =========  ================================================================================

The LVS touches lie in the 4.8 um margin between the partition's core and its outline, which its router uses and
which the abstract's obstructions (drawn to the core) left open to the top's router. The abstract now widens the
routing layers' obstructions to the outline (``flow/abstract.tcl``); widening Metal1 and TopMetal1 as well stopped
the top's grid in the channels (``PDN-0179``), so those two stay at the core. The setup class is closed in the RTL
(runs/rtl_freeze.rst, changes after the freeze), the hold and fanout classes by the designed trees and the delay at
the partition inputs (runs/clock_tree.rst). The top's deck runs need about 17 GB each, so the top's whole run is
started only with nothing else of that size on the machine.

Designed trees
==============

The top was rebuilt from the changed RTL and the designed trees (runs/clock_tree.rst): synthesis, placement with
the chain-stripping fix (80 rebuffers removed, where the run at RTL freeze had lost 8,027 buffers), the trunk, one
buffer per correlator macro and delay at the partition inputs. Placement ended at -0.189 ns setup on ideal clocks,
and the tree step at -0.45 ns setup and +0.05 ns hold on estimates after its repair.

With the partition's routing layers now obstructed out to its outline, the 25 um channels between partitions lost
their 4.8 um margins, and global routing stopped with 31 overflowing edges at the channel mouths (``GRT-0116``).
Extending the channels' relaxed capacity 20 um into the partitions moved the overflow onto them (40 edges), so the
relaxed region keeps to the channel and takes in the strip's first 20 um and Metal5, and global routing runs with
``-allow_congestion``, leaving 31 edges to the detailed router. That run (flow of commit ba3b50a) passed the
first global route with 31 overflowing edges, but the incremental global routing after repair_design stopped with
``GRT-0232`` (routing congestion too high) after 39 minutes, which ``-allow_congestion`` does not cover. The top of
the designed trees therefore has no routed database and no sign-off run. The channel mouths need room before the
next route: either the partitions' margin obstructions limited to the layers that their router really uses there
(the LVS touches were on Metal4), or wider channels between the partitions.

Channel mouths, third round
===========================

A corridor is a channel or die margin with the partitions' side margins beside it, and its mouth is where it meets
the strip. Before this round the partitions' abstracts obstructed their margins on every routing layer, all 83 APB
nets came up the middle channel, the east margin carried nothing from the south edge, and the strip's rows ran down
to the partitions. The first pass of global routing on that floorplan (flow of commit ba3b50a) left 24 overflowing
edges at the mouths after 30 iterations (``runs/bbr_top_mouths_before.png``, red marks, drawn by
``scripts/congestion_picture.py`` from the router's report).

Changes, each in the flow:

- The partition keeps its own routing out of its west and east margins on Metal2 and Metal4 (routing blockages in
  its flow), and its abstract obstructs those layers only at the core's width, so each corridor gives the top's
  vertical wires 25 um plus two 4.8 um margins. The partition's routed margins are empty
  (``scripts/check_margins.py``, ``runs/bbr_band_margin.png``).
- Rows are removed 30.24 um above the partitions, so the corridors' turns and the partitions' corner pins have
  that band's tracks. The trunk's split buffers stand on the channels' centre lines and its pin buffers at the
  pins' x, 38.78 and 35 um above the partitions; the partition inputs' delay cells start 36 um above them.
- The south pins are spread by interface: scan inputs west, JTAG and the test controls through the western channel,
  the APB write side (49 nets) through the middle channel, its read side (34 nets) through the eastern one, scan
  outputs east.
- The channels' region adjustments of 0.1 are gone. A trial with them on this floorplan reported derated resources
  of about 207 times the original on Metal2 to Metal5 and a vertical capacity of 2 to 4 per routing cell at every
  mouth, and left 27 overflowing edges; without them global routing had no overflow on its first pass.
- Global routing runs without ``-allow_congestion``.

Per corridor, from ``scripts/mouth_count.tcl`` on the placed top (flow of commit 90e3643): the south-edge nets that
run up it, the partition pins within 60 um of its mouth, and the tracks that the corridor (vertical layers) and the
cell-free band (horizontal layers) offer. The layer adjustments leave about 35% of Metal2's tracks and 85% of
Metal4's, so the middle channel keeps about 86 vertical tracks for its 53 nets::

    corridor      width  south corner  turns M2_tracks M4_tracks  M3_band  M5_band
    west           45.1     20      2     22       94       94       72       72
    channel_1      34.6      7      4     11       71       71       72       72
    channel_2      34.6     49      4     53       72       72       72       72
    channel_3      34.6     34      4     38       72       72       72       72
    east           44.6     20      2     22       92       92       72       72

The top's run of this round (flow of commit 0d23c5f, balanced against the routed partition of flow 6d4532c, whose
mean register arrival is within 5 ps of the new partition's) routed globally without overflow on its first pass and
after each repair; the router wrote no congestion report, so ``runs/bbr_top_mouths_after.png`` shows the floorplan with its cell-free band and no mark::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          251576        109097           43.37%             0 /  0 /  0
    Metal3          574108        247008           43.02%             0 /  0 /  0
    Metal4          605578         89561           14.79%             0 /  0 /  0
    Metal5          751993        192622           25.61%             0 /  0 /  0
    TopMetal1       124226           680            0.55%             0 /  0 /  0
    TopMetal2        43125          2461            5.71%             0 /  0 /  0

Repair after global routing ended at -0.459 ns setup on the router's estimates (a correlator butterfly register)
with hold met at 0.101 ns. Detailed routing ended with no marker after its antenna rounds, in 38 minutes on 7
threads (tree step 7 minutes, global routing 11). The horizontal trunk wires may use TopMetal2 (the clock nets'
layer range is Metal4 to TopMetal2), but the router was not made to put them there.

Release run
===========

The top of the release run (runs/release.rst; flow of commit 0d28b19, thread count 7) was built on the partition of
the same run. Two settings changed from r10, each from r10's sign-off: the design repair keeps 20% of each
capacitance limit (``CAP_MARGIN``), and the hold repair a margin of 0.10 ns. The tree step now moves branch
registers to leaves before it gives the rest leaf buffers of their own (3 moved, 4 own leaf buffers), since
``insert_buffer`` after a move stopped the first tree step with ``EST-0104``.

The trunk sweep on the routed partition's views (slow 1.875 ns mean, 1.622 to 2.364 ns; fast 0.993 ns, 0.850 to
1.377 ns) chose the trunk at stage 0 and the top's tree at stage 9 of a 10-stage chain, with a larger flat spread
of 0.745 ns on estimates: from tree stage 6 to 9 the slow spread is the partition's own range, 0.742 ns, which is
wider than the 0.48 ns of the partition that r10 was balanced on, so no stage reaches 0.45 ns. The correlator
macros' leads at the tree step were 0.106, -0.014, -0.017 and 0.049 ns (macros 1 and 2 stopped one buffer short
of the window). The partition inputs needed no delay cell (worst hold slack 0.357 ns on estimates).

Global routing: no overflow on its first pass, without ``-allow_congestion``::

    Metal2          251576        109609           43.57%             0 /  0 /  0
    Metal3          574108        247601           43.13%             0 /  0 /  0
    Metal4          605578         88913           14.68%             0 /  0 /  0
    Metal5          751993        192073           25.54%             0 /  0 /  0
    TopMetal1       124226          1072            0.86%             0 /  0 /  0
    TopMetal2        43125          3044            7.06%             0 /  0 /  0

Detailed routing ended with no marker after one antenna round, in 34.6 minutes on 7 threads (tree step 8.5
minutes, global routing with repair 11.2).

Whole sign-off run (``signoff run signoff/bbr_top.toml --record``), 115 minutes with the machine to
itself, ``SIGNOFF FAIL`` (25 groups pass)::

    OPEN  slack        setup at slow only; hold met in every mode at every corner
    FAIL  ir           3.92% on VDD, 3.96% on VSS against 0.6% (first measurement at the top)
    FAIL  drc          41 markers: 32 topmetal2_pin_Offgrid (supply taps off the 5 nm grid), 9 TM2.bR in the strip
    OPEN  levels       the partition's report says OPEN
    PASS  lvs, electrical (46 of 46), antenna, grid, routing, placement, power, gatesim (24 of 24), equiv,
          crossings, structure, bench, coverage, mutants, rtl, sdc, constrained, exceptions, corners, parasitics,
          macros, clocks, size

Setup misses at slow by class, from the run's endpoint slacks (func; capture and tap have the same classes but
the first)::

    class                                                     worst     endpoints  total
    rst_n to the partitions' rst_n (func and bist only)       -0.660    4          -2.32
    correlator butterfly, v_sum_2 to product_sum_3           -0.481    2          -0.95
    correlator BIST read registers (u_corr/bist_dout)         -0.462    41         -7.95
    correlator fit (divide_start, state, peak_low)            -0.438    4          -0.83
    model's offset_valid to the partitions                    -0.324    2          -0.60
    model queue clock gates (GATE) and entries                -0.176    12         -0.75
    input slice 3 entries                                     -0.156    2          -0.24

The rst_n class is the partition view's test-mode reset bypass (its rst_n setup arc, 3.676 ns at slow in this run's view, times
the bypass into every register) being applied in func and bist, where the mission path inside the partition is
0.65 ns; the view is written once for every mode. The other classes are the strip's own logic and the correlator's
BIST read path, whose registers stand away from the macros and are clocked before them. Electrical passes:
scan_out[7]'s driver, 1,358 fF against 1,200 fF in r10, is within its limit with the 20% capacitance margin, and
hold passes with the 0.10 ns margin.

The drop: sign-off adds each partition's own power (74.95 mW from the partition's run) at one node at the
partition's centre, 0.371 W in all on VDD. The node sees 42.7 to 47.5 mV; the top's own cells see up to 24.9 mV,
since that current comes from six taps on the north edge down the strip's TopMetal1 pairs (6 um at 143 um pitch)
to the southmost TopMetal2 pair, which joins each partition's six full-height TopMetal1 pins per net at their
north ends (24 via arrays of 27.78 by 12 um per net, counted on the routed database). The flow's own drop analysis,
fed over all of the top's straps, reads 12.6% at isolated cells in the strip's centre. No earlier top had a drop
figure. The class is open; the grid needs the partitions joined along their length (TopMetal2 straps over them,
which the partitions leave free) and more vertical metal in the strip.

The deck run, the top's first complete one, took 104 minutes (its longest rule run 103) and found 41 markers: 32
``topmetal2_pin_Offgrid`` at the supply taps on the north edge, whose pin rectangles stand off the 5 nm drawing grid
(x = 376.516 um and the like, placed by ``flow/bbr_top/supply_taps.tcl``), and 9 ``TM2.bR`` (5.0 um between
TopMetal2 lines wider than 2.5 um over more than 50 um of parallel run) in the strip at x of about 1,579 and
2,027 um, y 2,825 to 2,856 um, where the TopMetal2 supply straps run; the router reported none. Both are open: the
taps are to be snapped to the grid, and the TM2.bR shapes were not examined in this run.
