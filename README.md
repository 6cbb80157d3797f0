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

![bbr_top of the seventh round, routed and repaired: four partitions along the south, the cell-free band above them, the top strip and its correlator macros along the north](runs/bbr_top_route.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, and doc/integration.rst is written for the chip
integration team. doc/test.rst describes the scan chains and memory BIST for
production test, doc/design_review.rst keeps the review findings and the run
that covers each, and doc/release.rst describes release 1.0.

## Status: seventh round, both levels laid out on one partition; the partition signed off, the top not

The figures below come from the seventh round (runs/closure_round7.rst). The partition is the sixth round's layout (flow
of 705b201, repair stage of 6fc5d31): its inputs did not change, so make rebuilt none of its stages. The top was laid
out again from its tree step by `make views-top` on commit 290880c, on the partition's views after its clock repeater
step, so both levels now hold the same partition. Sign-off is version 1.6d. Release 1.0 (doc/release.rst) stands as it
was made; release 1.1, one uninterrupted `make -j3 signoff RELEASE=1` from an empty build folder, has not run.

- **Partition: signed off.** `make signoff-band` (`signoff run signoff/bbr_band.toml --record`, 15:30 to 16:41 UTC, in
  the worktree of commit 7c27cf4, whose partition inputs are those of 290880c) ended `SIGNOFF PASS`, 29 groups passing
  and none open, with the sixth round's figures to the last digit: setup +0.206 ns at slow, hold +0.085 ns at fast,
  port skew 0.344 ns, drop 0.183% VDD, 76.55 mW, DRC deck 3 of 3.
- **Top: not signed off.** `make signoff-top` (`signoff run signoff/bbr_top.toml --record` on commit 290880c, 17:40 to 20:25 UTC) on the repaired database ended `SIGNOFF FAIL`: 28 groups passed, among them slack (setup +0.072 ns at slow, hold +0.087 ns at fast, every mode), electrical, clocks, routing, LVS, the DRC deck (3 of 3, ending 166 minutes into the run), drop (0.86%), power (381.39 mW), mutants and levels, which now passes because both levels hold the same partition. Two failed. Antenna: one APB bus wire, `pwdata[24]`, runs on Metal2 up the channel between `u_band1` and `u_band2` to its buffer, ratio 689 against 200 (listed in signoff/pending). Crossings: the new false path on `scan_in` made it an untimed input outside shift, with no crossing entry; the entry is now in the configuration (f389379). `signoff run signoff/bbr_top.toml --only` with every group but the DRC deck, on commit 1c36046 and the same database (20:33 to 20:52 UTC), then passed 28 groups, crossings among them (20 of 20), with antenna open on its row in signoff/pending: `SIGNOFF PARTIAL`. The whole run has not been repeated.
- **Own checks:** 7 of 11 pass: flat timing (setup +0.072 ns at slow, hold +0.070 ns at fast), clock tree (skew 0.555 ns slow, macro leads 0.077 to 0.130 ns), scan flush, four-state, BIST netlist, latency and hold classes. Four fail and are listed in signoff/pending: scan_chains (chain 5's hop length 0.271 against 0.25), utilization (55.04% against 55%), scan_enable (the flat tree 1.304 ns over the flow's 16 ns at slow; the protocol's 10 ns and 3 ns are met) and antenna_strict (10 gates on 3 top nets over 200, `pwdata[24]` among them).

What this round changed:

- Top tree step (290880c): after the repair, each correlator macro's clock buffer goes on its capture registers'
  branch or one level up it, in its own cell or a smaller one, wherever the lead lies nearest the middle of the plan's
  window. The leads after routing are 0.077 to 0.130 ns at slow, inside -0.02 to 0.15 ns; three rounds had missed the
  lower edge at one macro.
- Constraints (5b83d83) and sign-off configuration (f389379): `scan_in` is a false path outside shift at the top, as
  `scan_out` was, by the equivalence that sign-off proves with `scan_en` at 0, and a listed crossing with the same
  reason. Flat setup went from -0.136 ns to +0.085 ns at slow on the sixth round's layouts.
- Own checks: `antenna_strict` runs the kit's antenna deck without the credit of a diode that only a higher metal
  joins, on the top's merged GDS (runs/flow_checks.rst); `utilization.tcl` reads the repaired partition by default.

Open, with their figures in signoff/pending: the top's antenna net (`pwdata[24]`), the top's whole sign-off run with the `scan_in` crossing entry, chain 5's hop length (0.271 against 0.25), the partition's utilization (55.04% against 55%), the flat scan enable tree (the flat tree 1.304 ns over the flow's 16 ns at slow; the protocol's 10 ns and 3 ns are met) and the strict antenna check's three nets. Also open: release 1.1.

## Targets and results

"partition run" is `signoff run signoff/bbr_band.toml --record` in `make signoff-band` (15:30 to 16:41 UTC, worktree of
commit 7c27cf4); "top run" is `signoff run signoff/bbr_top.toml --record` in `make signoff-top` on commit 290880c, on
the top's repaired database of this round (from 17:40 UTC); "own checks" is `scripts/own_checks.sh` on both levels'
repaired databases with sign-off's extraction (17:45 to 19:33 UTC; `antenna_strict` again 19:36 to 20:14 UTC, and
`scan_enable` again at 20:26 UTC once the top run's report existed).

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | >= 996 pixels per 1,000 cycles | 999 | partition run, bench |
| Correction interval | <= 48 line times | 46 | partition run, bench |
| Address to output latency | <= 12 cycles, equal in every band | 10 cycles in every band, 11 runs named (crossing and band 1 of vstep carry no measured pixel by design) | own checks (tb/unit/top_latency.sh) |
| Mutants | 26 of 30, 14 of 20 | band 28 of 30 and 15 of 20; top 30 of 30 and 18 of 20 | partition run; top run |
| Coverage | 90% lines and branches | band 98.88% and 98.36%; top 99.54% and 99.04% (the misses are the lead's late path, which the fixed line start no longer reaches) | partition run; top run |
| Setup, slow corner | >= 0 | partition +0.206 ns; top +0.072 ns | partition run; top run |
| Hold | >= 0 | partition +0.085 ns at fast; top +0.087 ns at fast | partition run; top run |
| Electrical | library limits | partition pass; top pass | partition run; top run |
| Clock-pin slew, port skew | <= 150 ps at typical, <= 0.5 ns | partition pass (port skew 0.344 ns); top pass | partition run; top run, clocks |
| Clock insertion, skew (flat) | <= 5.1 ns, <= 0.7 ns | 3.550 ns; 0.555 ns slow, 0.403 ns fast, every mode | own checks (scripts/flat_sta.sh clock_tree) |
| Correlator macro clock lead (flat) | -0.02 to +0.15 ns at slow | +0.077 ns (macro 0) to +0.130 ns (macro 3); +0.032 to +0.056 ns at fast | own checks (scripts/flat_sta.sh clock_tree) |
| Flat timing | >= 0 | setup +0.072 ns at slow (func, capture, bist and tap); hold +0.070 ns at fast | own checks (scripts/flat_sta.sh flat_timing) |
| Routing | no router marker | partition and top clean | partition run; top run |
| Global routing at the top | no overflow, no -allow_congestion | 0 overflow in the main route and in the repair stage's incremental route | top flow log (5_1_grt), repair stage log |
| Antenna | ratio <= 200 | partition pass; top fails on one net (`pwdata[24]`, 689 on Metal2; open) | partition run; top run |
| Antenna across the partitions' edges, strict | ratio <= 200 | 10 gates on 3 top nets over 200, none at a partition's edge (open) | own checks (scripts/antenna_strict.sh) |
| DRC deck | no marker | partition pass (3 of 3 deck runs); top pass (3 of 3 deck runs) | partition run; top run |
| LVS | clean | partition pass; top pass (11 of 11) | partition run; top run |
| IR drop | 0.3% partition, 1.3% top | partition 0.183% VDD, 0.151% VSS; top 0.55% VDD, 0.86% VSS (pass) | partition run; top run |
| Power | figure | partition 76.55 mW; top 381.39 mW | partition run; top run |
| Partition utilization | 54% +/- 1 | 55.04%; open | own checks (scripts/utilization.tcl) |
| Die area, aspect | 2.70-2.80 mm2, 14.10-14.60 mm2, 1.495-1.505 | 2.754 mm2; 14.342 mm2 (4,638.2 by 3,092.13 um, 1.500) | partition run; top run |
| Per-class hold, estimate against extraction | within the flow's margins | bank inputs -0.065 ns (0.35), partition inputs -0.277 ns (0.10), port registers -0.022 ns (0.10), every class on the safe side | own checks (scripts/hold_classes.tcl) |
| Scan enable tree | the protocol's times; the flow's 16 ns | partition alone: lead 3.726 ns and hold 1.151 ns at slow, 4.724 ns inside 16 ns; top flat: lead 8.185 ns slow and 2.993 ns fast, hold 0.618 ns and 0.407 ns, against the protocol's 10 ns and 3 ns; the flat tree 1.304 ns over 16 ns at slow (open) | own checks (scripts/scan_enable.sh) |
| Scan chains, scan and BIST on the final netlists | as release 1.0; hop length <= 0.25 of a random order's | 20 chains of 1,254 to 1,261 flops, 0.29% over the mean, 138 lockup latches; chain 5's hop length 0.271 (open); BIST from the TAP with faults singly and two at once (zero delay); scan flush, random load and capture through the top's ports pass (zero delay) | own checks |

runs/signoff.csv holds the figures that the runs recorded. runs/closure_round7.rst is the record of this round and
runs/closure_round6.rst that of the round that laid out the partition; runs/verification.rst gives the bench's cases
and mutants, runs/bbr_top_grid.rst the top's grid with its resistance budget, runs/wire_correlation.rst the fitted
wire values, runs/repair_stage.rst the repair stage at both levels, runs/flow_checks.rst the flow's own guards and the
strict antenna check, and runs/runs.csv the table of runs. The top's layout picture (`runs/bbr_top_route.png`, drawn by
`flow/picture.py` from the repaired database) and its drop map (`runs/bbr_top_drop_VSS.png`, `scripts/drop_picture.py`
on the top run's VSS voltages, worst 10.37 mV) are from this round; the partition's picture and drop map are from the
sixth, whose partition this round keeps; the clock pictures (`runs/bbr_*_clock.png`) are from the fourth.

## Stage times

Wall time of each stage, from the flow's logs (`scripts/stage_times.py`). The partition's stages are the sixth round's
(8 threads, beside the top's flow); in this round the top ran again from its tree step (7 threads, beside the
partition's sign-off run):

| Stage | Partition (705b201) | Top (synthesis and placement 705b201, the rest 290880c) |
|---|---|---|
| synthesis | 3.1 min | 0.9 min |
| floorplan and placement | 6.1 min | 21.2 min |
| clock tree | 1.5 min | 12.7 min |
| global routing with repair | 41.1 min | 7.6 min |
| detailed routing | 24.6 min | 53.2 min |
| fill, final report and GDS | 2.8 min | 3.7 min |
| flow in all | 79.2 min | 99.4 min |
| repair stage | 23 min (second run, 6fc5d31) | 22.6 min with its extractions (this round) |
| whole sign-off run | 72 min in this round, the DRC deck ending last (beside the top's flow) | 165 min (17:40 to 20:25 UTC), its DRC deck ending last, beside the own checks |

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
`signoff run --early` at both levels and the floorplan and scan check. It took 17 minutes 31 seconds with an empty
HOME on a clean clone of commit ea0b6bd, 19 minutes 48 seconds on commit 98e3d4e beside the top's sign-off run, and
20 minutes 56 seconds on commit 290880c; later commits change the README alone. `.ci/run` installs what it needs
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
