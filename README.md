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

![bbr_top of the fifth closure round, routed: four partitions along the south, the cell-free band above them, the top strip and its correlator macros along the north](runs/bbr_top_route.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, and doc/integration.rst is written for the chip
integration team. doc/test.rst describes the scan chains and memory BIST for
production test, doc/design_review.rst keeps the review findings and the run
that covers each, and doc/release.rst describes release 1.0.

## Status: fifth closure round, not signed off as one design

The figures below come from the fifth closure round (runs/closure_round5.rst), which was not one clean
`make signoff`. Sign-off is version 1.6d. Release 1.0 (doc/release.rst) stands as it was made. Release 1.1, one
uninterrupted `make -j3 signoff RELEASE=1` from an empty build folder on the flow of this commit, has not run.

- **Partition: signed off.** The partition built from an empty build folder by `make signoff-band` on commit 075bafb
  (flow, repair stage, views and `signoff run signoff/bbr_band.toml --record`) ended `SIGNOFF PASS`, 29 groups passing and none open (22:15 to 00:50 UTC). The same chain on
  commit 68e35cb, with eight via cuts a level under the grid straps, missed only the drop (0.3095% on VSS against
  0.3%); commit 075bafb gives the rails' via stacks sixteen cuts, which took it to 0.26%. The same database then
  passed the release bars (`signoff run signoff/bbr_band.toml --release`, `SIGNOFF PASS`, 30 groups, its figures
  matching the record), as did the fourth round's repaired partition.
- **Top: every group passes but levels.** The top was built by the flow of commit d92ed02 around the fourth round's
  repaired partition, and its repair stage (commit ad36990) ran on the routed database. Its whole sign-off run
  (`signoff run signoff/bbr_top.toml --record`, 23:46 to 02:22 UTC) ended `SIGNOFF FAIL` with 29 groups passing:
  slack (setup +0.130 ns, hold +0.079 ns), electrical, antenna, clocks, routing, LVS, the DRC deck (3 of 3), drop
  (0.64% VDD, 0.82% VSS), power (377.74 mW), gate-level simulation and mutants among them. Levels failed because the
  partition report beside it is the fourth round's, made before the butterfly's RTL change (the partition's RTL set
  holds every file of rtl/). The release run signs both levels off on one RTL.
- **Own checks:** 8 of 9 pass, flat timing among them (setup +0.072 ns at slow, hold +0.079 ns at fast) and the
  flat clock skew (0.521 ns at slow against 0.7 ns). The clock-tree check fails on one correlator macro's clock
  lead (macro 2 at -0.031 ns against a window of -0.02 to +0.15 ns), which is listed open.

The top's repair stage needed four attempts on this database; three stopped at different steps (a second load
repair after hold buffers, an incremental global route with one overflowing edge, guides marked congested), and
each cause was fixed in the stage. The partition's run above used the repair stage of commit 075bafb, without the
later three fixes (commits 06cd019, 922fcf3 and ad36990). They act only where the incremental route overflows or a
clock net is over the fanout limit, and neither happened on the partition.

Open:

- correlator macro 2's clock pin 0.031 ns after its read-capture registers at slow, against the plan's window of
  -0.02 to +0.15 ns (macro 0 at -0.038 ns in the fourth round); flat timing over the read path is met. It is in
  signoff/pending with its figures.

Closed in this round: the top's setup (from -0.161 ns at 4 butterfly endpoints to +0.130 ns, the butterfly's
partial products now registered), flat timing (+0.072 ns setup at slow, +0.079 ns hold at fast), the flat clock
skew (0.521 ns at slow from 0.718 ns, on a new tree; the rule that puts latches on leaves found none on a branch),
the APB clock root's fanout, the partition's drop
with margin (0.26%), and partition mutant 97 (the `replan_update` case).

## Targets and results

"partition run" is `signoff run signoff/bbr_band.toml --record` in `make signoff-band` on commit 075bafb from an empty
build folder; "top run" is `signoff run signoff/bbr_top.toml --record` on the top's repaired database of this round;
"own checks" is `scripts/own_checks.sh` on both levels' sign-off netlists and parasitics (the top of this round and
the fourth round's partition, which the top holds).

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | >= 996 pixels per 1,000 cycles | 999 | partition run, bench |
| Correction interval | <= 48 line times | 46 | partition run, bench |
| Address to output latency | <= 12 cycles, equal in every band | 10 cycles in every band, 11 runs named (crossing and band 1 of vstep carry no measured pixel by design) | own checks (tb/unit/top_latency.sh) |
| Mutants | 26 of 30, 14 of 20 | band 28 of 30 and 18 of 20; top 30 of 30 and 20 of 20 | partition run; top run |
| Coverage | 90% lines and branches | band 100% and 100%; top 100% and 99.64% | partition run; top run |
| Setup, slow corner | >= 0 | partition +0.116 ns; top +0.130 ns | partition run; top run |
| Hold | >= 0 | partition +0.069 ns at fast; top +0.079 ns at fast | partition run; top run |
| Electrical | library limits | partition pass; top pass | partition run; top run |
| Clock-pin slew | <= 150 ps at typical | partition pass; top pass | partition run; top run, clocks |
| Clock insertion, skew (flat) | <= 5.1 ns, <= 0.7 ns | 3.350 ns; 0.521 ns slow, 0.324 ns fast, every mode | own checks (scripts/flat_sta.sh clock_tree) |
| Correlator macro clock lead (flat) | -0.02 to +0.15 ns at slow | -0.031 ns (macro 2) to +0.069 ns; open | own checks (scripts/flat_sta.sh clock_tree) |
| Flat timing | >= 0 | setup +0.072 ns at slow; hold +0.079 ns at fast; every mode | own checks (scripts/flat_sta.sh flat_timing) |
| Routing | no router marker | partition and top clean | partition run; top run |
| Global routing at the top | no overflow, no -allow_congestion | 0 overflow in the main route and in the repair stage's incremental route | top flow log (5_1_grt), repair stage log |
| Antenna | ratio <= 200 | partition pass; top pass | partition run; top run |
| DRC deck | no marker | partition pass (3 of 3 deck runs); top pass (3 of 3 deck runs) | partition run; top run |
| LVS | clean | partition pass; top pass | partition run; top run |
| IR drop | 0.3% partition, 1.3% top | partition 0.17% VDD, 0.259% VSS; top 0.64% VDD, 0.82% VSS | partition run; top run |
| Power | figure | partition 76.26 mW; top 377.74 mW | partition run; top run |
| Partition utilization | 54% +/- 1 | 54.96% | partition run (utilisation) |
| Die area, aspect | 2.70-2.80 mm2, 14.10-14.60 mm2, 1.495-1.505 | 2.754 mm2, 14.342 mm2, 1.500 | partition run; top run |
| Per-class hold, estimate against extraction | within the flow's margins | bank inputs -0.167 ns (0.35), partition inputs -0.230 ns (0.10), port registers +0.010 ns (0.10) | own checks (scripts/hold_classes.tcl) on the fourth round's partition |
| Scan chains, scan and BIST on the final netlists | as release 1.0 | 20 chains of 1,256 or 1,257 flops, 0.05% over the mean, 138 lockup latches; BIST from the TAP with faults singly and two at once, 10,247 cycles (zero delay); scan flush, random load and capture through the top's ports pass on 3 start states (zero delay) | own checks |

runs/signoff.csv holds the figures that the runs recorded. runs/closure_round5.rst is the record of this round;
runs/bbr_top_grid.rst the top's grid with its resistance budget; runs/wire_correlation.rst the fitted wire values;
runs/repair_stage.rst the repair stage at both levels; runs/runs.csv the table of runs. The layout pictures
(`runs/bbr_*_route.png`, drawn by `flow/picture.py`; the top's from its routed database before the repair stage) and
the drop maps (`runs/bbr_*_drop_VSS.png`, `scripts/drop_picture.py` on sign-off's voltage maps) are from this round;
the clock pictures (`runs/bbr_*_clock.png`) are from the fourth.

## Stage times of this round

Wall time of each stage, from the flow's logs (`scripts/stage_times.py`); the partition's flow ran on 8 threads and
the top's on 7, beside each other and beside sign-off runs, so the times are longer than on a quiet machine:

| Stage | Partition (075bafb) | Top (d92ed02) |
|---|---|---|
| synthesis | 2.6 min | 0.9 min |
| floorplan and placement | 5.3 min | 21.0 min |
| clock tree | 1.4 min | 6.2 min |
| global routing with repair | 29.7 min | 8.5 min |
| detailed routing | 24.7 min | 38.5 min |
| fill, final report and GDS | 3.6 min | 3.3 min |
| flow in all | 67.4 min | 78.5 min |
| repair stage | 16 min | 22 min (fourth attempt) |
| whole sign-off run | 69 min, its DRC deck 69 min | 2 h 36 min, its DRC deck 2 h 36 min |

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
`signoff run --early` at both levels and the floorplan and scan check. It took 14 minutes
11 seconds with an empty HOME on a clean clone of commit 0cc74d0, beside one sign-off run, and 23 minutes 13 seconds
on commit ad36990 beside layout runs; later commits change records and documents. `.ci/run` installs what it needs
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
