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

![bbr_top routed: four partitions along the south, the top strip and its correlator macros along the north](runs/bbr_top_route.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, and doc/integration.rst is written for the chip
integration team. doc/design_review.rst keeps the review findings and the run
that covers each.

## Status

The design is not signed off. Both levels have been carried to GDS at full size
(flow of commit ef57dac, partition routed with the flow of commit 757912a, RTL
of commit df8a0ec), and `signoff run` has been run on each whole. The
partition's run ended in SIGNOFF FAIL: 25 checks passed, size is open, and DRC,
slack, electrical and record failed (all now in signoff/pending). The top's run
was still on rtl, mutants, LVS, IR drop, DRC, levels, goals, faults and record
when this README was written; the checks it had finished are below. The RTL is not frozen.
The routed levels predate the warp's lead read for a line change on pixel 2, which mends the
alignment defect that a probe of the bench found (runs/verification.rst).

Closed in this pass:

- clock trees, routing, antenna repair, fill and GDS at both levels, from
  committed files through `make final-band final-top`; the partition's LEF and
  Liberty views (slow, fast, typical, one corner a session) and the hand-off
  views of both levels (`make handoff`: GDS, LEF, Liberty, netlist, SPEF, SDC);
- crossings, latches and the unread `penable` listed with reasons at both
  levels; at the partition design, bench, structure, antenna, placement,
  equivalence, crossings, coverage, parasitics, grid, corners, macros,
  exceptions, clocks, constraints, SDC, routing, RTL, gate simulation, LVS,
  mutants, power and IR drop pass; at the top design, bench, structure,
  antenna, equivalence, placement, grid, coverage, parasitics, corners,
  routing, macros, gate simulation, power, exceptions and SDC pass, and
  crossings and constraints pass after the two fixes made during the run
  (`--only` runs);
- the project's own checks in `make signoff` (scripts/own_checks.sh): scan
  flush through all 20 chains on the final netlists, BIST from the TAP on the
  final netlists with both planted faults located, four-state reset, latency
  (10 cycles in every band), utilization, flat timing and flat clock tree.

Open, each in signoff/pending with its figure and cause:

- clock skew across levels: 1.536 ns flat at the slow corner against 0.7 ns
  (insertion 4.76 ns, within 5.1 ns); the tree builder's trees stand, and the
  designed trunk is still to be built (runs/clock_tree.rst);
- partition timing after routing: setup -0.216 ns, hold -0.430 ns on the banks'
  data inputs, 11 bank read-data pins over 64 fF; the repair stage on the
  routed database fixes them on estimates but its reroute left 332 router
  markers, so it is kept out of the chain (runs/bbr_band_route.rst);
- top timing: setup -0.705 ns on the offset broadcast, hold -0.367 ns from the
  partitions' pixel outputs to the correlator, two nets over their capacitance
  limit, and -1.026 ns in capture on the APB inputs;
- the partition fills 56.96% of its core against 54%; the outline derived from
  the routed area (4,638.20 x 3,092.13 um) is in the plan and becomes the
  die-area goal at freeze;
- size: partition 51,359 logic cells against 51,000, top 44,432 against
  42,000; no area recovery was tried;
- the partition's DRC deck: the core grid's rail via stacks and the bank grid's
  TopVia1 arrays overlap on one strap next to the banks (534 markers on TV1.a,
  TV1.b and M5.b in both routes); the grid change needs a new floorplan;
- the top's clock-pin slew (215.5 ps against 150 ps at typical on three
  correlator registers);
- runs/signoff.csv held no figures when the whole runs started, so their record
  check failed; the main figures were recorded afterwards.

## Targets and results

Each figure names its run. "Partition run" is `signoff run
signoff/bbr_band.toml` on the partition routed by the flow of commit 757912a;
"top run" is `signoff run signoff/bbr_top.toml` on the top routed by the flow of
commit ef57dac; "own checks" are the scripts of `make signoff` on those two
databases, with the flow's extraction.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | >= 996 pixels per 1,000 cycles | 999 | partition and top runs, bench |
| Correction interval | <= 48 line times | 46 | top run, bench |
| Address to output latency | <= 12 cycles, equal in every band | 10 in every band, every measured pixel | tb/unit/top_latency.sh |
| Band alignment on every input within the model's limits | same cycle in every band | skew_borders, second_change and late_lead aligned at every pixel; 1,025 cycles a line in the unit cases with line changes on pixels 1 to 3 | bench skew_borders, second_change, late_lead, tb/unit/band_unit.sh |
| Mutants | 26 of 30, 14 of 20 | band 28 of 30 and 15 of 20, top 30 of 30 and 18 of 20 | signoff --only lock,design,bench,coverage,mutants (runs/verification.rst) |
| Coverage | 90% lines and branches | band 99.3% and 99.0%, top 99.7% and 99.3% | signoff --only lock,design,bench,coverage,mutants (runs/verification.rst) |
| Setup, slow corner | >= 0 | partition -0.216 ns, top -0.705 ns | partition and top runs |
| Hold | >= 0 | partition -0.430 ns, top -0.367 ns (slow corner) | partition and top runs |
| Flat timing across levels | >= 0 | setup -0.447 ns, hold -0.445 ns (slow corner, flow's nominal extraction) | own checks, flat_timing |
| Clock insertion, skew (flat) | <= 5.1 ns, <= 0.7 ns | 4.76 ns, 1.536 ns at the slow corner; 2.23 ns, 0.503 ns at the fast corner | own checks, clock_tree |
| Routing | no router marker | both levels clean | partition and top runs, routing |
| Partition utilization | 54% | 56.96% | own checks, utilization |
| IR drop | 1.0% partition, 0.6% top | partition 0.78%; top not finished | partition run |
| Power, workload | -- | partition 75.0 mW | partition run |
| Partition's own clock tree | -- | latency 2.20 ns, skew 0.47 ns | partition run |
| DRC deck | no marker | partition 534 (TopVia1 and Metal5 at the grids' overlap); top not finished | partition run |
| Scan chains | 20, longest within 3% of mean | 20 of 1,222 or 1,223 flops, 0.09% over the mean, flush passes | own checks, scan_flush |
| Memory BIST from the TAP on the final netlists | 20 macros pass, faults located | pass; band 2 bank 1 at address 301, correlator macro 2 port B at 158 | own checks, bist_netlist |
| Four-state reset | no control output unknown | pass | own checks, fourstate |
| Size (sign-off) | at most 1.5 times planned | band 51,359 against 51,000, top 44,432 against 42,000 | partition and top runs |

runs/ holds the table of runs (runs/runs.csv), the records of the runs that
decided something and each level's layout picture.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model and the generator of the test cases |
| tb/ | top-level testbench; tb/unit/ holds the unit benches |
| tests/ | generated test cases, and the benches of the BIST and four-state checks |
| constraints/ | SDC by level and mode |
| flow/ | OpenROAD-flow-scripts configuration and the project's hook scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes, review table |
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
15 minutes with an empty HOME on a clean checkout.

`make signoff` (outside CI) builds both levels to GDS and their views, runs
`signoff run` at each level and then scripts/own_checks.sh, and ends with each
level's verdict and the own checks' summary. On 8 threads the partition takes
about 1.5 hours to GDS and the top about 2 hours after it; the partition's
sign-off run took 27 minutes before its DRC deck, and the deck about an hour.
`make eco-band` and `make eco-top` run the repair stage on the routed
databases, which is not in the chain yet. `tb/unit/band_unit.sh` and
`tb/unit/top_units.sh` run the unit benches.

build/ may be a link to a cache folder; stages rebuild when the content of
their inputs changes.
