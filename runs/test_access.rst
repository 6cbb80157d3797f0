===========
Test access
===========

Three checks show the test ports working on the final netlists, and each runs in ``scripts/own_checks.sh`` (``make
signoff``).

- ``scripts/check_scan_flush.sh`` assembles both levels' netlists (the partition's in all four places) and drives
  them from ``test_mode``, ``scan_en``, ``clk``, ``scan_in`` and ``scan_out`` alone: a flush and a pseudo-random
  load at 25 MHz, one capture pulse at 118 MHz, and an unload. Registers with a known capture (D a buffer, an
  inverter or a two-input gate of other chain flops, on an ungated rising-edge branch) are found in the netlist,
  four per level, and their captured bit is predicted from the load. The traced chains are compared cell for cell
  with the hand-off chain description.
- ``scripts/chain_description.sh --limits`` builds the chain description from both final databases, as ``make
  handoff`` does, and fails on a chain more than 3% over the mean length or out of placement order.
- ``scripts/check_bist_netlist.sh`` runs memory BIST from the TAP pins with no fault, with each of two planted faults
  alone, and with both at once.

Both simulations run with zero delay, with cells modelled from their Liberty functions (Verilator). No routed delay
and no SDF was simulated, so neither shows timing.

Placement order
===============

The measure is the sum of Manhattan distances between cells that follow each other in shift order, counted
within each level (the four hops between levels are left out), divided by the mean of the same sum over ten
random orders of the same cells in each level. A placement-ordered chain has a ratio well below 1 and a random one
about 1. The limit is 0.25 for every chain, which the stitched chains meet with margin (0.150 worst on the full
design, 0.186 worst on the partition alone) and a chain ordered against placement cannot.

Development run
===============

The checks were developed on the final netlists and databases of an earlier route, whose RTL predates the freeze
(older warp, TAP and offset broadcast); chain and BIST structure are the same as on the frozen RTL.

::

    traced: 24439 flops on 20 chains, 138 lockup latches; off the chains with scan enable tied low: top 274
    chain length: mean 1222.0, shortest 1218, longest 1223, 0.09% over the mean (limit 3.0%)
    placement order: hop length 1471.3 mm in shift order, 14822.8 mm in random orders of the same cells per
      level (ratio 0.099), worst chain 15 at 0.150 (limit 0.25)
    flush and random load: 2550 and 1231 shift cycles, 51181 bits compared, 0 wrong
    capture: one pulse of 4.237 ns high in a 8.474 ns cycle at 151280.0 ns
    capture: 20 registers predicted, 9 differ from a hold and 7 from a shift
    SCAN FLUSH CHECK PASS (top)

    two_faults: port 9 (band 2 bank 1): fail, first failing address 301
    two_faults: port 21 (correlator macro 2 port B): fail, first failing address 158
    clean: band 0 pins: bist_done 5130 clk cycles after bist_start
    clean: cycles: BIST enable 1 at 5123 clk edges of a single-port macro and 10245 of a two-port macro
    clean: cycles: 10247 from bist_start at the partition pins to the last edge with a BIST enable, 86.8 us at 8.474 ns
    BIST CHECK PASS (netlist)

The BIST lines are from the rerun with the corrected monitor (below), which gave the same figures as the first
netlist run. The measured BIST lengths agree with the engine's design (busy for 5,125 and 10,247 cycles, the BIST enable two
cycles less). The scan build takes 7 to 8 minutes and the BIST build about 6 minutes with two compile jobs. Each
simulation run takes a few seconds.

BIST bench on the frozen RTL
============================

The first run of the extended BIST bench on the frozen RTL (``check_bist_netlist.sh --rtl``) failed in
band2_bank1_cell and passed the other three runs::

    band2_bank1_cell: band 0 pins: bist_done 0 clk cycles after bist_start
    band2_bank1_cell: mismatch: pix_in ready never 1 before the run, so the hold is not shown
    band2_bank1_cell: BIST FAIL: 1863 mismatches

Registers start at random, and a register whose reset arrives through a synchronizer that also starts at 0 sees no
reset edge and takes its reset at the first ``clk`` edge. With that run's seed ``bist_start`` and ``bist_done``
were 1 before that edge, so the bench's monitor took cycle 1 as the start. The monitor now watches the pins only
after the resets, and all four runs pass on the RTL with the same lengths as on the netlists (5,130 cycles from
``bist_start`` to ``bist_done``, BIST enable 5,123 and 10,245 cycles, 10,247 cycles for the run). The design
was not changed.

Partition on the frozen RTL
===========================

The partition's final netlist from the route of the frozen RTL was ready before the top's, and the scan check ran
on it alone (``check_scan_flush.sh --partition``)::

    traced: 4420 flops on 20 chains, 30 lockup latches; off the chains with scan enable tied low: none
    chain length: mean 221.0, shortest 221, longest 221, 0.00% over the mean (limit 3.0%)
    flush and random load: 546 and 229 shift cycles, 11080 bits compared, 0 wrong
    unload: 285 shift cycles, 1280 bits of the next load compared, 0 wrong
    capture: 4 registers predicted, 1 differ from a hold and 4 from a shift
    SCAN FLUSH CHECK PASS (partition)

Bad inputs
==========

Each check was seen to fail. The scan cases are made by ``tests/scan/broken_chains.sh --partition`` from the
partition's netlist and checked against the description of the unbroken partition; the placement cases by
``scripts/scan_chains.py --limits`` on the same partition; the BIST case by ``tests/bist/missed_fault.sh``, which
reruns the BIST check's simulation with a fault expected but not planted.

=================  ==================================================  ==============================================
Case               Bad input                                           Result
=================  ==================================================  ==============================================
cells_swapped      two neighbouring flops of segment 6 (positions      chain structure: 2 positions differ from the
                   100 and 101) exchanged in the shift order           description; the simulation itself passes
sce_stuck          scan enable tied high on the four registers with    capture: chain 8 flop 132 and chain 16 flop
                   a known capture                                     185 unload the opposite of the predicted bit
segments_crossed   segments 3 and 4 cross after flops 40 and 140       chains end on each other's ``scan_out``, 117
                                                                       and 317 flops, 46.12% over the mean, 395
                                                                       positions differ from the description
shuffled places    placement of the partition's chain cells permuted   every chain over 0.25 (ratio 1.001 overall)
missed_fault       cell fault planted, port B fault expected but not   ``port 21 (correlator macro 2 port B)
                   planted                                             passed, expected a fail``, BIST FAIL
=================  ==================================================  ==============================================

A swap of two chain cells is not seen by shifting alone, since it changes no length, and only by capture when one
of the swapped cells is a predicted register. The comparison with the description finds it wherever it lies. The
earlier cases of ``broken_chains.sh`` (an SCD pin moved to another segment, a partition's lockup latch removed)
were kept and not rerun here.

Not checked
===========

- Timing of shift and capture is not simulated. The scan modes are timed by sign-off's static timing in the shift
  and capture modes.
- Only 20 registers are predicted in capture. The rest of the captured state is shifted out but not compared.
- The capture pulse is a single pulse after a 40 ns shift cycle, so it shows capture and unload, not an at-speed
  launch and capture pair.
- The assembled design on the frozen RTL was not simulated: the top's route of the frozen RTL stopped in global
  routing (``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed``) and wrote no final netlist, so the
  full-design figures above are from the earlier route, and only the partition was checked on its new netlist.
- BIST faults are single stuck bits in two macros. Coupling faults and faults on the other ports were not planted.

Final netlists at RTL freeze
============================

The three checks were run on the final netlists of the levels routed at RTL freeze (partition flow f711faf, top
flow d7dcb35), zero delay:

=================================  ======================================================================
Check                              Result
=================================  ======================================================================
chain description                  20 chains of 1,243 or 1,244 flops, 0.03% over the mean, 137 lockup
                                   latches, hop length 0.131 of random orders (worst chain 0.215)
scan through the top's ports       flush and random load pass from three start states, 20 captures as
                                   predicted
BIST from the TAP                  all ports pass; band 2 bank 1 first fails at 301 and correlator macro 2
                                   port B at 158, alone and together; 10,247 cycles (86.8 us)
=================================  ======================================================================

Final netlists of the third round
=================================

The three checks were run on the final netlists of the levels routed in the third round (both levels by the flow of
commit 0d23c5f; the top's GDS holds that partition), zero delay, with the chain description written from the
routed databases:

=================================  ======================================================================
Check                              Result
=================================  ======================================================================
chain description                  20 chains of 1,245 to 1,247 flops, 0.09% over the mean, 138 lockup
                                   latches, hop length 0.127 of random orders (worst chain 0.197)
scan through the top's ports       flush and random load pass from three start states, 20 captures as
                                   predicted, 0 positions differ from the chain description
BIST from the TAP                  all ports pass; band 2 bank 1 first fails at 301 and correlator macro 2
                                   port B at 158, alone and together; 10,247 cycles (86.8 us)
=================================  ======================================================================

No routed delay was simulated. The chains' timing evidence is sign-off's shift and capture modes on the same
databases (the partition run and the top run of runs/signoff.csv and the records of each level).

Final netlists of release 1.0
=============================

The three checks ran on the final netlists of the release run (runs/release.rst; flow of commit 0d28b19), zero
delay, with the chain description written from the routed databases by ``make handoff``:

=================================  ======================================================================
Check                              Result
=================================  ======================================================================
chain description                  24,918 flops on 20 chains of 1,245 to 1,247 flops, 0.09% over the
                                   mean, 138 lockup latches, hop length 0.127 of random orders (worst
                                   chain 6 at 0.197); 274 top flops off the chains (the TAP)
scan through the top's ports       flush and random load pass from three start states (2,598 and 1,255
                                   shift cycles, 52,142 bits compared, 0 wrong), 20 captures as
                                   predicted, 0 of 25,056 positions differ from the chain description
BIST from the TAP                  all ports pass clean; band 2 bank 1 (bit 41 of address 301 stuck at 1)
                                   and correlator macro 2 port B (B_DOUT[7] stuck at 1) are located alone
                                   and together; 10,247 cycles (86.8 us)
=================================  ======================================================================

No routed delay was simulated. The chains' timing evidence is sign-off's shift and capture modes on the same
databases:

========  =======  ========================  =========================  ==========================
Level     Corner   shift setup, hold         capture setup              capture hold
========  =======  ========================  =========================  ==========================
top       slow     +15.466 ns, +0.139 ns     -0.481 ns (butterfly)      +0.139 ns
top       fast     +17.874 ns, +0.026 ns     +2.659 ns                  +0.026 ns
bbr_band  slow     +17.913 ns, -0.161 ns     +0.0097 ns                 -0.161 ns
bbr_band  fast     +18.997 ns, -0.114 ns     +2.574 ns                  -0.114 ns
========  =======  ========================  =========================  ==========================

The partition's hold misses are its open class (signoff/pending); at the fast corner the worst is a scan path
inside the partition (bank 1's ``addr[3]`` to bank 0's ``capture[28]``), so shift at the fast corner is not met
there. Capture setup at the top misses at slow in the correlator's butterfly, the top's open setup class.
