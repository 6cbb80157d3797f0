Ninth round: straight crossings of the banks
============================================

This round mends the eighth round's partition in its repair stage, on the eighth round's routed database, and lays
the top out again from its tree step on the mended partition's views. The RTL is that of the eighth round (5206d0a)
and did not change. The eighth round's partition had failed sign-off on its port skew and on two hold buffers' load
(runs/closure_round8.rst).

=========  ======================================================================================================
Commit     Change
=========  ======================================================================================================
2c37d5d    Partition repair stage: clock nets across the banks on straight guides of their own; no clock repeater
           where a clock wire's midpoint lies over a macro; a third pass (flow/bbr_band/clock_crossings.tcl,
           flow/eco.tcl, Makefile).
9c03380    Partition repair stage: a long-wire buffer in a side column on a critical crossing moves beside its
           driver and its output net is routed straight too; the passes become a loop of up to four
           (flow/bbr_band/bank_crossings.tcl in place of clock_crossings.tcl).
=========  ======================================================================================================

Partition
---------

The cause of the port skew was not the tree step's structure, as the eighth round's record supposed, but the global
router's detours. On the tree step's own estimate, with straight wires, the port registers' clocks lay within 0.08
ns of their own mean. In the routed partition the clock wires that cross banks 1 and 0 went round the bank stack
through the columns beside it: ``clknet_5_29_0_clk_regs`` had 2.7 mm of guides for loads 0.9 mm away, 0.41 pF and
0.76 ns of stage delay at slow, against 0.16 ns on a branch of the same level beside the stack (runs/repair_stage.rst,
Straight crossings of the banks). A trial global route of the eighth round's tree-step database with TopMetal1 at
full capacity (not kept) sent the same nets round the stack. A tree-step change that moved the crossing buffers north
of the banks (tried on the tree step, not kept) would have moved the crossing to another wire of the same kind, so
the mend went into the repair stage, where the routes are known.

The partition's stages up to detailed routing are the eighth round's (the flow of 5206d0a, whose inputs a build of
9c03380 reads unchanged), and the repair stage ran from that routed database:

* On 2c37d5d, by hand from the stage's commands: the first pass routed 8 clock nets straight across the banks and
  ended at setup -0.31 ns and hold -0.23 ns on its own extraction, the second at -0.05 ns and +0.09 ns, the third at
  -0.04 ns and +0.09 ns, each at ``g_bank[0].u_port/men``. Sizing alone did not mend that path, whose long-wire
  buffer stood in the west column. A fourth pass with 9c03380's stage on the third's result ended at +0.03 ns and
  +0.09 ns. These trial databases were not kept.
* ``make views-band`` on 9c03380 (05:28 to 06:11 UTC, 8 threads): the whole stage again from the routed partition,
  in two passes. The first pass was the same as the trial's; the second moved ``g_bank[0].u_port/wire9136`` and
  ``u_strip_ctrl/wire7533`` beside their drivers, routed their nets and one clock net straight, and ended at setup
  +0.05 ns and hold +0.10 ns with no antenna net, so no third pass ran. Its views give a mean clock arrival of
  1.7981 ns at slow (2.0325 ns in the eighth round).

In a timing session on the stage's own extraction the port registers' latest clock stands 0.154 ns after the mean
of all registers at slow, against 0.584 ns on the eighth round's repaired partition.

``make signoff-band`` on 9c03380 (``signoff run signoff/bbr_band.toml --record``, 06:11 to 07:35 UTC, beside the
top's routing and repair) ended ``SIGNOFF PASS`` with 29 groups:

==========================  ==============================================================================
Group                       Result
==========================  ==============================================================================
clocks                      20 of 20: port skew 0.147 ns at slow (0.587 ns in the eighth round), clock skew
                            0.431 ns, clock-pin slew 38.8 ps at typical
electrical                  37 of 37 (the eighth round's two hold buffers over 300 fF are gone)
slack                       78 of 78: setup +0.047 ns at slow, hold +0.089 ns at fast
antenna, routing            pass; 6 of 6
bench, coverage, mutants    15 of 15; 98.88% lines and 98.36% branches; 28 of 30 and 15 of 20
gatesim, lvs                24 of 24; 10 of 10
power, ir                   75.67 mW; drop 0.240% VSS and 0.130% VDD
DRC deck                    3 of 3, 83 minutes
==========================  ==============================================================================

Own checks on the partition (``scripts/own_checks.sh`` with ``utilization`` and ``hold_classes``, 07:14 to 07:28
UTC): utilization 54.91% on the repaired database (54.94% in sign-off's count), and every hold class within its
margin (estimate less extraction: bank inputs -0.073 ns against 0.35 ns, partition inputs -0.387 ns against 0.10
ns, port registers -0.013 ns against 0.10 ns, each on the safe side).

Top
---

The top was laid out again from its tree step (its synthesis and placement are the eighth round's, on the
partition's tree-step abstract, which did not change), by ``make -o build/flow/bbr_band/views.done -o
build/flow/bbr_band/eco.done views-top`` on 9c03380 (05:34 to 07:11 UTC, 7 threads). It started while the
partition's repair stage was running again under make, so its tree step read the partition's views of the trial's
third pass: a mean clock arrival of 1.7987 ns at slow, 0.9332 ns at fast and 1.2463 ns at typical, against 1.7981,
0.9326 and 1.2458 ns in the views of the partition as signed off (the latency files' other figures differ by up to
0.031 ns in the latest register). A clean ``make views-top`` reads the signed-off partition's views and builds the
top's tree step again. The top's final GDS was merged after the partition's stage had ended, with the partition's
signed-off GDS.

The flow's stages took 10.9 minutes for the tree step, 11.7 for global routing with its repair (no overflow), 47.0 for
detailed routing (no router marker, and no antenna net after the flow's diode rounds) and 4.8 for the final report
and GDS. Setup after routing read +0.11 ns and hold +0.05 ns on the repair stage's extraction; the stage's one pass
(06:49 to 07:09 UTC) ended at setup +0.11 ns and hold +0.09 ns with no antenna net, so no second pass ran.

The top's first sign-off run (``signoff run signoff/bbr_top.toml --record`` on 9c03380, from 07:12 UTC) did not end.
At 07:31 UTC the kernel's out-of-memory killer stopped two of the DRC deck's four KLayout processes (9.5 and 11.3 GB
each), which ran beside the partition's DRC deck, the strict antenna check's KLayout session on the top's GDS and the
flat timing session, and the run ended with them at 07:31 UTC without a verdict or a report. Before it stopped, 23 groups had
passed, slack, clocks, electrical, antenna, routing, crossings, macros, gatesim and power among them. The two other
KLayout processes were left running without their parent and were stopped at 08:40 UTC. The whole run was started
again at 08:40 UTC with nothing else heavy on the machine.

The second run, ``signoff run signoff/bbr_top.toml --record`` on 9c03380 (08:40 to 11:40 UTC, alone on the machine),
ended ``SIGNOFF PASS`` with 30 groups: setup +0.111 ns at slow, hold +0.093 ns at fast, port skew 0.173 ns,
electrical 46 of 46, clocks 43 of 43, LVS 11 of 11, the DRC deck 3 of 3 (its two longest KLayout sessions 2 h 43 min),
levels, drop 0.56% VDD and 0.79% VSS, 377.23 mW, bench 17 of 17, mutants 30 of 30 and 19 of 20, coverage 99.54% and
99.04%. The top's hand-off (``scripts/handoff.sh bbr_top``, 11:40 UTC) gave ``HANDOFF PASS``.

Own checks and hand-off
-----------------------

``scripts/own_checks.sh`` ran in parts as the inputs came (07:14 to 08:24 UTC), on both repaired databases and, for
the flat checks, with the top's parasitics of the first sign-off run above, extracted from the same database before
that run ended:

==============  ========  ==========================================================================================
Check           Result    Figure
==============  ========  ==========================================================================================
flat_timing     pass      setup +0.047 ns at slow, hold +0.060 ns at fast, every mode
clock_tree      fail      insertion 3.445 ns, skew 0.526 ns at slow and 0.371 ns at fast; correlator macro 0's clock
                          0.151 ns ahead of its read-capture registers at slow against 0.15 ns (listed)
scan_chains     fail      chain 6's hop length 0.254 of a random order's against 0.25 (listed); 20 chains of 1,255 to
                          1,261 flops, 138 lockup latches
scan_flush      pass      three start states, through the top's ports, on the chain description of this round
bist_netlist    pass      faults singly and two at once, on both repaired netlists
fourstate       pass      31 control outputs known from 314.5 ns
latency         pass      10 cycles from strip-buffer address to output in every band
utilization     pass      54.91%
hold_classes    pass      every class on the safe side of its margin
antenna_strict  fail      3 gates inside the partition at 200.3 to 200.5 against 200 (listed)
scan_enable     fail      the tester's times met (lead 7.896 ns slow, 2.829 ns fast, against 10 ns; hold 0.723 ns
                          and 0.543 ns against 3 ns); the flat tree 16.914 ns against the flow's 16 ns (listed;
                          11:47 UTC, on the top's second sign-off run)
==============  ========  ==========================================================================================

The flat clock check first passed (07:22 UTC). Its case statement judged the correlator macros' upper lead under
the insertion pattern, which came first, so the 0.15 ns bound had never been applied; e60b26d puts the lead cases
first, and the check then failed on macro 0 at 0.151 ns (08:02 UTC). The seventh round's leads (0.077 to 0.130 ns)
were inside the bound, so its pass stands.

The strict antenna check's three gates are the input of the port buffer ``output745`` (200.5 on Metal1 and Metal2),
the input of ``u_warp/fanout1339`` (200.5 up to Metal4, its wire in the west column beside the banks) and the D pin
of ``g_bank[0].u_port/capture[58]`` from bank 0's read data (200.3 up to Metal5). The deck reports them in the
partition's cell, so they stand in each of its four copies. None lies at a partition's edge, and sign-off's antenna
group passes at both levels. The seventh round's gate inside correlator macro 2 is not among them.

The partition's hand-off (``scripts/handoff.sh bbr_band``, 07:36 UTC) gave ``HANDOFF PASS``, and the chain
description of both levels (``scripts/chain_description.sh``, 07:15 UTC) was written for the scan flush.
``latency`` passed on the RTL (10 cycles in every band).

CI
--

``.ci/run`` with an empty ``HOME`` on clean clones passed on commit 419d84f (22 minutes 7 seconds, beside the top's
first sign-off run and the own checks) and on commit e60b26d (24 minutes 13 seconds, beside the top's sign-off).

Left open
---------

* Correlator macro 0's clock lead is 1 ps over the plan's window at slow (flat clock check).
* Chain 6's hop length (0.254 against 0.25) needs a new placement.
* The strict antenna check's three gates inside the partition.
* The placement stage's long-wire repair leaves buffers on bank crossings in the side columns; a listing on the
  repaired partition found at least 40 before it stopped on an unconnected pin. The repair stage moves only those on
  paths with less than 0.1 ns of setup slack. The placement stage was not changed.
* The scan enable bound is not split between the levels; release 1.1 has not run.
