# Mildew-BBR

Mildew-BBR is the band-to-band coregistration engine of a four-band push-frame
imager, built in IHP SG13G2 at 118 MHz. Each of the four partitions
(`bbr_band`, placed as `u_band0` to `u_band3`) buffers eight source lines of
its band in four 512x64 SRAMs, steps the band's inverse geometric model per
pixel and resamples it with a 4x4 windowed-sinc filter at one pixel per cycle.
The top (`bbr_top`) holds the APB registers, the attitude-sample queues and
line sequencer, an IEEE 1149.1 TAP, the BIST scheduler and a phase correlator
whose measured offsets of bands 1 to 3 against band 0 are fed back into their
warps. The correlator's two patch spectra live in four two-port 512x32 SRAMs.

![bbr_top routed at RTL freeze: four partitions along the south, the top strip and its correlator macros along the north](runs/bbr_top_route.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, and doc/integration.rst is written for the chip
integration team. doc/test.rst describes the scan chains and memory BIST for
production test. doc/design_review.rst keeps the review findings and the run
that covers each.

## Status

The design is not signed off. The RTL was frozen at commit b7e0ca2 and changed once since, with its reason, in the
APB handshake (runs/rtl_freeze.rst). Both levels are being rebuilt with designed clock trees (runs/clock_tree.rst,
section Designed trees): the partition was routed twice and judged by a whole sign-off run (SIGNOFF FAIL: 24
groups pass, including the DRC deck and LVS; grid, IR, clock-pin slew and record fail; slack and electrical
open); the top was placed
and its tree built from the new RTL, but its global routing stopped at the channel mouths (GRT-0232), so it has
no routed database and has not been judged. Figures name their run; "partition run" is
`signoff run signoff/bbr_band.toml` on the partition routed by the flow of commit 6d4532c.

Closed in this pass:

- the partition's bank clock pins: one buffer at each bank drives both of its clock pins and no bank takes a lead.
  The five clock pins over the slew limit are gone, setup is met in every mode, and the bank address hold went from
  -0.114 ns at 13 endpoints to -0.037 ns at 2 (partition run);
- the tree builder's macro clustering by bank: one leaf had spanned three banks and put their clock pins 1.24 ns
  after the capture registers (runs/bbr_band_route.rst);
- the APB handshake's held request word is registered on the core side (the top's setup miss of -1.418 ns in func
  and -1.567 ns in capture had no crossing bound that could close it); bench 12 of 12, mutants 30 of 30 and 18 of
  20, coverage 99.72% and 99.27% on the new RTL;
- the top's trunk of placed buffers for the partitions' clock pins, balanced at both corners against the routed
  partition's latency, and delay at the partition inputs for the allowed skew (26 cells, 0.357 ns of hold slack on
  estimates);
- `strip_rebuffer_chains` passes instances to `remove_buffers` and stops on an unmatched name (it had stripped all
  8,027 placement buffers at the top); at the new top placement it removed 80 rebuffers and nothing else;
- the partition abstract's routing-layer obstructions reach the outline (the top's LVS at RTL freeze found four
  wires touching a partition's Metal4 in its margin);
- the gate-level BIST run at the partition: the bench's bank model now finds its bank in a netlist's escaped names
  and counts marches from time 0 correctly; gate simulation 24 of 24 (partition run);
- the hand-off: `make handoff` writes GDS, LEF, Liberty at three corners, netlists with and without supply pins,
  sign-off's SPEF at three corners, one SDC per mode, and the chain and BIST descriptions (runs/handoff.rst, tested
  on copies of the earlier databases).

Open, each in signoff/pending with its figure and cause:

- partition: the bank clock buffers' supply pins are on no net (grid fails and IR cannot count them), because the
  buffers were set dont_touch before global_connect; fixed in `flow/macro_clock.tcl`, which needs a new tree step.
  Hold -0.037 ns at the fast corner on two bank address paths, five hold buffers over 300 fF (348 fF) and one
  capture register's clock pin at 154 ps against 150 ps at the typical corner remain for the repair stage;
- the repair stage on the routed partition was run as a trial on this database: 109 hold buffers, 10 repair
  buffers and 1,026 nets routed again, ending at six router markers, Metal4 shorts against VDD inside bank 0 as in
  the first trial, so it stays out of the chain (runs/bbr_band_route.rst);
- the top built from the new RTL and trees (flow of commit ba3b50a) stopped in global routing: 31 edges overflowed
  at the channel mouths once the partitions' margins were obstructed, and the incremental routing after repair
  stopped with GRT-0232 (runs/bbr_top_route.rst). Its sign-off run, the flat clock and timing checks, the final-netlist scan and BIST runs and its hand-off views
  are not run on it, and release 1.0 is not made;
- the top's trunk cannot meet both corners' windows at once: the routed partition's latency scales 0.53 times from
  the slow to the fast corner and the buffer chain 0.44 times, so the best stage pair leaves the partitions' registers
  -0.101 ns (slow) and +0.121 ns (fast) from the top's mean, 1.21 times the window;
- the top's whole sign-off run on the routed database of RTL freeze showed DRC killed for want of memory when the
  partition's decks ran beside it, and LVS touches at the partitions' edges (runs/bbr_top_route.rst);
- a band whose compressor stalls keeps its lag after the stall (runs/verification.rst, design review).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | >= 996 pixels per 1,000 cycles | 999 | partition run, bench |
| Correction interval | <= 48 line times | 46 | partition run, bench |
| Address to output latency | <= 12 cycles, equal in every band | 10 in every band | tb/unit/top_latency.sh (RTL freeze) |
| Band alignment within the model's limits | same cycle in every band | pass on skew_borders, second_change, late_lead | partition run, bench |
| Mutants | 26 of 30, 14 of 20 | band 28 and 15 (commit a5703ac), top 30 and 18 (commit 9f1aa1c) | signoff --only ...,mutants |
| Coverage | 90% lines and branches | band 99.3% and 99.0%, top 99.72% and 99.27% | same |
| Setup, slow corner | >= 0 | partition met in every mode; top not judged on the new RTL | partition run |
| Hold | >= 0 | partition -0.037 ns fast, -0.003 ns slow (2 endpoints, bank 3 A_ADDR[5]) | partition run |
| Electrical | library limits | partition: five hold buffers at up to 348 fF against 300 fF | partition run |
| Clock-pin slew | <= 150 ps at typical | partition 154 ps at one capture register | partition run, clocks |
| Clock insertion, skew (flat) | <= 5.1 ns, <= 0.7 ns | not measured on the new levels; 4.365 ns and 1.205 ns (slow) at RTL freeze | scripts/flat_sta.sh clock_tree --from flow --modes func (RTL freeze) |
| Routing | no router marker | partition clean; top not routed | partition run |
| DRC deck | no marker | partition pass; top: two of three deck runs clean at RTL freeze, the third killed for memory | partition run; top whole run at RTL freeze |
| LVS | clean | partition pass | partition run |
| IR drop | 1.0% partition, 0.6% top | partition not counted (bank clock buffers' supplies); 0.77% VDD, 0.72% VSS at RTL freeze | partition run; runs/signoff.csv |
| Partition utilization | 54% +/- 1 | 53.73% | scripts/utilization.tcl on the routed partition |
| Die area, aspect | 2.70-2.80 mm2, 14.10-14.60 mm2, 1.495-1.505 | 2.754 mm2, 14.342 mm2, 1.500 | flow configuration, signoff --record |
| Scan chains | 20, longest within 3% of mean | 20 chains of 1,243 or 1,244 flops, 0.03% over the mean, 137 lockup latches | scripts/chain_description.sh on the databases of RTL freeze |
| Memory BIST from the TAP | 20 macros pass, faults located | pass on the final netlists of RTL freeze; planted faults located singly and two at once | scripts/check_bist_netlist.sh |
| Scan through the top's ports | every chain shifts and captures | pass on the final netlists of RTL freeze (zero delay) | scripts/check_scan_flush.sh |
| Size | at most twice the planned cells | pass at both levels | signoff --only size |

The partition figures come from the partition routed by the flow of commit 6d4532c and its whole sign-off run;
the top's and the test figures marked so come from the databases of RTL freeze (partition flow f711faf, top flow
d7dcb35). runs/signoff.csv holds the figures recorded from whole runs.

runs/ holds the table of runs (runs/runs.csv), the records of the runs that decided something and each level's
layout picture.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model and the generator of the test cases |
| tb/ | top-level testbench; tb/unit/ holds the unit benches |
| tests/ | generated test cases, and the benches of the scan, BIST and four-state checks |
| constraints/ | SDC by level and mode |
| flow/ | OpenROAD-flow-scripts configuration and the project's hook scripts |
| scripts/ | the project's own checks, and the hand-off and its chain and BIST descriptions |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes, production test, review table |
| runs/ | run records, layout pictures and the table of runs |

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the
ihp-sg13g2 platform in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys
with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, jq and Python 3
with NumPy. `.ci/run` installs what Debian or PyPI provide if it is missing.

## Test command

    make ci

It compares the model's cases with the committed ones, runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
four-state reset check, the flow of `bbr_band` through global placement,
`signoff run --early` at both levels and the floorplan and scan check. It took
24 minutes 49 seconds with an empty HOME on a clean checkout of commit 9c37a0d
while the machine was also routing both levels; later commits change the flow
after placement, the records and the documents.

`make signoff` (outside CI) builds both levels to GDS and their views, runs
`signoff run` at each level, then `make handoff`, which writes the hand-off
views of both levels into build/handoff with the parasitics that sign-off
extracted, and then scripts/own_checks.sh. It ends with each level's verdict
and the own checks' summary. Measured stage times on 8 threads: partition
placement 10 minutes, tree 2, global routing with repair 28, detailed routing
37, GDS and pictures 5; top placement 15 minutes, tree 10, global routing with
repair about 40; the top's whole sign-off run took 107 minutes, most of it in
the DRC deck, whose runs need about 17 GB each and must not share the machine
with the partition's.
`make eco-band` and `make eco-top` run the repair stage on the routed
databases, which is not in the chain yet. `tb/unit/band_unit.sh` and
`tb/unit/top_units.sh` run the unit benches.

build/ may be a link to a cache folder; stages rebuild when the content of
their inputs changes.
