Fifth closure round
===================

This round took the top's last setup miss of the fourth round (the butterfly's product, -0.161 ns at 4 endpoints)
at its cause, let latches join clock leaves, put the top's repair stage into the chain, and tried the release bars
on the signed-off partition. The partition was also rebuilt from an empty build folder by the flow of this round, to
learn whether the committed chain reproduces its sign-off. None of these runs is the release run: each is named
below with its commit, and the top was built around the fourth round's repaired partition.

Changes
-------

=========  ======================================================================================================
Commit     Change
=========  ======================================================================================================
d92ed02    The butterfly registers its partial products and sums them in the next cycle (runs/rtl_freeze.rst);
           latches join clock leaves like registers; the top's repair stage feeds its sign-off, views and hand-off.
68e35cb    ``make signoff RELEASE=1`` applies the release bars in place of recording.
ba5e44d    The ``replan_update`` case kills partition mutant 97 (runs/verification.rst).
075bafb    Repair stage: a round that leaves its load violations with hold met ends the loop. Partition grid:
           sixteen cuts a level in the rails' via stacks under the straps.
06cd019    Repair stage: the incremental global route may leave overflow for detailed routing to clear.
922fcf3    Repair stage: guides marked congested are written again unmarked.
ad36990    Repair stage: clock nets over the fanout limit are split under buffers of the driver's cell.
=========  ======================================================================================================

Partition
---------

The fourth round's repaired partition, with the configuration of commit 3326df7, passed the release bars:
``signoff run signoff/bbr_band.toml --release`` ended ``SIGNOFF PASS`` with 30 groups passing and frozen, rebuilt,
levels and faults not applicable (20:29 to 20:53 UTC). Its record check compared 20 figures with runs/signoff.csv
and passed.

``make signoff-band`` on commit 68e35cb from an empty build folder (20:43 to 22:36 UTC) rebuilt the partition: flow 37.4 minutes on 8
threads, repair stage 21 minutes (23 hold buffers, 15 antenna nets mended with 16 diodes), views, then
``signoff run --record``. It ended ``SIGNOFF FAIL`` with 28 groups passing and one failing::

    FAIL  ir           1 of 2 items passed, 1134 s
            fail drop/VSS: 0.3095 % (at most 0.3), 3.71 mV at clkbuf_leaf_448_clk_regs (845.04, 1622.01)

Setup was +0.098 ns, hold +0.098 ns at fast, power 75.79 mW, and the DRC deck passed 3 of 3 in 52 minutes. The
fourth round's partition had 0.291% with the same grid, so the grid's margin was 3% and the rebuilt placement used
it up. In sign-off's voltage map the worst row reads 1.77 mV directly under its VSS strap (x = 778 to 806 um) and
3.71 mV 50 um east of it, so about half of the drop lies in the rail's via stack under the strap, which had eight
cuts a level. Commit 075bafb gives it sixteen.

``make signoff-band`` on commit 075bafb, again from an empty build folder (22:15 to 00:50 UTC beside the top's runs),
built the partition with the sixteen cuts and signed it off: ``SIGNOFF PASS``, 29 groups passing, none open.

==========================  ======================  ======================  ======================
Figure                      fourth round            68e35cb                 075bafb
==========================  ======================  ======================  ======================
drop, VDD and VSS           0.194%, 0.291%          0.191%, 0.3095%         0.17%, 0.259%
setup at slow               +0.082 ns               +0.098 ns               +0.116 ns
hold at fast                +0.100 ns               +0.098 ns               +0.069 ns
power                       75.75 mW                75.79 mW                76.26 mW
cells, utilization          64,182, 54.81%          64,385, 54.94%          64,408, 54.96%
repair stage                24 hold buffers,        23 hold buffers,        34 hold buffers,
                            18 diodes               16 diodes               20 diodes
mutants (all, control)      28/30, 17/20            28/30, 17/20            28/30, 18/20
DRC deck                    3 of 3                  3 of 3                  3 of 3
==========================  ======================  ======================  ======================

``signoff run signoff/bbr_band.toml --release`` on the same database (00:58 to 01:17 UTC) ended ``SIGNOFF PASS``
with 30 groups passing, its record check comparing the figures that the run before had recorded.

The flow took 67.4 minutes and the repair stage 16 on the loaded machine, and the sign-off run 69 minutes, its DRC
deck 69 of them. The control draw's survivors are 102 and 105, and the full draw's 2 and 10, which runs/verification.rst
shows no port can see. This partition is not the one inside the top of this round, which holds the fourth round's.

Top
---

The top was built by ``make signoff-top`` on commit d92ed02 around the fourth round's repaired partition (its
database, GDS and sign-off report copied into the build folder, and its views written again from that database).
The partition's targets were held out of make's rebuild with ``-o``, so this is a trial and not a chain run.

==========================================  =====================  =====================
Figure                                      fourth round           this round
==========================================  =====================  =====================
setup after placement (ideal clocks)        -0.042 ns              +0.003 ns
setup after global-route repair (margin     -0.508 ns              -0.085 ns
0.3 ns)
worst endpoint there                        ``product_sum_3[31]``  ``re_low_p[23]``
setup on sign-off-style extraction, routed  not read               -0.02 ns
==========================================  =====================  =====================

The routed database before the repair stage, signed off with ``signoff run signoff/bbr_top.toml --record`` (its
configuration pointed at the base database, 22:47 to 23:46 UTC, stopped in its DRC deck to free the machine for the
repaired database's run), passed 25 groups, LVS, the drop (0.64% VDD, 0.82% VSS) and the gate-level simulation
among them, and failed two::

    FAIL  electrical   31 of 46 items passed
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_apb_clk/X 16 (at most 8)
    OPEN  slack        95 of 99 items passed
            fail setup/func/slow_1p08V_125C: -0.016643 ns (at least 0), u_apb_regs/u_handshake/dst_request[1]$_DFFE_PP_/Q
            to u_model/g_queue[1].g_entry[0].u_gate/u_cell/GATE; 1 of 16316 endpoints miss

The butterfly no longer appears among the failing endpoints. The tree builder had left out the middle levels of the
APB tree (path depth 2 against 4 in the fourth round), so its root drove sixteen buffers, and the one setup miss is
a queue clock gate's enable behind a ``sg13g2_nand2_2`` driving 184 fF at 0.91 ns of slew.

The repair stage then failed three times on this top, each time at a different step, and each cause was fixed in
the stage itself:

==========  ========================================================  ==============================================
Attempt     Stop                                                      Fix
==========  ========================================================  ==============================================
1           RSZ-0074 in the second load repair round, on a net whose  a round that leaves its load violations with
            global route predated its hold buffer                     hold met ends the loop (075bafb)
2           GRT-0116 in the incremental global route (one Metal2      the incremental route may leave overflow
            edge over)                                                (06cd019)
3           DRT-0352, input guides congested                          guides marked congested written again
                                                                      unmarked (922fcf3)
4           none; APB tree root split under two buffers, 35 hold      clock nets over the fanout limit split
            buffers, 206 nets routed again, no router marker, no       (ad36990)
            antenna net
==========  ========================================================  ==============================================

The fourth attempt took 22 minutes. Its extraction before the repair read -0.02 ns setup and +0.02 ns hold; after
sizing and hold repair it read +0.14 ns and +0.10 ns. ``signoff run --only slack,electrical,antenna,clocks,
routing,placement`` on the repaired database (23:33 to 23:38 UTC) passed placement, antenna, electrical (46 of 46),
clocks and routing, with setup +0.1295 ns and hold +0.0792 ns in every mode. Its slack group failed only because
the pending row for the top's slack had nothing left under it; the row is removed.

The whole run on the repaired database, ``signoff run signoff/bbr_top.toml --record`` (23:46 to 02:22 UTC, with the
pending row for the top's slack removed), ended ``SIGNOFF FAIL`` with 29 groups passing, the DRC deck (3 of 3, 9,366
s), LVS, slack, electrical, drop (0.64% VDD, 0.82% VSS), power (377.74 mW), gate-level simulation and mutants (30 of
30, 20 of 20) among them. Extra run 5 lists 10 ``M2.d`` at the partitions' north pins, which the verdict does not
count, as in the fourth round (11). One group failed::

    FAIL  levels       0 of 1 items passed, 0 s
            fail bbr_band: build/signoff/bbr_band/report.json says PASS, but changed since: rtl/bbr_corr_bfly.sv,
            rtl/bbr_corr_seq.sv

The partition report beside the top is the fourth round's, and the partition's RTL set holds every file of rtl/, so
the butterfly's change makes it stale although the partition's netlist does not change. The run recorded its
figures in runs/signoff.csv.

==========================================  =======================  =======================
Figure                                      fourth round             this round, repaired
==========================================  =======================  =======================
setup at slow                               -0.161 ns, 4 endpoints   +0.130 ns
hold at fast                                met                      +0.079 ns
drop, VDD and VSS                           0.52%, 0.74%             0.64%, 0.82%
electrical                                  pass                     pass (APB root split)
cell area                                   1,058,156 um2            1,067,431 um2
==========================================  =======================  =======================

Flat checks
-----------

``scripts/own_checks.sh`` ran on both levels' sign-off netlists and parasitics: the top's repaired database of this
round and the fourth round's repaired partition, which the top holds (23:53 to 00:58 UTC). It ended ``own checks
OPEN``, 1 of 9 failing and listed.

==============  ========================================================================================  ======
Check           Result                                                                                    Status
==============  ========================================================================================  ======
flat_timing     setup +0.072 ns at slow, hold +0.079 ns at fast, every mode (-0.161 ns in the fourth      pass
                round)
clock_tree      skew 0.521 ns at slow and 0.324 ns at fast, insertion 3.350 ns, every mode (0.718 ns      open
                before); correlator macro leads -0.008, -0.003, -0.031 and +0.069 ns at slow against
                -0.02 to +0.15 ns, so macro 2 misses the window by 0.011 ns
scan_chains     20 chains, 25,128 flops, 1,256 or 1,257 a chain (0.05% over the mean), 138 lockup         pass
                latches
scan_flush      three start states through the top's ports (zero delay)                                   pass
fourstate       all 31 control outputs known from 314.5 ns                                                pass
bist_netlist    BIST from the TAP with planted faults, singly and two at once, 10,247 cycles (zero delay) pass
utilization     54.79% (the fourth round's partition)                                                     pass
latency         10 cycles in every band, 11 runs named                                                    pass
hold_classes    every class within its margin                                                             pass
==============  ========================================================================================  ======

The flat skew closed on this build's tree, whose trunk stage was chosen again at the tree step. No lockup latch was
left on a branch there, so the new rule for latches did not act in this build. Macro 2's lead is the share step's
estimate (-0.021 ns at the tree step) moved 0.010 ns by routing.

Not run or left open
--------------------

- The top was built around the fourth round's partition, not the partition of commit 075bafb, and with ``-o`` on
  the partition's targets, so neither level's figures here come from one chain run. Release 1.1 is the clean run.
- The top's repair stage of commit ad36990 ran once to its end on this top. The partition's run used the stage of
  commit 075bafb.
- Correlator macro 2's clock lead (-0.031 ns at slow) is open in signoff/pending.
- The top's levels check failed on the stale partition report of the fourth round; no partition run on the
  butterfly's RTL stands beside this top.
- The replan_update case's release timing (180 cycles) was set with a probe on the RTL (runs/verification.rst); a
  latency change in the warp can make it pass on the mutant again.
- The hand-off (``make handoff``) was not rebuilt from this round's databases; the scan chain description that the
  own checks read was written by ``scripts/chain_description.sh`` alone.
- The top's sign-off on its database before the repair stage was stopped in its DRC deck.
