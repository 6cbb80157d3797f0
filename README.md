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

![bbr_top of release 1.0: four partitions along the south, the cell-free band above them, the top strip and its correlator macros along the north](runs/bbr_top_route.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, and doc/integration.rst is written for the chip
integration team. doc/test.rst describes the scan chains and memory BIST for
production test, doc/design_review.rst keeps the review findings and the run
that covers each, and doc/release.rst describes release 1.0.

## Status: fourth closure round, not signed off

The figures below come from the fourth closure round (runs/closure_round4.rst), which was not one clean
`make signoff`. The partition was built by the flow of commit 4bdb929 and repaired by the repair stage of commit
375b3cd; the top was built by the flow of commit e175809 (resumed once at its tree step) around the partition as it
was before the repair stage. Sign-off is version 1.6d. Release 1.0 (doc/release.rst) stands as it was made.

- **Partition: signed off on its repaired database.** `signoff run signoff/bbr_band.toml --record` on the
  repaired partition (commit 0d8e5a3, with the pending list of commit deb4737) ended `SIGNOFF PASS`, 29 groups
  passing and none open. Before the repair stage the partition's run passed every group but antennas
  (16 nets over the ratio, worst 457.81); the stage cleared them with slack, electrical and clocks still clean.
- **Top: not signed off.** Its whole sign-off run (commit 375b3cd, 17:16 to 20:10 UTC) ended `SIGNOFF FAIL`, 28 groups
  passing, the DRC deck among them (3 of 3, 41 markers at release 1.0); slack open, and levels failed because the
  partition's report beside it is its base run's. Setup misses at slow by 0.161 ns at 4
  endpoints in the correlator's butterfly; every other group that has run passes, the drop among them (0.52% on VDD,
  0.74% on VSS against 1.3%). The top holds the partition from before the repair stage, so its levels check cannot
  pass on this GDS.
- **Own checks: two fail.** Flat setup -0.161 ns (the same butterfly endpoints) and flat clock skew 0.718 ns at slow
  against 0.7 ns.

`make signoff` has not run on this commit. On this round's databases with this commit's pending list, the
partition's verdict is the `SIGNOFF PASS` above. The top's is `SIGNOFF OPEN` (slack) at best, and its levels check
fails while its GDS holds the partition from before the repair stage. The two
failing own checks are listed, so the make target would not fail on them. The chain of this commit takes the
repaired partition into its views and the top's GDS, and that chain has not yet run from a clean build folder.

Open, each in signoff/pending with its figure, cause and attempts:

- top setup at slow: -0.161 ns, 4 endpoints (`v_sum_2` to `product_sum_3[31]` in the butterfly), third routed
  attempt at the top. A trial of the repair stage on this top took it to -0.099 ns at 2 endpoints with electrical,
  antenna, clocks and routing clean (runs/repair_stage.rst). One more pipeline register in the butterfly stage,
  which the plan allows, is the next step;
- flat clock skew 0.718 ns at slow (0.465 ns at fast, insertion 3.337 ns within 5.1 ns), fifth attempt. The earliest
  sink is one scan lockup latch (2.619 ns, the next sink 2.725 ns); correlator macro 0 leads its registers by
  -0.038 ns against a window of -0.02 to +0.15 ns;
- flat timing setup -0.161 ns at slow (the top's butterfly); hold is met flat in every mode at both corners;
- a band whose compressor stalls keeps its lag after the stall (runs/verification.rst, design review); the
  specification does not yet decide it.

Closed in this round: the partition's hold (+0.046 ns at fast, 0 endpoints, from -0.161 ns), its antennas (through the
repair stage), its drop (0.291% against 0.3%, pins fed along their length), its own clock spread (0.344 ns at slow
against 0.40 ns, 0.742 ns at release 1.0); the top's drop (from 3.92% and 3.96%) and its DRC deck (from 41 markers), its `rst_n` class
(the partition's view now holds the mission case, and its one differing arc is listed in doc/integration.rst), the
correlator's BIST read registers, fit, offset broadcast, queue clock gates and input slice 3 (67 failing setup
endpoints at release 1.0, 4 now), flat hold, and the make target's exit status and
the latency check's verdict.

## Targets and results

"partition run" is `signoff run signoff/bbr_band.toml --record` on the repaired partition of this round, "partition
base run" the same on the partition before the repair stage, "top run" `signoff run signoff/bbr_top.toml --record` on
the top of this round, and "own checks" `scripts/own_checks.sh` on both levels' sign-off netlists and parasitics.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | >= 996 pixels per 1,000 cycles | 999 | partition run, bench |
| Correction interval | <= 48 line times | 46 | partition run, bench |
| Address to output latency | <= 12 cycles, equal in every band | 10 cycles in every band, 12 runs named (crossing and band 1 of vstep carry no measured pixel by design) | tb/unit/top_latency.sh on commit 3b1844f |
| Mutants | 26 of 30, 14 of 20 | band 28 of 30 and 17 of 20; top 30 of 30 and 20 of 20 | partition run; top run |
| Coverage | 90% lines and branches | band 100% and 100%; top 100% and 99.64% | partition run; top run |
| Setup, slow corner | >= 0 | partition +0.082 ns; top -0.161 ns (4 endpoints) | partition run; top run |
| Hold | >= 0 | partition +0.100 ns at fast; top met in every mode | partition run; top run |
| Electrical | library limits | partition pass; top pass | partition run; top run |
| Clock-pin slew | <= 150 ps at typical | partition pass; top pass | partition run; top run, clocks |
| Clock insertion, skew (flat) | <= 5.1 ns, <= 0.7 ns | 3.337 ns; 0.718 ns slow, 0.465 ns fast, every mode | own checks (scripts/flat_sta.sh clock_tree) |
| Flat timing | >= 0 | setup -0.161 ns at slow (butterfly, 4 endpoints); hold met, +0.046 ns at fast | own checks (scripts/flat_sta.sh flat_timing) |
| Routing | no router marker | partition and top clean | partition run; top run |
| Global routing at the top | no overflow, no -allow_congestion | 0 overflow | top flow log (5_1_grt) |
| Antenna | ratio <= 200 | partition pass after the repair stage (16 nets, worst 457.81, before it); top pass | partition run, partition base run; top run |
| DRC deck | no marker | partition pass (3 of 3 deck runs); top pass (3 of 3 deck runs; 41 markers at release 1.0) | partition run; top run |
| LVS | clean | partition pass; top pass | partition run; top run |
| IR drop | 0.3% partition, 1.3% top | partition 0.291%; top 0.52% VDD, 0.74% VSS | partition run; top run |
| Power | figure | partition 75.75 mW; top 375.58 mW | partition run; top run |
| Partition utilization | 54% +/- 1 | 54.81% | partition run (utilisation) |
| Die area, aspect | 2.70-2.80 mm2, 14.10-14.60 mm2, 1.495-1.505 | 2.754 mm2, 14.342 mm2, 1.500 | partition run; top run |
| Per-class hold, estimate against extraction | within the flow's margins | bank inputs -0.165 ns (0.35), partition inputs -0.240 ns (0.10), port registers +0.010 ns (0.10) | own checks (scripts/hold_classes.tcl) on the partition base run |
| Scan chains, scan and BIST on the final netlists | as release 1.0 | 20 chains of 1,245 or 1,246 flops, 0.01% over the mean, 138 lockup latches; BIST from the TAP with faults singly and two at once, 10,247 cycles (zero delay); scan flush, random load and capture through the top's ports pass on 3 start states (zero delay) | own checks |

runs/signoff.csv holds the figures that the runs recorded. runs/closure_round4.rst is the record of this round, with
the partition's and the top's tables, the flat checks and what was not run; runs/bbr_top_grid.rst the top's grid
with its resistance budget; runs/wire_correlation.rst the fitted wire values; runs/repair_stage.rst the repair stage
at both levels; runs/runs.csv the table of runs. The layout pictures (`runs/bbr_*_route.png`, drawn by
`flow/picture.py`), the flow's clock pictures (`runs/bbr_*_clock.png`) and the drop maps
(`runs/bbr_*_drop_VSS.png`, `scripts/drop_picture.py` on sign-off's voltage maps) are from this round.

## Stage times of this round

Wall time of each stage, from the flow's logs (`scripts/stage_times.py`); the partition's flow ran on 8 threads and
the top's on 7:

| Stage | Partition | Top |
|---|---|---|
| synthesis | 3.2 min | 1.0 min |
| floorplan and placement | 6.8 min | 18.0 min |
| clock tree | 1.7 min | 8.2 min |
| global routing with repair | 20.9 min | 10.0 min |
| detailed routing | 15.1 min | 28.7 min |
| fill, final report and GDS | 3.1 min | 4.2 min |
| flow in all | 50.8 min | 70.1 min |
| repair stage | about 32 min (runs/repair_stage.rst) | not in the chain |
| whole sign-off run | 56 min (base), 51 min (repaired) | 2 h 54 min, its DRC deck 2 h 54 min beside the partition's two runs and the repair trials |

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
27 seconds with an empty HOME on a clean clone of commit 0d8e5a3, beside two sign-off runs; later commits change
repair scripts outside CI's path, records and documents. `.ci/run` installs what it needs and runs `make ci`.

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
