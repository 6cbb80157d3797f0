Sixth round: repairs laid out once
==================================

This round laid out both levels once with three RTL repairs, the partition's clock repeater step and the own
checks' corrections, and signed them off. The RTL repairs are: the strip buffer keeps two lines below the next
line's lowest while dv0 is below 0.5, so that a later line finds the lines that an upward offset step or a falling
line end needs; a band starts each line a fixed time after ``line_go``, so that a band whose compressor stalled
starts with the others again; and ``rst_n`` clears the TAP's synchronizer of the BIST done flag, so that BIST_STAT
captures zeros while the core is in reset. runs/verification.rst gives the failing-before cases and the bench,
coverage and mutant figures on the new RTL.

Both levels were built by ``make -j3 views-band views-top`` from an empty build folder on commit 705b201 (started
09:07 UTC), in a worktree of its own. The partition's repair stage and views were made again on commit 6fc5d31 after
its first sign-off run failed its port skew, and its sign-off ran on commit 4cb11e9. The top's flow, repair stage
and views are those of the first chain, so the top holds the partition's abstract and clock-tree views from before
the clock repeater step; the partition's mean clock arrival at slow moved from 1.8634 to 1.8501 ns with it.

Changes
-------

=========  ======================================================================================================
Commit     Change
=========  ======================================================================================================
705b201    RTL: the strip buffer's kept lines, line starts a fixed time after ``line_go``, the TAP's done
           synchronizer cleared by ``rst_n``; sign-off's crossings list the new reset crossing.
711ab9e    Specification and interface state the new rules.
a37ef6a    Bench: the failing-before cases, and the lead and replan checks on the new line timing.
6ddadb7    Repair stage: in the partition a clock wire slower than 0.35 ns at slow gets a repeater halfway along.
6fc5d31    Repair stage: the repeater step counts clock pins unknown to the timer instead of stopping on them.
4cb11e9    Own checks: hold_classes reads the repaired database; utilization holds 54% within one point.
=========  ======================================================================================================

Partition
---------

The flow took 79.2 minutes on 8 threads, 41 of them in global routing with its repair (719 endpoints under the
0.3 ns setup margin, 392 hold buffers). The first repair stage (10:27 to 10:50 UTC) left no router marker and no
antenna net. Its sign-off run (10:50 UTC, stopped at 11:09 in its DRC deck) passed every group that had ended
except clocks::

    FAIL  clocks       14 of 20 items passed, 610 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.64738 ns (at most 0.5), bist_fail_addr[23]$_DFF_PN0_/CLK at
            2.871, mean 2.224; 30 of 173 port registers over

The late port registers (22 ``bist_fail_addr``, 4 ``bist_fail``, 4 ``mdl_data_q``) all hang below
``clkbuf_6_58_0_clk_regs``. On sign-off's extraction the wire into it from ``clkbuf_5_29_0_clk_regs``, about 700 um,
took 0.53 ns, and its slow edge another 0.38 ns in the buffer, against 0.23 ns and 0.28 ns on the sibling branch that
reaches ``bist_fail_addr[3]`` at 2.48 ns. Commit 6ddadb7 puts a repeater of the driver's cell halfway along any
partition clock wire slower than 0.35 ns at slow. The repair stage run again (11:15 to 11:38 UTC) placed two, on the
wires from ``clkbuf_5_29_0`` to ``clkbuf_6_58_0`` (0.506 ns) and to ``clkbuf_6_59_0`` (0.530 ns), and ended with no
router marker and no antenna net.

``make signoff-band`` (``signoff run signoff/bbr_band.toml --record``, 11:40 to 13:06 UTC) then ended
``SIGNOFF PASS`` with 29 groups passing and none open.

==========================  ======================  ======================
Figure                      fifth round (075bafb)   this round
==========================  ======================  ======================
setup at slow               +0.116 ns               +0.206 ns
hold at fast                +0.069 ns               +0.085 ns
port skew at slow           within 0.5 ns           0.344 ns (0.647 ns
                                                    before the repeaters)
drop, VDD and VSS           0.17%, 0.259%           0.183%, 0.151%
power                       76.26 mW                76.55 mW
cell area                   895,459 um2             898,320 um2
mutants (all, control)      28/30, 18/20            28/30, 15/20
coverage (lines, branches)  100%, 100%              98.88%, 98.36%
DRC deck                    3 of 3                  3 of 3 (85 minutes)
==========================  ======================  ======================

Coverage and the control draw fall because the lead's late path (``rtl/bbr_warp.sv``, ``lead_late``) is no longer
reached: a line now starts at least 28 cycles after its ``line_go``, so its lead word is always read in time.
runs/verification.rst argues the three new survivors (99, 108, 112) unobservable on that ground.

Top
---

Top flow figures are from the flow's own reports: setup after the tree +0.02 ns on the flow's estimate at global
route, and after the repair stage (12:11 to 12:27 UTC, 50 nets routed again, no repeater, no router marker, no
antenna net) +0.09 ns setup and +0.10 ns hold on the stage's extraction. The flow took 104.4 minutes on 7 threads
beside the partition's runs, 55.9 of them in detailed routing.

``make signoff-top`` (``signoff run signoff/bbr_top.toml --record`` on commit 4cb11e9, with ``-o`` on the
partition's sign-off stamp and the top's views, since the top's repair stage had run under the flow file of 705b201's
chain) started at 12:39 UTC. When this record was written, 23 groups had passed and none had failed:

==========================  ==============================================================================
Group                       Figure
==========================  ==============================================================================
slack                       99 of 99: setup +0.0855 ns at slow (``u_apb_regs/u_handshake/dst_request[39]``
                            to ``u_core_regs/corr_ac_min[20]``), hold +0.0975 ns at fast, every mode
electrical                  46 of 46
clocks                      43 of 43
crossings                   19 of 19, the TAP's reset crossing of ``rst_n`` among them
bench, coverage             17 of 17; 99.54% lines and 99.04% branches
gatesim, equiv, routing,    pass
antenna, placement, grid,
power, sdc, constrained
==========================  ==============================================================================

Its DRC deck (from 12:55 UTC, two of its runs still going at 14:23), LVS, drop, mutants and levels had not
reported when the round's work landed, so the top has no verdict from this round. The top's mutants on this RTL
are 30 of 30 and 18 of 20 from ``signoff run --only mutants`` on commit a37ef6a (runs/verification.rst).

Own checks
----------

``scripts/own_checks.sh`` on both levels' sign-off netlists and parasitics (12:50 to 14:00 UTC, with the scan chain
description written by ``scripts/chain_description.sh`` in place of the hand-off, which needs the top's report):

==============  ======  =========================================================================================
Check           Result  Figure
==============  ======  =========================================================================================
flat_timing     fail    setup -0.136 ns at slow in func, capture, bist and tap, ``scan_in[0]`` to the SCD pin of
                        ``u_band0/g_bank[3].u_port/capture[21]``; hold +0.085 ns at fast
clock_tree      fail    skew 0.519 ns slow and 0.371 ns fast, insertion 3.529 ns; macro 0's lead -0.029 ns
scan_chains     fail    1,254 to 1,261 flops, 138 lockups; chain 5's hop length 0.271 of a random order's
scan_flush      pass    3 start states, scan_en by the protocol's times (zero delay)
scan_enable     fail    the top's sign-off report, which ties the parasitics to the layout, did not exist yet
fourstate       pass    31 control outputs known from 314.5 ns
bist_netlist    pass
utilization     fail    55.04% against 54% +/- 1
latency         pass    10 cycles in every band, 11 runs named
hold_classes    pass    bank inputs -0.065 ns, partition inputs -0.277 ns, port registers -0.022 ns
==============  ======  =========================================================================================

The flat setup miss is on a path that only shift uses: in the other modes scan_en is 0 and SCD is not selected,
but the scan flop's setup check at SCD has no condition. scan_in's input budget (40%, 3.39 ns) meets a port wire of
0.675 pF (1.02 ns), and chain 0 of the partition starts at a bank port 1.6 ns of repeaters from its pin. The flat
scan enable tree, timed by the check's sessions on the same extraction, reaches its last load 17.63 ns after the port
at slow, 1.630 ns over the flow's bound, because each level was built to the whole bound from its own port; the
protocol's 10 ns and 3 ns are met with 1.5 ns and 2.7 ns to spare (doc/test.rst). Each miss is in signoff/pending
with its figure; each is a first attempt.

Not run in this round: ``make handoff`` (it needs the top's sign-off report), the release bars, and a chain run of
the top on the partition's views after the clock repeater step.
