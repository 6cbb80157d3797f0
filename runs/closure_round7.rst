Seventh round: the top on the repaired partition
================================================

This round laid the top out again from its tree step on the partition's views after the clock repeater step, so that
both levels hold the same partition, and signed both levels off. The partition is the sixth round's: its inputs did not
change, so make rebuilt none of its stages. Four changes came in:

=========  ======================================================================================================
Commit     Change
=========  ======================================================================================================
7c27cf4    Top tree step: a first form of the correlator macros' clock lift (one level up the capture branch,
           decided before the tree step's repair). Its run was stopped in global routing when the tree step's log
           showed macro 0 kept at a lead of 0.007 ns, the sixth round's figure before its -0.029 ns after routing.
290880c    Top tree step: the lift after the repair, on the capture branch or one level up it, with the buffer's
           own cell or a smaller one, wherever the lead lies nearest the middle of the plan's window
           (flow/bbr_top/macro_lift.tcl); utilization.tcl reads the repaired partition by default.
5b83d83    Constraints: ``scan_in`` is a false path outside shift at the top, as ``scan_out`` already was, by the
           equivalence that sign-off proves with ``scan_en`` at 0. Own checks: ``antenna_strict``, the kit's
           antenna deck without the credit that a diode joined only by a higher metal gives
           (runs/flow_checks.rst).
f389379    Sign-off configuration: ``scan_in`` outside shift is a listed crossing with the same reason.
=========  ======================================================================================================

The partition's views were written one corner a session, as they have been since the views step was written
(``make views-band``: one ``run`` of flow/abstract.tcl each for slow, fast and typ); the fast view's clock-to-output
and latency are the fast corner's (mean clock arrival 0.975 ns fast against 1.850 ns slow).

Partition
---------

``make signoff-band`` (``signoff run signoff/bbr_band.toml --record``, 15:30 to 16:41 UTC, in the worktree of commit
7c27cf4, whose partition inputs are those of 290880c) ended ``SIGNOFF PASS`` with 29 groups passing and none open, on
the repaired database of the sixth round. Every figure equals the sixth round's run on 4cb11e9, and runs/signoff.csv
was written with the same values: setup +0.206 ns at slow, hold +0.085 ns at fast, port skew 0.344 ns, drop 0.183%
VDD, power 76.55 mW, cell area 898,320 um2, DRC deck 3 of 3 (72 minutes for the whole run).

Top
---

``make views-top`` on commit 290880c (15:58 to 17:40 UTC, 7 threads) rebuilt the top from its tree step, on the
partition's views of the repair stage with repeaters (mean clock arrival at slow 1.8501 ns). Stage times: tree step
12.7 minutes, global routing 7.6 (no overflow), detailed routing 53.2 (no marker; one antenna repair round with one
diode), final report and GDS 3.9, repair stage 22.6 with its two extractions, views 1.3: 101 minutes.

The lift set each correlator macro's clock buffer one level up its capture registers' branch, as sg13g2_buf_4:

==========  ==============================  ==========================  ==========================================
Macro       registers' branch (buf_8)       kept                        after routing, sign-off's extraction
==========  ==============================  ==========================  ==========================================
0           0.007 ns                        0.121 ns                    0.077 ns slow, 0.032 ns fast
1           -0.013 ns                       0.089 ns                    0.101 ns slow, 0.048 ns fast
2           -0.013 ns                       0.088 ns                    0.103 ns slow, 0.043 ns fast
3           -0.002 ns                       0.120 ns                    0.130 ns slow, 0.056 ns fast
==========  ==============================  ==========================  ==========================================

The first two columns are the tree step's estimates at slow; the last is the own clock_tree check. The plan's window
is -0.02 to 0.15 ns.

The repair stage (17:16 to 17:38 UTC) put in 12 hold buffers, routed 52 nets again and left no router marker; on its
own extraction setup read +0.07 ns and hold +0.10 ns. After its reroute one antenna net remained, ``pwdata[24]``,
which its one diode did not mend (below).

``make signoff-top`` (``signoff run signoff/bbr_top.toml --record``, on commit 290880c from 17:40 UTC, with nothing
rebuilt) on the repaired database, beside the own checks:

==========================  ==============================================================================
Group                       Result
==========================  ==============================================================================
antenna                     fail: ``pwdata[24]`` on Metal2 at ``wire12903/A``, ratio 689.32 against 200
crossings                   fail, 15 of 19: 20 crossings from ``scan_in`` in func, capture, bist and tap with
                            no entry, since the new false path makes ``scan_in`` an untimed input there
slack                       99 of 99
electrical, clocks          46 of 46, 43 of 43
routing, placement, grid,   pass
sdc, constrained, macros,
exceptions, corners
bench, coverage, mutants    17 of 17; pass; pass
gatesim, equiv, rtl, lvs    24 of 24; pass; pass; 11 of 11
power, ir                   pass (drop 0.55% VDD and 0.86% VSS, from the drop tool's logs)
DRC deck                    3 of 3, 0 counted (the deck ended 166 minutes into the run); its extra rule
                            table lists 10 M2.d markers at the partitions' north pins, as the fourth round's
                            did, and the run counted none of them
==========================  ==============================================================================

The run ended at 20:25 UTC with ``SIGNOFF FAIL``: 28 groups passed and antenna and crossings failed. Slack was
+0.0716 ns setup at slow and +0.0867 ns hold at fast, power 381.39 mW, drop 0.864%, LVS 11 of 11, mutants 30 of 30
and 18 of 20, coverage 99.54% and 99.04%. Levels passed: the top now holds the partition that the partition's own
sign-off judged.

The crossings entry for ``scan_in`` (f389379) was checked by ``signoff run signoff/bbr_top.toml --only crossings``
on the same database (18:09 UTC): 20 of 20, ``SIGNOFF PARTIAL``. Then ``signoff run signoff/bbr_top.toml --only``
with every group but the DRC deck, on commit 1c36046 and the same database (20:33 to 20:52 UTC), passed 28 groups,
crossings among them, with antenna open on its row in signoff/pending: ``SIGNOFF PARTIAL``. The whole run has not
been repeated with the entry.

The antenna net is one of the APB bus wires. The bus ports stand on the south edge and their buffers north of the
partitions, so each bus wire runs about 2.5 mm up the 25 um channel between ``u_band1`` and ``u_band2``, on Metal2 or
Metal4. The router put ``pwdata[24]`` on Metal2. Five diodes stand beside its buffer, but the flow's checker counts
them only from Metal3 on (its limit on that net is 200 on Metal2 and 201,540 from Metal3), so on Metal2 the wire
reaches the gate unprotected. The sixth round's top, routed from the same placement, passed. Two trials on a copy of
the repaired database (not kept): routing the net again gave it a clean route but moved the break to ``pwdata[13]``
(695.68); the router's jumper repair (``repair_antennas -jumper_only``) on the routed net found the violation and
inserted nothing. The next step is in the top's global-route stage, before detailed routing: a jumper or a diode
joined on Metal2 for the bus wires in the channel.

Own checks
----------

``scripts/own_checks.sh build/signoff/own7`` on both levels' repaired databases with sign-off's extraction (17:45 to
19:33 UTC, beside the top's sign-off run), the scan chain description written first by
``scripts/chain_description.sh`` in place of the hand-off; ``antenna_strict`` again alone after its mend
(``build/signoff/own7b``, 19:36 to 20:14 UTC):

==============  ======  =========================================================================================
Check           Result  Figure
==============  ======  =========================================================================================
flat_timing     pass    setup +0.072 ns at slow in func, capture, bist and tap; hold +0.070 ns at fast
                        (``u_model/g_port[1].offset_u[11]`` into ``u_band1``)
clock_tree      pass    skew 0.555 ns slow and 0.403 ns fast, insertion 3.550 ns; macro leads 0.077 to 0.130 ns
                        slow and 0.032 to 0.056 ns fast
scan_chains     fail    1,254 to 1,261 flops, 138 lockups; chain 5's hop length 0.271 of a random order's
scan_flush      pass    3 start states, 52,752 bits, 20 captures predicted, scan_en by the protocol's times
scan_enable     fail    lead 8.185 ns slow and 2.993 ns fast, hold 0.618 ns and 0.407 ns, against the
                        protocol's 10 ns and 3 ns; the flat tree 17.304 ns from the port at slow, 1.304 ns over
                        the flow's 16 ns (run again alone once the top's report existed, 20:26 UTC)
fourstate       pass    31 control outputs known from 314.5 ns
bist_netlist    pass
utilization     fail    55.04% against 54% +/- 1 (the sixth round's partition)
latency         pass    10 cycles in every band, 11 runs named
antenna_strict  fail    10 gates on 3 nets: ``pwdata[24]`` 689.8, a gate inside correlator macro 2 246.8, one in
                        the strip 200.6. Its first run stopped without a report (a relative path, mended)
hold_classes    pass    bank inputs -0.065 ns, partition inputs -0.277 ns, port registers -0.022 ns
==============  ======  =========================================================================================

The flat setup and the clock tree pass for the first time. The flat setup's worst path is now inside the top's APB
handshake (``dst_request[42]`` to ``src_response[22]``), with the scan input's paths outside shift false.

Hand-off
--------

The hand-off was written at 20:26 UTC by the commands of ``make handoff`` run outside make (``scripts/handoff.sh``
at each level, then the chain and BIST descriptions), once the top's report existed: ``HANDOFF PASS`` at both levels
(14 and 15 files), ``CHAIN DESCRIPTION PASS``, ``BIST DESCRIPTION PASS`` (24 macro ports on 20 macros, 242 status
bits). It carries the top that failed its antenna group.

CI
--

``.ci/run`` with an empty ``HOME`` on clean clones passed on commit 290880c (20 minutes 56 seconds) and on commit
98e3d4e (19 minutes 48 seconds), each beside the round's runs.

Noticed and left
----------------

- The top's antenna net comes from where the bus ports stand (south edge) and where their buffers stand (north of the
  partitions). Which bus wire the router puts on Metal2 in the channel is chance; the sixth round's top had none.
- The strict antenna check flags an input gate inside correlator macro 2 at about 245 in both rounds. The macro's view
  carries no antenna figures, so neither the flow's repair nor sign-off's antenna group sees it.
- The top's whole sign-off run has not been repeated with the ``scan_in`` crossing entry; every group but the DRC
  deck has, on the same database.
- The scan enable tree's bound is still not split between the levels. Splitting it needs the partition laid out again.
- The first form of the macro clock lift (7c27cf4) decided on the tree step's estimates before the repair, where one
  level up read 0.14 to 0.16 ns; after the repair the same move read 0.12 to 0.14 ns. The kept form decides after the
  repair.
