Eighth round: the keep threshold and the corridor wires
=======================================================

This round laid both levels out again from synthesis with one RTL change and one change to the top's global-route
stage. The RTL keeps the strip buffer's second line below the next line only below dv0 1/3, which gives back the
line period of 1,025 cycles at slow line rates with steep slopes (runs/verification.rst, Keep threshold at dv0 1/3).
The top's corridors beside the partitions are closed to Metal2, so that the port wires that climb them take Metal4
and meet their buffers' diodes below the gate. The new partition's sign-off failed on the port skew of its clock tree
and on two hold buffers' load, and the top was routed and repaired but not signed off as a whole. Both levels therefore still
need a run that is signed off with these changes. The top's groups that ran on its repaired database passed, and
its antenna net is mended.

=========  ======================================================================================================
Commit     Change
=========  ======================================================================================================
5206d0a    RTL: the second kept line only while the active or shadow segment has dv0 below 1/3 (was 0.5).
30f5c6b    Top global-route stage: Metal2 blocked in the five corridors beside the partitions
           (flow/bbr_top/global_route.tcl).
38a73f1    Specification and interface: the keep rule and the slope bound below dv0 1/3; the realignment window
           after a compressor stall (pixel 975 at the port); R of the model limit by the earlier line's segment.
7ba4fec    Bench: steep_descent and kept_line in the skew_borders run.
0b9f122    Repair stage: guides written again unmarked after the antenna repair's reroute too.
f41633e    Repair stage: a second pass where the first leaves setup, hold or antenna violations; antenna repair in
           up to three rounds.
62d7cf5    Top global-route stage: Metal5 adjustment 0.08.
=========  ======================================================================================================

Both levels were built in a worktree of their own from an empty build folder, by the make targets of the chain:

* ``make -j3 views-band views-top`` on commit 5206d0a (from 22:18 UTC): the partition from synthesis to GDS and its
  tree-step abstract, and the top's synthesis and placement. The worktree moved to 30f5c6b before the top's tree
  step, the first stage that reads the changed file. The partition's repair stage then stopped (below), and make
  with it.
* ``make -j3 views-band views-top`` on 0b9f122 (from 23:44 UTC): the partition's repair stage and first views, then
  the top's tree step and its global route, which stopped on overflow (below).
* ``make views-band`` on f41633e (00:13 to 00:51 UTC): the partition's repair stage in two passes and its views, and
  ``make signoff-band`` on the same commit.
* On 62d7cf5 the top's global route and detailed routing were run by the flow's stage targets directly
  (``do-5_1_grt``, then ``do-5_2_route do-5_3_fillcell do-5_route``), from the tree-step database already made.

The partition's stages read nothing that differs between those commits up to its repair stage.

A trial global route on the seventh round's tree-step database with the corridor blockages (22:27 to 22:41 UTC, 3
threads, not kept) ended with no overflow. Metal2's demand fell from 125,120 to 111,245 and Metal4's rose from
112,754 to 126,024, setup before repair read -0.817 ns against -0.811 ns with the 0.3 ns margin, and the stage's
repair ended at +0.142 ns against +0.146 ns with no antenna violation left.

Partition
---------

The partition's flow took 70.2 minutes on 8 threads (``scripts/stage_times.py``): synthesis 2.9, placement 6.0,
tree step 1.7, global routing with its repair 38.1, detailed routing 18.7, final report and GDS 2.7. Setup after the
global-route repair read -0.39 ns on the flow's estimate, against -0.12 ns in the sixth round.

The repair stage stopped twice before it ended:

* On commit 5206d0a (23:38 UTC) it stopped on ``DRT-0352``. Its first incremental route had left 11 overflowing
  edges and marked no guide, but the antenna repair's reroute of 32 nets marked their guides congested, and the
  second detailed route refused them. Commit 0b9f122 writes those guides again unmarked after the antenna repair as
  well.
* On commit 0b9f122 (23:44 to 00:04 UTC) it ended with setup +0.07 ns and hold -0.08 ns on its own extraction, and
  one antenna net (``mdl_data[28]`` at a hold buffer, 211.75 against 200 on Metal5). The stage's first step had put
  four clock repeaters on the wires from ``clkbuf_5_28_0`` and ``clkbuf_5_29_0``, and its hold repair, which has no
  parasitics for the repeaters' new nets, did not see the capture clock that they delay: 1.566 ns at fast on
  ``u_warp/next_v0[18]`` against a launch at 0.867 ns. Commit f41633e runs a second pass on the first's result
  when the first leaves setup, hold or antenna violations (``flow/eco_residue.sh``), and repairs antennas in up to
  three rounds.

On f41633e (00:13 to 00:51 UTC) the first pass ended at setup +0.07 ns, hold -0.08 ns and no antenna net, and the
second pass at setup +0.07 ns, hold +0.02 ns and no antenna net. The second pass added two more clock repeaters on
``clkbuf_5_29_0``'s wire.

``make signoff-band`` (``signoff run signoff/bbr_band.toml --record``, from 00:52 UTC) ended ``SIGNOFF FAIL``:

==========================  ==============================================================================
Group                       Result
==========================  ==============================================================================
clocks                      fail, 17 of 20: port skew 0.587 ns at slow in func, capture and bist against
                            0.5 ns, ``bist_fail_addr[11]`` at 2.976 ns against a mean of 2.389 ns, 38 of 175
                            port registers over
electrical                  fail, 33 of 37: ``hold10119/X`` 327.5 fF and ``hold10112/X`` 311.7 fF against
                            300 fF at slow, two hold buffers of the second pass
slack                       78 of 78
antenna, routing            pass
bench, coverage, mutants    15 of 15; 98.88% lines and 98.36% branches; 28 of 30 and 15 of 20
gatesim, equiv, rtl, lvs    24 of 24; pass; pass; 10 of 10
power, ir                   pass
DRC deck                    3 of 3; the whole run took 66 minutes
==========================  ==============================================================================

The port skew comes from the tree step. The level-5 buffers that feed the logic north of the banks
(``clkbuf_5_28_0`` and ``clkbuf_5_29_0``, at y 1,618 um) stand south of bank 1, and their level-6 loads north of
bank 0 (y 2,094 to 2,419 um), so each of their wires crosses both banks (y 1,644 to 2,035 um), where the banks
block Metal1 to Metal4 and a clock wire can cross only on TopMetal1. The sign-off extraction gives those nets 0.47
to 0.49 pF and 0.42 ns of wire at slow. Fifteen clock nets of the tree step cross the banks. A trial of the tree
step with ``-obstruction_aware`` (not kept) placed every buffer in the same place, so that behaviour is already the
tool's default. The repair stage's repeaters for those wires could stand only at the banks' north edge, where they
add a stage and shorten nothing: in a timing session on the stage's own extraction the latest register clock at slow
moved from 2.918 ns on the routed database to 3.249 ns after the first pass. The next step is in the tree step:
one buffered crossing per branch.

The own checks that need only the partition ran on its repaired database (``scripts/own_checks.sh`` with
``utilization`` and ``hold_classes``, 01:31 UTC): utilization 54.94%, inside 54% +/- 1 for the first time, and every
hold class within its margin (bank inputs -0.025 ns against 0.35 ns, partition inputs -0.251 ns against 0.10 ns,
port registers -0.018 ns against 0.10 ns, estimate less extraction).

Top
---

``make views-top`` ran the top's synthesis and placement on the partition's tree-step abstract beside the
partition's routing (placement 24.0 minutes on 7 threads), and its tree step on the partition's first views (f41633e
had not yet run; the mean clock arrival at slow was 1.9951 ns, against 2.0325 ns in the views of the partition as
signed off above). Global routing then stopped with 121 overflowing edges after 30 iterations (``GRT-0116``), 88 on
Metal5 and 28 on Metal3, all in the strip above ``u_band1`` (x 1,600 to 1,800 um, y 2,400 to 2,850 um). The trial on
the seventh round's placement had none there. Commit 62d7cf5 keeps Metal5's capacity at an adjustment of 0.08, since
no pin is reached on it. The flow's global-route stage run again from the same tree-step database with that setting
(01:19 to 01:30 UTC, the flow's stage target run directly) ended with no overflow, setup +0.103 ns after its repair
against its 0.3 ns margin, and no antenna violation. Detailed routing from there (01:31 to 02:17 UTC, 46.8 minutes) ended with no router marker and no antenna net, after
four rounds of the flow's diode repair (6, 3, 1 and then 0 nets over the limit).

The top's repair stage was then run by its commands directly (the Makefile's recipe, 02:21 to 02:57 UTC, after
the final report and GDS): one pass, 179 nets routed again, setup +0.16 ns and hold +0.10 ns on its own extraction,
no antenna net, so ``flow/eco_residue.sh`` called for no second pass. ``signoff run signoff/bbr_top.toml --only
antenna,routing,parasitics,slack,electrical,clocks`` on that database (02:58 to 03:05 UTC, ``SIGNOFF FAIL``):

==========================  ==============================================================================
Group                       Result
==========================  ==============================================================================
slack                       99 of 99: setup +0.3025 ns at slow, hold +0.0971 ns at fast
electrical, clocks          46 of 46, 43 of 43
routing, parasitics         6 of 6, 3 of 3
antenna                     no net over the limit; the group failed on its pending item alone ("nothing fails
                            under the pending row bbr_top:antenna: remove the row"), and the row is gone
==========================  ==============================================================================

The corridor blockages mend the seventh round's antenna net. The top's views, its whole sign-off (the DRC deck, LVS,
gate-level simulation and the rest) and the own checks did not run. Its tree step read the partition's first views,
so a clean ``make views-top`` will read the second and build it again.

Own checks and hand-off
-----------------------

``utilization`` and ``hold_classes`` ran on the partition (above), ``latency`` and ``fourstate`` on the RTL
(runs/verification.rst). ``scan_chains`` on both repaired databases (03:08 UTC) failed: chain 6's hop length is 0.253
of a random order's against 0.25 (173,314 um), the 20 chains together 0.134, lengths 1,255 to 1,261 flops, 138
lockup latches; the seventh round's worst was chain 5 at 0.271. ``bist_netlist`` on both repaired netlists passed (03:12 to 03:19 UTC). Not run: the flat checks, scan
flush, scan enable and the strict antenna check, which need the top's whole sign-off run or its merged GDS. The
hand-off was not written.

CI
--

``.ci/run`` with an empty ``HOME`` on a clean clone passed on commit 51d0d83 (23 minutes 5 seconds, beside the
partition's flow and the top's placement).
