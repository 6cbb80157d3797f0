=========================
Clock tree across levels
=========================

Sign-off judges each level's own registers; the specification's limits (insertion at most 5.1 ns and skew within
0.7 ns at every flop and macro clock pin) hold flat across both levels, so ``scripts/flat_sta.sh clock_tree``
links the top's netlist with the partition's in all four places, reads each level's parasitics (the partition's
once for each copy) and reports the late arrival of the clock's rising edge at every flop, latch and macro clock
pin, one corner a session, in every mode.

Development run
===============

The script was first run on the top's clock-tree database of the first tree (placement estimates, 100 um between
buffers) and the first routed partition with sign-off's extraction. Every mode gave the same clk figures (24,513
sinks in func, 24,601 in shift and capture, where the APB registers move onto clk)::

    corner  clock  earliest  latest  mean   skew   worst pin slew
    slow    clk    3.813     5.122   4.426  1.309  0.411
    fast    clk    1.919     2.755   2.287  0.836  0.390
    slow    pclk   3.514     3.792   3.551  0.278  0.411
    slow    tck    4.252     4.566   4.382  0.315  0.164

The latest sinks are the correlator macros of the top and the correlator's registers; the earliest are partition
registers. Both limits are missed. The partition alone already spreads its own sinks over 0.61 to 0.69 ns at the
slow corner (banks at 2.16 ns, the warp's gated registers at 2.56 ns on the clock-tree database), and the top's
tree, balanced at the slow corner only, lands its registers about 1.3 ns after the partitions' at that corner and
about 0.4 ns before them at the fast corner, because the top's latency is mostly cell delay (the root's delay
chain) and the partition's path holds more wire.

The script was seen to fail on bad inputs: a top netlist without ``u_band2``, a partition netlist that leaves 48
drivers without parasitics, a missing SPEF, a constraint naming a port that does not exist, and a limit on
insertion lowered below the measured figure.

What a designed tree needs
==========================

- a partition tree with its gated branches and banks balanced within about 0.2 ns, so that most of the 0.7 ns is
  left for the levels;
- a top trunk on upper metal with few, large buffers from the north edge centre to the four partition pins and
  to the top's branches, so that the top's latency is mostly wire like the partition's and the corners track;
- the correlator macros on an earlier branch than the registers that capture their read data.

None of these was built in this pass; the tree builder's own trees stand at both levels.

Designed steps at RTL freeze
============================

The trees of the rebuild keep the tree builder for the leaves and add three steps that find their sinks by query:

- the partition's tree is built for Metal5 wires and routed on Metal4 to TopMetal1 with 200 um between buffers
  (``flow/bbr_band/clock_layers.tcl``); the registers' mean arrival at the tree step fell from 2.37 ns to 1.77 ns
  (slow corner, placement estimates), and the partition's view gives 1.533 ns at slow and 0.743 ns at fast;
- each bank's and correlator macro's clock pins move up their branch to the buffer nearest the registers' mean less
  a planned lead, 0.40 ns for the banks and 0.30 ns for the correlator macros (``flow/clock_lead.tcl``). The
  banks reached 0.11 to 0.37 ns, the correlator macros 0.07 to 0.32 ns, since a pin can only move to a buffer of
  its own branch;
- the top balances each partition's clk pin so that its registers land on the top's registers' mean, moving the
  pin up its branch or placing delay cells ahead of a buffer at the pin (``flow/bbr_top/clock_balance.tcl``). At
  the tree step the four partitions' registers came within -0.07 to +0.10 ns of the top's mean of 3.215 ns.

===================================  =========================  =========================
Slow corner, tree step, estimates    first pass                 rebuild
===================================  =========================  =========================
partition registers' mean            2.37 ns                    1.77 ns
top registers' mean                  not recorded               3.215 ns
partitions' registers to the top's   about 1.3 ns early (flat)  -0.07 to +0.10 ns
===================================  =========================  =========================

On the routed levels, ``scripts/flat_sta.sh clock_tree --from flow --modes func`` gave::

    mode     corner clock   sinks   earliest     latest       mean     skew      slew
    func     slow   clk     24945      3.160      4.365      3.900    1.205     0.828
    func     fast   clk     24945      1.463      2.213      1.902    0.750     0.706

Insertion is within 5.1 ns. The skew fell from 1.536 ns to 1.205 ns at the slow corner but rose from 0.503 ns to
0.750 ns at the fast corner, and both miss 0.7 ns. The earliest sinks are the correlator macros moved ahead of their
registers (3.160 ns), the latest the bank-0 port registers of ``u_band1`` (4.365 ns): the partition pins were
balanced on placement estimates of the top and the partition's view from its tree step, and the routed partition
pins landed later than estimated. The other modes were not run. The routed partition showed that a moved bank clock pin at the end of a long tree wire breaks the slew limit (0.92 ns at
bank 3), which the repair stage now buffers; a trunk of placed buffers, rather than moved pins, is the step still
to be built.

Designed trees
==============

The third attempt replaces the pin moves and delay cells with trees built to one target arrival per corner, the
mean arrival of the top's registers, with every sink of both levels within 0.15 ns of it at slow and 0.10 ns at fast
at the tree step (plan, section Clock tree).

- Partition: the tree builder clusters macro sinks within 50 um (``CTS_ARGS``); with its default of 1,569 um one
  leaf had spanned three banks, and that leaf's wire put the bank clock pins 1.24 ns after their capture registers
  at sign-off (setup -0.120 ns on ``A_DOUT`` to ``capture``, hold -0.199 ns fast on ``A_DIN``, on the first route of
  this attempt). One buffer 14 um beyond each bank drives both of its clock pins (``flow/macro_clock.tcl``), and no
  bank takes a lead.
- Top: the partitions' ``clk`` pins leave the tree builder's net before the tree and hang afterwards on a trunk of
  placed ``sg13g2_buf_16`` cells (``flow/bbr_top/clock_trunk.tcl``): a chain at the port, one buffer above the middle
  channel, one above each outer channel and one at each pin, 573 um from its branch buffer. Without the pin buffers
  a branch buffer drove two pins over 573 um at 0.44 ns of slew, and that stage was 0.62 times as fast at the fast
  corner as at the slow one against about 0.45 for the rest of the tree, so the corners could not both be met. The
  top's own tree and the trunk each take the chain stage that puts the partitions' registers nearest the top's mean
  at both corners; the correlator macros have one buffer each for their four clock pins, and the test clock mux
  input is checked against the APB registers' branch.

Tree step of the partition (placement estimates, all clock sinks of ``clk``, flow of this attempt)::

    corner  sinks  mean   earliest          latest            1% to 99%
    slow    4454   1.771  1.612 (-0.159)    1.956 (+0.185)    1.635 to 1.874
    fast    4454   0.742  0.671 (-0.071)    0.870 (+0.128)    0.680 to 0.816

The banks land at +0.008 to +0.183 ns from the registers' mean (bank 1 is the late one). Most sinks are inside the
window; the extremes are a warp shadow register (-0.159 ns), bank 1's clock pins (+0.185 ns) and the input packer's
word registers and bank 0's capture registers at the fast corner (+0.128 ns).

Tree step of the top. The first trunk was balanced with the partition's tree-step latency (1.529 ns slow, 0.743 ns
fast) and chose tree stage 3 (-0.008 ns slow, +0.051 ns fast). The routed partition's views then gave 1.910 ns and
1.020 ns, 0.38 and 0.28 ns more, so the trunk is balanced with the routed latency and the top's tree step waits for
the partition's views. With it (flow of commit ba3b50a)::

    trunk stage  tree stage  partitions' registers from the top's mean
    0            6           +0.088 ns slow   +0.204 ns fast
    0            7           -0.007 ns slow   +0.162 ns fast
    0            8           -0.101 ns slow   +0.121 ns fast   (chosen, 1.21 of the window)
    0            9           -0.196 ns slow   +0.079 ns fast
    0            11          -0.386 ns slow   -0.004 ns fast

No stage meets both windows. The routed partition's latency scales by 0.53 from the slow corner to the fast one,
and a chain stage by 0.44, so each stage that moves the slow difference by 0.095 ns moves the fast one by only
0.042 ns. Closing both needs delay on the top's side that scales like the partition's tree (its wire share), or a
partition tree with less wire delay; neither was built in this attempt.

On the first trunk the top's clk registers lay between 2.192 and 2.352 ns at slow from 5% to 95% (mean 2.30 ns).
The correlator macro clock pins land +0.05 to +0.25 ns after the registers' mean, and the test clock mux input
was already on its target (2.085 ns against 2.108 ns). The 456 partition inputs took 26 delay cells for 0.35 ns of
hold slack at both corners.

This third attempt at the flat skew has been judged at the tree step only: the top built on it stopped in global
routing (runs/bbr_top_route.rst), so the flat check on the routed levels (``scripts/flat_sta.sh clock_tree``, every mode and
both corners) has not been run on it.

Third round: trunk by flat spread
=================================

The tree step is now judged by the flat spread of every sink of both levels (plan, section Clock tree). The trunk's
stage is chosen from the top's own sinks (registers, latches and the correlator macros' clock pins of ``clk``,
estimated after the tree) and from each partition pin plus the partition's earliest and latest sink, which its timing
view's latency file now carries; the choice is the stage whose larger corner's spread is smallest, ties going to the
smaller spread at the other corner. The sinks behind the test clock mux (the APB registers and the lockup latches on
that branch) are left out of the sweep, because the mux input is tapped onto the target afterwards; with them in,
one lockup latch at 0.70 ns (fast) held the fast spread at 0.81 ns for every stage.

Why the partition's tree-step view and the flow's tree-step report differed (1.529 against 1.771 ns at slow):
``scripts/latency_probe.tcl`` on the partition's tree-step database gives the mean register arrival with and
without the flow's ``set_driving_cell`` on the ``clk`` port::

    corner  view (no driving cell)  flow (sg13g2_buf_4 on clk)  difference
    slow    1.5273 ns               1.7690 ns                   0.2417 ns
    fast    0.7412 ns               0.8186 ns                   0.0774 ns

The ``sg13g2_buf_4`` drives the tree root's 248 fF, slowly at the slow corner. The view leaves the driving cell out on
purpose: at the top the pin is driven by the trunk's own pin buffer, whose delay the top's timing counts.

The top was balanced against the routed partition of flow 6d4532c (1.910 ns slow, 1.020 ns fast; earliest and latest
1.660 and 2.140 ns at slow), whose mean is within 5 ps of the partition routed in this round (1.915 ns, 1.023 ns).
The sweep (flow of commit 0d23c5f, estimates)::

    tree stage  partitions from the top's mean   flat spread slow   flat spread fast
    6           +0.090 ns slow  +0.228 ns fast   0.481 ns           0.461 ns
    7           -0.009 ns slow  +0.185 ns fast   0.481 ns           0.418 ns
    8           -0.107 ns slow  +0.142 ns fast   0.481 ns           0.374 ns   chosen
    9           -0.205 ns slow  +0.099 ns fast   0.554 ns           0.331 ns

From stage 6 to 8 the slow spread is the partition's own routed range, 0.48 ns, so no stage reaches 0.45 ns.

Tree-step flat check (``scripts/flat_sta.sh clock_tree --max-skew 0.45``; top ``4_cts.odb`` on the flow's
placement estimates written by ``flow/estimate_spef.tcl``; partition ``6_final.odb`` of flow 6d4532c with that
run's sign-off parasitics ``build/signoff/bbr_band/parasitics/CORNER*.spef`` in all four places). Every mode gave the
same clk figures::

    corner  sinks   earliest  latest   mean    skew    largest clock-pin slew
    slow    24992   2.544     3.065    2.799   0.521   0.188 (a bank-0 capture register of that partition)
    fast    24992   1.194     1.544    1.348   0.350   0.134

The slow spread misses 0.45 ns. Its ends are both in the partition: a filter register that the tree builder left on
a branch (2.544 ns) and bank 3's clock pins behind their buffers (3.065 ns). The correlator macros lead their
capture registers by 0.051 to 0.114 ns at slow.

Routed flat check on the routed levels of this round (``scripts/flat_sta.sh clock_tree``; top ``6_final.odb`` of flow
0d23c5f with the top's sign-off parasitics, partition ``layout/final.v`` of its sign-off run on flow 0d23c5f with
that run's parasitics in all four places)::

    mode      corner  clk sinks  earliest  latest   mean    skew    slew
    func      slow    24992      2.633     3.579    3.081   0.945   0.077
    func      fast    24992      1.223     1.791    1.455   0.568   0.040
    shift     slow    25080      2.633     3.579    3.082   0.945   0.077
    capture   slow    25080      2.633     3.579    3.082   0.945   0.077
    bist, tap slow    24992      2.633     3.579    3.081   0.945   0.077
    (fast: 0.568 ns in every mode)

Insertion is within 5.1 ns (3.579 ns). The skew misses 0.7 ns at slow by 0.245 ns, and the correlator macros lead
their capture registers by -0.087 to +0.165 ns at slow against 0 to 0.15 ns. Both ends are the partition's again:
the latest sinks are banks 0 and 1's clock pins (3.55 to 3.58 ns), which arrive about 0.35 ns after the
partition's registers behind their own buffers, and the earliest are the four registers left on branch nets and
two lockup latches (2.63 to 2.69 ns). This third designed attempt at the flat skew misses; the miss stays in
signoff/pending with these figures. The fixes for the next partition build are in the tree step: the bank buffer
fed from the tree level that puts the bank on its capture registers (``macro_clock_lead`` with no lead), and a leaf
buffer of its own for a register with no leaf nearby, as the top already does. A partition build with the first of
them (and delay cells to 0.35 ns at the bank inputs) reached detailed routing in this session and was stopped for
memory while the top's deck runs were on the machine, so it is not measured and the change is not in the flow.

Release run
===========

The release run (runs/release.rst) took the first of those fixes into the partition: each bank's clock buffer is
fed from the tree level that puts the bank on its read-capture registers (``macro_clock_lead`` with no lead; at
the tree step only bank 1 moved, from 0.205 to 0.013 ns after its registers' mean). The second (a leaf buffer of
its own for a partition register on a branch) was not made. The top was balanced on that run's routed partition
(views: slow 1.875 ns mean, 1.622 to 2.364 ns; fast 0.993 ns, 0.850 to 1.377 ns) and chose the top's tree stage 9
with the trunk at stage 0, for an estimated larger flat spread of 0.745 ns, which is the partition's own slow range
(runs/bbr_top_route.rst, release run).

Routed flat check (``scripts/flat_sta.sh clock_tree``; both levels' sign-off layouts of the release run with their
sign-off parasitics, the partition's in all four places)::

    mode      corner  clk sinks  earliest  latest   mean    skew    slew
    func      slow    24992      2.832     3.707    3.172   0.875   0.081
    func      fast    24992      1.367     1.898    1.509   0.532   0.038
    shift     slow    25080      2.832     3.707    3.173   0.875   0.081
    shift     fast    25080      1.367     1.898    1.509   0.532   0.038
    capture   slow    25080      2.832     3.707    3.173   0.875   0.081
    capture   fast    25080      1.367     1.898    1.509   0.532   0.038
    bist, tap slow    24992      2.832     3.707    3.172   0.875   0.081
    bist, tap fast    24992      1.367     1.898    1.509   0.532   0.038

Insertion is within 5.1 ns (3.707 ns). The skew misses 0.7 ns at slow by 0.175 ns (0.945 ns in the third round) and
meets it at fast. Both ends are again inside the partitions: the latest sinks are u_band1's BIST and bank-0 port
registers (3.706 to 3.707 ns), on bank 0's branch, which the routed extraction reads 0.20 ns slower than the
estimate (runs/bbr_band_route.rst, release run); the earliest are the registers that the partition's tree builder
left on branch nets (``u_vfilt/out_sums[39]``, ``u_hfilt/product[45]``) and a lockup latch in u_band2 and u_band3
(2.832 to 2.851 ns). The correlator macros lead their capture registers by -0.063 to +0.205 ns at slow across the
modes, against 0 to 0.15 ns (macro 2 is late in func, capture and bist, macro 0 early in shift and tap). The miss
stays in signoff/pending: it is the fourth attempt at the flat skew, and the partition's own routed spread (0.742 ns
at slow in its view) is now what limits it.
