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

![bbr_top of the sixth round, routed and repaired: four partitions along the south, the cell-free band above them, the top strip and its correlator macros along the north](runs/bbr_top_route.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, and doc/integration.rst is written for the chip
integration team. doc/test.rst describes the scan chains and memory BIST for
production test, doc/design_review.rst keeps the review findings and the run
that covers each, and doc/release.rst describes release 1.0.

## Status: sixth round, repairs laid out; not signed off as one design

The figures below come from the sixth round (runs/closure_round6.rst). Both levels were built from an empty build
folder by `make -j3 views-band views-top` on commit 705b201, which holds this round's RTL. The partition's repair stage
and views were made again on commit 6fc5d31, after its first sign-off run failed its port skew, and its sign-off ran on
commit 4cb11e9. The top's flow, repair stage and views are from the first chain, so the top was laid out with the
partition's abstract and clock views from before the partition's clock repeater step (mean clock arrival at slow
1.8634 ns then, 1.8501 ns now). Sign-off is version 1.6d. Release 1.0 (doc/release.rst) stands as it was made.
Release 1.1, one uninterrupted `make -j3 signoff RELEASE=1` from an empty build folder, has not run.

- **Partition: signed off.** `make signoff-band` (`signoff run signoff/bbr_band.toml --record`, 11:40 to 13:06 UTC)
  ended `SIGNOFF PASS`, 29 groups passing and none open: setup +0.206 ns at slow, hold +0.085 ns at fast, port skew
  0.344 ns, drop 0.183% VDD and 0.151% VSS, DRC deck 3 of 3.
- **Top:** 23 groups passed and none failed when this commit landed, with the DRC deck, LVS, drop and mutants still running. `make signoff-top` (`signoff run signoff/bbr_top.toml --record` on commit 4cb11e9, from 12:39 UTC) on the repaired database: slack (setup +0.086 ns at slow, hold +0.098 ns at fast, every mode), electrical (46 of 46), clocks (43 of 43), crossings (19 of 19, the TAP's new reset crossing among them), routing, antenna, placement, gate-level simulation, bench (17 of 17), coverage and power passed. The run has no verdict yet, so the top is not signed off.
- **Own checks:** 5 of 10 pass (scan flush, four-state, BIST netlist, latency, hold classes). Five fail and are listed in signoff/pending: clock_tree (correlator macro 0's clock lead -0.029 ns against -0.02 ns; the flat skew is met at 0.519 ns), flat_timing (-0.136 ns at slow from `scan_in[0]` into the partition's first scan flop, outside shift), scan_chains (chain 5's hop length 0.271 against 0.25), utilization (55.04% against 55%) and scan_enable (the flat tree 1.630 ns over the flow's 16 ns bound at slow; the check ran before the top's sign-off report that ties the parasitics to the layout existed, and failed on its absence).

What this round changed:

- RTL (705b201): the strip buffer keeps two source lines below the next line's lowest while dv0 is below 0.5 (one
  otherwise); a band starts each line 29 cycles after `line_go` or after its last pixel, and raises `line_ready`
  from pixel 992, so a band whose compressor stalled starts with the others again from the next line; `rst_n` clears
  the TAP's synchronizer of the BIST done flag. The testbench has a case for each that fails on the earlier RTL
  (runs/verification.rst). The specification's Strip buffer, Offsets, Model limits and Line control sections and the
  interface state the rules as built.
- Repair stage (6ddadb7, 6fc5d31): in the partition a clock wire slower than 0.35 ns at slow gets a repeater halfway
  along. Two went in, and the partition's port skew fell from 0.647 to 0.344 ns.
- Own checks: the scan enable tree is timed on the final layouts (scripts/scan_enable.sh), hold_classes reads the
  repaired database that sign-off extracted, and utilization holds 54% within one point.

Open, with their figures in signoff/pending: the correlator macro clock window (macro 0 at -0.029 ns against
-0.02 ns), flat setup on `scan_in[0]` into the partition's first scan flop outside shift (-0.136 ns at slow), chain
5's hop length (0.271 against 0.25), the partition's utilization (55.04% against 55%) and the flat scan enable tree
(17.63 ns against the flow's 16 ns at slow). Also open: the top's verdict on this round's layout, and release 1.1.

## Targets and results

"partition run" is `signoff run signoff/bbr_band.toml --record` in `make signoff-band` on commit 4cb11e9 (11:40 to
13:06 UTC); "top run" is `signoff run signoff/bbr_top.toml --record` in `make signoff-top` on the same commit, on the
top's repaired database of this round (from 12:39 UTC); "own checks" is `scripts/own_checks.sh` on both levels'
sign-off netlists and parasitics of this round.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | >= 996 pixels per 1,000 cycles | 999 | partition run, bench |
| Correction interval | <= 48 line times | 46 | partition run, bench |
| Address to output latency | <= 12 cycles, equal in every band | 10 cycles in every band, 11 runs named (crossing and band 1 of vstep carry no measured pixel by design) | own checks (tb/unit/top_latency.sh) |
| Mutants | 26 of 30, 14 of 20 | band 28 of 30 and 15 of 20; top 30 of 30 and 18 of 20 (`signoff run --only mutants` on commit a37ef6a; the top run's group had not ended) | partition run; top run |
| Coverage | 90% lines and branches | band 98.88% and 98.36%; top 99.54% and 99.04% (earlier RTL 100% and 99.64%; the new misses are the lead's late path) | partition run; top run |
| Setup, slow corner | >= 0 | partition +0.206 ns; top +0.086 ns | partition run; top run |
| Hold | >= 0 | partition +0.085 ns at fast; top +0.098 ns at fast | partition run; top run |
| Electrical | library limits | partition pass; top pass | partition run; top run |
| Clock-pin slew, port skew | <= 150 ps at typical, <= 0.5 ns | partition pass (port skew 0.344 ns); top pass | partition run; top run, clocks |
| Clock insertion, skew (flat) | <= 5.1 ns, <= 0.7 ns | 3.529 ns; 0.519 ns slow, 0.371 ns fast, every mode | own checks (scripts/flat_sta.sh clock_tree) |
| Correlator macro clock lead (flat) | -0.02 to +0.15 ns at slow | -0.029 ns (macro 0) to +0.004 ns; open | own checks (scripts/flat_sta.sh clock_tree) |
| Flat timing | >= 0 | setup -0.136 ns at slow (scan_in[0] into the partition's first scan flop, in func, capture, bist and tap); hold +0.085 ns at fast; open | own checks (scripts/flat_sta.sh flat_timing) |
| Routing | no router marker | partition and top clean | partition run; top run |
| Global routing at the top | no overflow, no -allow_congestion | 0 overflow in the main route and in the repair stage's incremental route | top flow log (5_1_grt), repair stage log |
| Antenna | ratio <= 200 | partition pass; top pass | partition run; top run |
| DRC deck | no marker | partition pass (3 of 3 deck runs); still running at landing | partition run; top run |
| LVS | clean | partition pass; still running at landing | partition run; top run |
| IR drop | 0.3% partition, 1.3% top | partition 0.183% VDD, 0.151% VSS; still running at landing (0.64% VDD, 0.82% VSS in the fifth round) | partition run; top run |
| Power | figure | partition 76.55 mW; passed; the figure is written at the run's end, which had not come | partition run; top run |
| Partition utilization | 54% +/- 1 | 55.04%; open | own checks (scripts/utilization.tcl) |
| Die area, aspect | 2.70-2.80 mm2, 14.10-14.60 mm2, 1.495-1.505 | 2.754 mm2; the top's die as in the fifth round (14.342 mm2, 1.500), its figure not yet written by this run | partition run; top run |
| Per-class hold, estimate against extraction | within the flow's margins | bank inputs -0.065 ns (0.35), partition inputs -0.277 ns (0.10), port registers -0.022 ns (0.10), every class on the safe side | own checks (scripts/hold_classes.tcl) |
| Scan enable tree | the protocol's times; the flow's 16 ns | partition alone: lead 3.726 ns and hold 1.151 ns at slow, 4.724 ns inside 16 ns; top flat: lead 8.467 ns slow and 3.174 ns fast, hold 0.251 ns and 0.215 ns, against the protocol's 10 ns and 3 ns; the flat tree 1.630 ns over 16 ns at slow (open) | own checks (scripts/scan_enable.sh) |
| Scan chains, scan and BIST on the final netlists | as release 1.0; hop length <= 0.25 of a random order's | 20 chains of 1,254 to 1,261 flops, 0.29% over the mean, 138 lockup latches; chain 5's hop length 0.271 (open); BIST from the TAP with faults singly and two at once (zero delay); scan flush, random load and capture through the top's ports pass (zero delay) | own checks |

runs/signoff.csv holds the figures that the runs recorded. runs/closure_round6.rst is the record of this round,
runs/verification.rst that of the bench's new cases and mutants; runs/bbr_top_grid.rst gives the top's grid with its
resistance budget, runs/wire_correlation.rst the fitted wire values, runs/repair_stage.rst the repair stage at both
levels and runs/runs.csv the table of runs. The layout pictures (`runs/bbr_*_route.png`, drawn by `flow/picture.py`
from each level's repaired database) and the drop maps (`runs/bbr_*_drop_VSS.png`, `scripts/drop_picture.py` on
sign-off's voltage maps) are from this round; the clock pictures (`runs/bbr_*_clock.png`) are from the fourth.

## Stage times of this round

Wall time of each stage, from the flow's logs (`scripts/stage_times.py`); the partition's flow ran on 8 threads and
the top's on 7, beside each other and beside other runs:

| Stage | Partition (705b201) | Top (705b201) |
|---|---|---|
| synthesis | 3.1 min | 0.9 min |
| floorplan and placement | 6.1 min | 21.2 min |
| clock tree | 1.5 min | 11.8 min |
| global routing with repair | 41.1 min | 10.1 min |
| detailed routing | 24.6 min | 55.9 min |
| fill, final report and GDS | 2.8 min | 4.5 min |
| flow in all | 79.2 min | 104.4 min |
| repair stage | 23 min (second run, 6fc5d31) | 16 min |
| whole sign-off run | 86 min, its DRC deck 85 min | from 12:39 UTC, its DRC deck still running at landing |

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
`signoff run --early` at both levels and the floorplan and scan check. It took 19 minutes 56 seconds with an empty
HOME on a clean clone of commit df44a27, beside the top's sign-off run, and 19 minutes 8 seconds on commit 4cb11e9;
later commits change the README alone. `.ci/run` installs what it needs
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
