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

![bbr_top of the ninth round, routed and repaired: four partitions along the south, the cell-free band above them, the top strip and its correlator macros along the north](runs/bbr_top_route.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, and doc/integration.rst is written for the chip
integration team. doc/test.rst describes the scan chains and memory BIST for
production test, doc/design_review.rst keeps the review findings and the run
that covers each, and doc/release.rst describes release 1.0.

## Status: ninth round, both levels signed off

The RTL is that of commit 5206d0a, which keeps the strip buffer's second line below the next line only below dv0 1/3;
the specification bounds the slope below that line rate (doc/plan.rst, Strip buffer and Model limits). On it the
top's bench passes 17 of 17 runs, with 999 pixels per 1,000 cycles in the workload (runs/verification.rst, Keep
threshold at dv0 1/3). Sign-off is version 1.6d. The ninth round (runs/closure_round9.rst) mended the eighth
round's partition in its repair stage and laid the top out again from its tree step:

- **Partition: signed off.** `make signoff-band` (`signoff run signoff/bbr_band.toml --record` on commit 9c03380,
  06:11 to 07:35 UTC) ended `SIGNOFF PASS` with 29 groups: setup +0.047 ns at slow, hold +0.089 ns at fast, port
  skew 0.147 ns (0.587 ns in the eighth round), electrical 37 of 37, LVS 10 of 10, the DRC deck 3 of 3, drop 0.24%
  VSS and 0.13% VDD, 75.67 mW. The repair stage now routes the clock wires that cross the banks, and the data wires
  on critical crossings, straight over them on TopMetal1, where the global router had sent them round the bank stack
  (runs/repair_stage.rst, Straight crossings of the banks). Its stages up to detailed routing are the eighth round's.
- **Top: signed off.** `signoff run signoff/bbr_top.toml --record` on 9c03380 (08:40 to 11:40 UTC) ended `SIGNOFF
  PASS` with 30 groups: setup +0.111 ns at slow, hold +0.093 ns at fast, port skew 0.173 ns, electrical 46 of 46, LVS
  11 of 11, the DRC deck 3 of 3, levels, drop 0.56% VDD and 0.79% VSS, 377.23 mW, mutants 30 of 30 and 19 of 20,
  coverage 99.54% and 99.04%. It was laid out again from its tree step on the mended partition's views (no overflow,
  no router marker, no antenna net). Its tree step read the views of a trial pass of the partition's repair stage,
  whose mean clock arrival differs from the signed-off views' by 0.6 ps, so a clean make rebuilds it from the tree
  step (runs/closure_round9.rst). Its first sign-off run (07:12 UTC) was ended by the out-of-memory killer beside
  other runs. The hand-off (`scripts/handoff.sh`) gave HANDOFF PASS at both levels.
- **Own checks** on this round's layouts (runs/closure_round9.rst): flat timing passes (setup +0.047 ns at slow, hold
  +0.060 ns at fast), as do scan flush, BIST on both netlists, four-state, latency, utilization (54.91%) and hold
  classes. Listed in signoff/pending: the flat clock check (correlator macro 0's clock 0.151 ns ahead of its capture
  registers against 0.15 ns; the check's upper bound had not been applied before e60b26d), chain 6's hop length
  (0.254 against 0.25) and the strict antenna check (3 gates inside the partition at 200.3 to 200.5). The scan
  enable check meets the tester's times; its flat tree is 0.914 ns over the flow's 16 ns at slow (listed).

Release 1.0 (doc/release.rst) stands as it was made; release 1.1 has not run.

Open, with their figures in signoff/pending: the flat clock check's macro lead, chain 6's
hop length, the strict antenna check's three gates and the flat scan enable tree (0.914 ns over 16 ns). Also open: release 1.1.

## Targets and results

"partition run" is `signoff run signoff/bbr_band.toml --record` in `make signoff-band` on commit 9c03380 (06:11 to
07:35 UTC), on the ninth round's partition and the RTL as it stands. "top run" is `signoff run signoff/bbr_top.toml
--record` on commit 9c03380 (08:40 to 11:40 UTC, SIGNOFF PASS), on the ninth round's top, which holds that partition. "own
checks" is `scripts/own_checks.sh` on this round's layouts, in parts from 07:14 to 11:47 UTC
(runs/closure_round9.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | >= 996 pixels per 1,000 cycles | 999 | partition run, bench |
| Correction interval | <= 48 line times | 46 | partition run, bench |
| Address to output latency | <= 12 cycles, equal in every band | 10 cycles in every band, 11 runs named (crossing and band 1 of vstep carry no measured pixel by design) | own checks (tb/unit/top_latency.sh) |
| Mutants | 26 of 30, 14 of 20 | band 28 of 30 and 15 of 20; top 30 of 30 and 19 of 20 | partition run; top run |
| Coverage | 90% lines and branches | band 98.88% and 98.36%; top 99.54% and 99.04% | partition run; top run |
| Setup, slow corner | >= 0 | partition +0.047 ns; top +0.111 ns | partition run; top run |
| Hold | >= 0 | partition +0.089 ns at fast; top +0.093 ns at fast | partition run; top run |
| Electrical | library limits | partition pass (37 of 37); top pass (46 of 46) | partition run; top run |
| Clock-pin slew, port skew | <= 150 ps at typical, <= 0.5 ns | partition 38.8 ps, port skew 0.147 ns; top pass (43 of 43), port skew 0.173 ns | partition run; top run |
| Clock insertion, skew (flat) | <= 5.1 ns, <= 0.7 ns | 3.445 ns; 0.526 ns slow, 0.371 ns fast, every mode | own checks (scripts/flat_sta.sh clock_tree) |
| Correlator macro clock lead (flat) | -0.02 to +0.15 ns at slow | +0.030 ns (macro 3) to +0.151 ns (macro 0), over by 1 ps (open) | own checks |
| Flat timing | >= 0 | setup +0.047 ns at slow; hold +0.060 ns at fast (every mode) | own checks (scripts/flat_sta.sh flat_timing) |
| Routing | no router marker | partition clean; top clean (6 of 6) | partition run; top run |
| Global routing at the top | no overflow, no -allow_congestion | no overflow | top flow log (5_1_grt, ninth round) |
| Antenna | ratio <= 200 | partition pass; top pass | partition run; top run |
| Antenna across the partitions' edges, strict | ratio <= 200 | 3 gates inside the partition at 200.3 to 200.5, none at a partition's edge (open) | own checks on the top's GDS (scripts/antenna_strict.sh) |
| DRC deck | no marker | partition pass (3 of 3 deck runs); top pass (3 of 3 deck runs) | partition run; top run |
| LVS | clean | partition pass (10 of 10); top pass (11 of 11) | partition run; top run |
| IR drop | 0.3% partition, 1.3% top | partition 0.13% VDD, 0.24% VSS; top 0.56% VDD, 0.79% VSS | partition run; top run |
| Power | figure | partition 75.67 mW; top 377.23 mW | partition run; top run |
| Partition utilization | 54% +/- 1 | 54.91% | own checks (scripts/utilization.tcl) |
| Die area, aspect | 2.70-2.80 mm2, 14.10-14.60 mm2, 1.495-1.505 | 2.754 mm2; 14.342 mm2 (4,638.2 by 3,092.13 um, 1.500) | partition run; top run |
| Per-class hold, estimate against extraction | within the flow's margins | bank inputs -0.073 ns (0.35), partition inputs -0.387 ns (0.10), port registers -0.013 ns (0.10), every class on the safe side | own checks (scripts/hold_classes.tcl) |
| Scan enable tree | the protocol's times; the flow's 16 ns | partition alone: lead 3.891 ns and hold 0.652 ns at slow, inside 16 ns by 4.641 ns; top flat: lead 7.896 ns slow and 2.829 ns fast, hold 0.723 ns and 0.543 ns, against the protocol's 10 ns and 3 ns; the flat tree 0.914 ns over 16 ns at slow (open) | own checks (scripts/scan_enable.sh, 11:47 UTC) |
| Scan chains, scan and BIST on the final netlists | as release 1.0; hop length <= 0.25 of a random order's | 20 chains of 1,255 to 1,261 flops, 0.29% over the mean, 138 lockup latches; chain 6's hop length 0.254 (open); BIST from the TAP with faults singly and two at once passes (zero delay); scan flush, random load and capture through the top's ports pass (zero delay) | own checks (scan_chains, bist_netlist, scan_flush) |

runs/signoff.csv holds the figures that the runs recorded, both levels' from this round. runs/closure_round9.rst is
the record of this round; runs/verification.rst gives the bench's cases and mutants, runs/bbr_top_grid.rst the top's
grid with its resistance budget, runs/wire_correlation.rst the fitted wire values, runs/repair_stage.rst the repair
stage at both levels (with this round's straight crossings of the banks), runs/flow_checks.rst the flow's own guards
and the strict antenna check, and runs/runs.csv the table of runs. The partition's layout picture
(`runs/bbr_band_route.png`, drawn by `flow/picture.py` from its routed database before the repair stage) is that of
the eighth round's routing, which this round's partition keeps; the top's picture (`runs/bbr_top_route.png`) is this
round's, its drop map (`runs/bbr_top_drop_VSS.png`) the seventh round's, the partition's drop map the sixth round's,
and the clock pictures (`runs/bbr_*_clock.png`) the fourth round's.

## Stage times

Wall time of each stage, from the flow's logs (`scripts/stage_times.py`). The partition ran on 8 threads and the top
on 7, side by side. The partition's stages up to the final report are the eighth round's; the top's synthesis and
placement are the eighth round's, and its stages from the tree step on are this round's:

| Stage | Partition (5206d0a) | Top (placement 5206d0a; tree step on 9c03380) |
|---|---|---|
| synthesis | 2.9 min | 0.8 min |
| floorplan and placement | 6.2 min | 24.2 min |
| clock tree | 1.7 min | 10.9 min |
| global routing with repair | 38.1 min | 11.7 min |
| detailed routing | 18.7 min | 47.0 min |
| fill, final report and GDS | 2.8 min | 4.9 min |
| flow in all | 70.2 min | 99.4 min (the stages above) |
| repair stage | 43 min in two passes with views (9c03380) | 22 min in one pass with views (9c03380) |
| whole sign-off run | 84 min (06:11 to 07:35 UTC), the DRC deck ending last, beside the top's routing | 180 min (08:40 to 11:40 UTC), the DRC deck ending last; the first run was ended by the out-of-memory killer after 19 minutes |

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
| doc/ | specification, interface, integration notes, production test, review table, release |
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
`signoff run --early` at both levels and the floorplan and scan check. It took 24 minutes 13 seconds with an empty
HOME on a clean clone of commit e60b26d beside the top's sign-off run, and 22 minutes 7 seconds on commit 419d84f;
later commits change records, the README, the integration notes, signoff/pending and the run tables alone. `.ci/run` installs what it needs
and runs `make ci`.

`TMPDIR=/tmp make -j3 signoff` (outside CI) builds both levels to GDS and their views, runs `signoff run --record`
at each level (the partition's beside the top's flow, the top's after it), then `make handoff`, which writes the
hand-off views of both levels into build/handoff with the parasitics that sign-off extracted, and then
scripts/own_checks.sh. It ends with each level's verdict and the own checks' summary, and fails when a level's
verdict is neither PASS nor OPEN or an own check fails without its row in signoff/pending. Both levels' repair
stages (`make eco-band`, `make eco-top`) are in the chain, and each level's repaired database is the one that its
sign-off, views and hand-off read. `make signoff RELEASE=1` runs `signoff run --release` at each level in place of
`--record`; a release compares its figures with runs/signoff.csv and fails on any open item. `tb/unit/band_unit.sh` and
`tb/unit/top_units.sh` run the unit benches. `scripts/stage_times.py` prints the flow's stage times of a build.

build/ may be a link to a cache folder; stages rebuild when the content of
their inputs changes.
