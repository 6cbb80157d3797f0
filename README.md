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

The design is not signed off. The RTL was frozen at commit b7e0ca2 (runs/rtl_freeze.rst) and both levels were
rebuilt from it on the outline derived for 54% utilization: partition 1,120.80 x 2,457.00 um, die 4,638.20 x
3,092.13 um. Figures below name their run; "partition run" is `signoff run signoff/bbr_band.toml` on the partition
routed by the flow of commit f711faf, the figures of the earlier pass are in runs/.

Closed in this pass:

- RTL freeze: the alignment defect (`skew_borders` now passes in the sign-off bench), the TAP's update registers on
  the falling `tck` edge, one port register set per partition for the offset broadcast and per-bank copies of the
  window's select registers;
- the partition's grid: no TopMetal1 strap crosses a bank edge, and the TopVia1 overlap of the first pass is gone
  on the grid alone (runs/bbr_band_grid.rst);
- the partition routed clean on the derived outline, with setup met in every mode, no bank read-data pin over its
  64 fF and 53.65% utilization; at the partition run lock, design, size, bench, coverage, crossings, equivalence,
  structure, placement, antenna, parasitics, corners, grid, macros, routing, constraints, clocks, exceptions, SDC,
  RTL, gate simulation, LVS, power, IR drop (0.77% VDD, 0.72% VSS), the DRC deck and the die-area goal pass;
- size at both levels against the corrected planned sizes;
- partition mutants 28 of 30 and control 15 of 20 after the bench's `late_lead` and `second_change` runs and a
  planted bank read fault (`signoff run --only lock,design,bench,coverage,mutants`, commit a5703ac);
- the capture mode's bus bound (the tester holds the bus for a shift period), the designed clock steps (bank and
  correlator macro clock leads, partition clock pins balanced from the partition's mean latency) and the scan and
  BIST checks through the top's test ports with two faults at once (doc/test.rst, runs/test_access.rst).

Open, each in signoff/pending with its figure and cause:

- partition hold at the bank address pins (-0.039 ns slow, -0.114 ns fast, 13 endpoints) and five bank clock pins
  over the slew limit (0.92 ns against 0.595 ns): the clock lead moved those pins to the ends of long tree wires.
  The repair stage on the routed database buffers them, but its bounded reroute leaves six Metal4 shorts against
  bank 0's supply pins, so it stays out of the chain (runs/bbr_band_route.rst);
- the top routed at RTL freeze (flow d7dcb35, 0 router markers; `signoff --only
  design,parasitics,slack,electrical,clocks,routing`): clocks and routing pass, setup misses by 1.418 ns on the APB
  handshake's held data into the sample queues (a pclk-to-clk crossing bounded by one clk period), hold by 0.199 ns
  at the fast corner from the partitions' offset port registers, and two clock buffers exceed the fanout limit after
  the macro clock moves; its whole sign-off run (DRC, LVS, IR, levels, goals, faults) has not been run;
- the stage that strips repair's rebuffer chains called `remove_buffers` with names it did not match, which strips
  every buffer: at the top it removed 8,027 placement buffers, which global routing then rebuilt;
- flat clock skew 1.205 ns at the slow corner and 0.750 ns at the fast corner against 0.7 ns (func; insertion 4.365
  ns): the pin moves and balancing steps are judged on estimates, and a trunk of placed buffers is still to be
  built (runs/clock_tree.rst);
- the top's whole sign-off run (DRC, LVS, IR drop, power and the other checks) on the new database;
- a band whose compressor stalls keeps its lag after the stall (runs/verification.rst, design review).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | >= 996 pixels per 1,000 cycles | 999 | partition run, bench |
| Correction interval | <= 48 line times | 46 | partition run, bench |
| Address to output latency | <= 12 cycles, equal in every band | 10 in every band | tb/unit/top_latency.sh |
| Band alignment within the model's limits | same cycle in every band | pass on skew_borders, second_change, late_lead | partition run, bench |
| Mutants | 26 of 30, 14 of 20 | band 28 and 15, top 30 and 18 | signoff --only ...,mutants, commit a5703ac |
| Coverage | 90% lines and branches | band 99.3% and 99.0%, top 99.7% and 99.3% | same |
| Setup, slow corner | >= 0 | partition met; top -1.418 ns (APB handshake data into the queues) | partition run; top --only run |
| Flat timing across levels (func) | >= 0 | setup -0.889 ns slow, hold -0.233 ns fast | scripts/flat_sta.sh flat_timing --from flow --modes func |
| Hold | >= 0 | partition -0.114 ns fast, -0.039 ns slow (bank A_ADDR); top -0.199 ns fast (offset ports) | partition run; top --only run |
| Clock insertion, skew (flat) | <= 5.1 ns, <= 0.7 ns | 4.365 ns; skew 1.205 ns slow, 0.750 ns fast (func) | scripts/flat_sta.sh clock_tree --from flow --modes func |
| Routing | no router marker | both levels clean | partition run; top --only run |
| DRC deck | no marker | partition clean; top not run | partition run |
| Clock-pin slew, top | <= 150 ps at typical | pass | top --only run, clocks |
| Partition utilization | 54% +/- 1 | 53.65% | scripts/utilization.tcl on the routed partition |
| Die area, aspect | 2.70-2.80 mm2, 14.10-14.60 mm2, 1.495-1.505 | 2.754 mm2, 14.342 mm2, 1.500 (outline) | flow configuration |
| IR drop | 1.0% partition, 0.6% top | partition 0.77% VDD, 0.72% VSS | partition run |
| Scan chains | 20, longest within 3% of mean | 20 chains of 1,243 or 1,244 flops, 0.03% over the mean, 137 lockup latches | scripts/chain_description.sh on the final databases |
| Memory BIST from the TAP | 20 macros pass, faults located | pass on the final netlists; planted faults located singly and two at once; 10,247 cycles, 86.8 us | scripts/check_bist_netlist.sh on the final netlists |
| Scan through the top's ports | every chain shifts and captures | flush and random load, 20 predicted captures, pass on the final netlists (zero delay) | scripts/check_scan_flush.sh on the final netlists |
| Size | at most twice the planned cells | pass at both levels | signoff --only size |

The figures of this README come from the databases routed at RTL freeze (partition flow f711faf, top flow
d7dcb35) and the checks named with each; runs/signoff.csv holds the figures recorded from them.

runs/ holds the table of runs (runs/runs.csv), the records of the runs that
decided something and each level's layout picture.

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
about 30 minutes with an empty HOME on a clean checkout while the machine was running the flow.

`make signoff` (outside CI) builds both levels to GDS and their views, runs
`signoff run` at each level, then `make handoff`, which writes the hand-off
views of both levels into build/handoff with the parasitics that sign-off
extracted, and then scripts/own_checks.sh. It ends with each level's verdict
and the own checks' summary. On 8 threads the partition takes
about 1.5 hours to GDS and the top about 2 hours after it; the partition's
sign-off run took 27 minutes before its DRC deck, and the deck about an hour.
`make eco-band` and `make eco-top` run the repair stage on the routed
databases, which is not in the chain yet. `tb/unit/band_unit.sh` and
`tb/unit/top_units.sh` run the unit benches.

build/ may be a link to a cache folder; stages rebuild when the content of
their inputs changes.
