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

## Status: release 1.0, not signed off

Release 1.0 (tag `v1.0`) is the design as one `make -j3 signoff` built it from a clean clone with an empty build
folder (runs/release.rst): flow of commit 0d28b19, RTL of commit 9f1aa1c, sign-off 1.6d. The run was resumed twice
from the stage that a fix changed (the top's tree step); no stage was repeated on the same inputs. The design is
**not signed off**: the partition's sign-off ends `SIGNOFF OPEN`, the top's `SIGNOFF FAIL` (drop and DRC deck failing, slack
open), and the project's flat clock and timing checks fail. Every figure below comes from that run unless its row names another.

"partition run" is `signoff run signoff/bbr_band.toml --record` on the release run's partition, "top run" is
`signoff run signoff/bbr_top.toml --record` on its top (whose GDS holds the partition), and "own checks" is
`scripts/own_checks.sh` after `make handoff` in the same run.

Open, each in signoff/pending with its figure, cause and attempts:

- partition hold: -0.161 ns at slow (bank 1's `A_DIN[19]`, 1 endpoint) and -0.114 ns at fast (7 endpoints); third
  attempt (bank input margins of 0.10, 0.25 and 0.35 ns). The worst input had its margin when the delay cells went
  in, and the design repair after them buffered it. A trial with the design repair ahead of the cells cleared every
  bank input but left four smaller misses (runs/bbr_band_route.rst, release run), so it is not in the release;
- partition antennas: 30 nets over the ratio (worst 267.91 against 200); third attempt (repair in the detailed
  route, then after global routing with 30% and 60% margin);
- top setup at slow: -0.660 ns from `rst_n` into the partitions in func and bist, where the partition's view carries
  its test-mode reset bypass into every mode; -0.481 ns in the correlator's butterfly; -0.462 ns on the correlator's
  BIST read registers (41 endpoints); smaller misses in the correlator's fit, the model's offset update and its
  queue clock gates (67 endpoints in func); second routed attempt at the top;
- top drop: 3.92% on VDD, 3.96% on VSS against 0.6%, the first measurement at the top. Sign-off adds each
  partition's 74.95 mW at its centre, and the strip carries all 0.371 W from the north taps to the partitions'
  north ends; the top's own cells see up to 2.1%. Not yet worked;
- top DRC deck: 41 markers in its first complete run, 32 supply tap pins off the 5 nm grid and 9 TopMetal2
  wide-line spacings (TM2.bR) in the strip; first attempt, not yet worked;
- flat clock skew 0.875 ns at slow against 0.7 ns (0.532 ns at fast, insertion 3.707 ns within 5.1 ns); both
  ends inside the partitions (bank 0's branch late, registers that the partition's tree builder left on branch nets early); fourth attempt;
- flat timing setup -0.481 ns at slow (correlator butterfly, then its BIST read registers), hold -0.108 ns at slow
  and -0.114 ns at fast (the partitions' own misses); no path between the levels among the worst;
- a band whose compressor stalls keeps its lag after the stall (runs/verification.rst, design review); the
  specification does not yet decide it.

Closed in the release run: the top routes without overflow or `-allow_congestion` and with no router marker; its
electrical limits (the 20% capacitance margin took `scan_out[7]`'s driver from 1,358 fF to within its limit) and its
hold in every mode at every corner (0.10 ns margin) pass; LVS passes at both levels, and the partition's DRC deck,
grid, drop (0.775%), electrical and clock checks pass. The final-netlist scan and BIST simulations through the
top's ports pass (zero delay): every chain flushes and loads from the top's ports, the capture pulse matches the
predicted registers, the chains match their description, and BIST from the TAP locates the planted faults singly
and two at once; the `make handoff` views of both levels are built from the final databases.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | >= 996 pixels per 1,000 cycles | 999 | partition run, bench |
| Correction interval | <= 48 line times | 46 | partition run, bench |
| Address to output latency | <= 12 cycles, equal in every band | 10 cycles in every band | own checks (tb/unit/top_latency.sh) |
| Band alignment within the model's limits | same cycle in every band | pass on skew_borders, second_change, late_lead | partition run, bench |
| Mutants | 26 of 30, 14 of 20 | band 28 of 30 and 15 of 20; top 30 of 30 and 18 of 20 | partition run; top run |
| Coverage | 90% lines and branches | band 99.32% and 99.00%; top 99.72% and 99.27% | partition run; top run |
| Setup, slow corner | >= 0 | partition +0.0097 ns; top -0.660 ns (67 endpoints in func) | partition run; top run |
| Hold | >= 0 | partition -0.161 ns slow, -0.114 ns fast; top met | partition run; top run |
| Electrical | library limits | partition pass; top pass | partition run; top run |
| Clock-pin slew | <= 150 ps at typical | partition pass; top pass | partition run; top run, clocks |
| Clock insertion, skew (flat) | <= 5.1 ns, <= 0.7 ns | 3.707 ns; 0.875 ns slow, 0.532 ns fast, every mode | own checks (scripts/flat_sta.sh clock_tree) |
| Flat timing | >= 0 | setup -0.481 ns at slow (correlator butterfly, then its BIST read registers), hold -0.108 ns at slow
  and -0.114 ns at fast (the partitions' own misses); no path between the levels among the worst | own checks (scripts/flat_sta.sh flat_timing) |
| Routing | no router marker | partition and top clean | partition run; top run |
| Global routing at the top | no overflow, no -allow_congestion | 0 overflow at the first pass | runs/bbr_top_route.rst, release run |
| Antenna | ratio <= 200 | partition 30 nets (worst 267.91); top pass | partition run; top run |
| DRC deck | no marker | partition pass (3 of 3 deck runs); top 41 markers (32 pin off-grid, 9 TM2.bR) | partition run; top run |
| LVS | clean | partition pass; top pass | partition run; top run |
| IR drop | 1.0% partition, 0.6% top | partition 0.775%; top 3.92% VDD, 3.96% VSS | partition run; top run |
| Power | figure | partition 74.95 mW; top 370.61 mW with the partitions | partition run; top run |
| Partition utilization | 54% +/- 1 | 53.87% | partition run (utilisation), own checks |
| Die area, aspect | 2.70-2.80 mm2, 14.10-14.60 mm2, 1.495-1.505 | 2.754 mm2, 14.342 mm2, 1.500 | partition run; top run |
| Scan chains | 20, longest within 3% of mean | 20 chains of 1,245 to 1,247 flops, 0.09% over the mean, 138 lockup latches | own checks (scripts/chain_description.sh) |
| Memory BIST from the TAP | 20 macros pass, faults located | pass on the final netlists (zero delay); faults located singly and two at once, 10,247 cycles (86.8 us) | own checks (scripts/check_bist_netlist.sh) |
| Scan through the top's ports | every chain shifts and captures | pass on the final netlists (zero delay), 3 start states, 0 bits wrong of 52,142 | own checks (scripts/check_scan_flush.sh) |
| Size | at most twice the planned cells | pass at both levels | partition run; top run |

runs/signoff.csv holds the figures that both runs recorded. runs/ holds the record of the release run
(runs/release.rst), the table of runs (runs/runs.csv), the records of the runs that decided something and each
level's layout and clock tree pictures from the release run (`runs/bbr_*_route.png` drawn by `flow/picture.py`,
`runs/bbr_*_clock.png` from the flow's final report).

## Stage times of the release run

Wall time of each stage, from the flow's logs (`scripts/stage_times.py`) and the run's own timestamps; the flows ran
on 8 threads (partition) and 7 (top) side by side with `make -j3`:

| Stage | Partition | Top |
|---|---|---|
| synthesis | 3.2 min | 0.9 min |
| floorplan and placement | 7.1 min | 12.6 min |
| clock tree | 1.8 min | 8.5 min |
| global routing with repair | 24.9 min | 11.2 min |
| detailed routing | 16.3 min | 34.6 min (one antenna round) |
| fill, final report and GDS | 2.7 min | 2.9 min |
| flow in all | 56.1 min | 70.7 min |
| whole sign-off run | 67.5 min, the DRC deck last (ended at 67 min), beside the top's flow | 115 min, the DRC deck last (104 min of it), alone |
| hand-off | - | under 1 min for both levels |
| own checks | 49.5 min for both levels, with CI running beside them | |

The run started at 04:00 UTC; the partition's views were done at 04:58 and its sign-off at 06:06, the top's views
at 06:02 (after a stop of 4 minutes at its tree step, runs/release.rst) and its sign-off at 08:01. The top's sign-off
limits the run: its DRC deck took 104 minutes, its longest rule run 103. From the first command to the last verdict: 4 hours 51 minutes (04:00:19 to 08:50:59 UTC).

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
`signoff run --early` at both levels and the floorplan and scan check. It took 15 minutes
33 seconds with an empty HOME on a clean clone of commit ec89436, while the release run's own checks
ran beside it; later commits change records and documents only. `.ci/run` installs what it needs and runs `make ci`.

`TMPDIR=/tmp make -j3 signoff` (outside CI) builds both levels to GDS and their views, runs `signoff run --record`
at each level (the partition's beside the top's flow, the top's after it), then `make handoff`, which writes the
hand-off views of both levels into build/handoff with the parasitics that sign-off extracted, and then
scripts/own_checks.sh. It ends with each level's verdict and the own checks' summary. `make eco-band` and
`make eco-top` run the repair stage on the routed databases, which is not in the chain. `tb/unit/band_unit.sh` and
`tb/unit/top_units.sh` run the unit benches. `scripts/stage_times.py` prints the flow's stage times of a build.

build/ may be a link to a cache folder; stages rebuild when the content of
their inputs changes.
