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

![bbr_top after placement: four partitions along the south, the top strip and its correlator macros along the north](runs/bbr_top_place.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, and doc/integration.rst is written for the chip
integration team. doc/design_review.rst keeps the review findings and the run
that covers each.

## Status

The design is not signed off. Both levels are placed at full size at 118 MHz
on the derived floorplan, and the RTL, reference model and testbench pass the
sign-off command's function checks. No clock tree, routing, GDS or whole
`signoff run` exists yet, so every layout, timing, deck and power check of the
sign-off is still to be run, and the hand-off views (GDS, LEF, Liberty,
netlist, SPEF, SDC) are not built. The RTL is not frozen.

Open items:

- clock trees, routing, antenna repair, fill and GDS at both levels, and the
  partition's views from a routed database;
- a whole `signoff run` at each level in every mode, with each miss listed in
  signoff/pending;
- the project's own checks that need a layout: flat timing across the levels,
  clock insertion and skew, scan shift simulation through every chain, BIST
  on the final netlist (run on the synthesized netlists so far), IR drop;
- the outline is derived but not yet added to the limits as a die-area goal;
- the die is 13.84 mm2 against the plan's 9.56 mm2, because the partition
  places about 59,000 cells against the 17,000 estimated and the top's own
  logic synthesizes to 44,432 logic cells against 14,000 (the correlator
  takes about 29,000 of them with one butterfly); both levels miss sign-off's
  size bar, as signoff/pending lists;
- the TAP updates IR and DR on the rising edge that leaves Update-IR and
  Update-DR, half a cycle later than IEEE 1149.1's falling edge; this is stated
  in the interface specification and is not observable at the pins.

## Targets and results

Figures come from the runs named, on the RTL of commit df8a0ec; the top's placement also uses the repair hook
that strips rebuffer chains (runs/bbr_top_place.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | >= 996 pixels per 1,000 cycles | 999 | bench, workload |
| Correction interval | <= 48 line times | 46 | bench, workload |
| Address to output latency | <= 12 cycles, equal in every band | 10 | unit benches (band 8, slices 2) |
| Testbench runs | pass | 11 of 11 | `signoff run --only lock,design,bench`, both levels |
| Size (sign-off) | at most 1.5 times planned | band 51,359 against 51,000, top 44,432 against 42,000, both listed in signoff/pending | `signoff run --only size` |
| Mutants | 26 of 30, 14 of 20 | band 26 of 30 and 15 of 20, top 29 of 30 and 17 of 20 | `signoff run --only mutants` |
| Coverage | 90% lines and branches | band 99.2% and 99.3%, top 99.7% and 99.3% | `signoff run --only coverage` |
| Placed setup slack, slow corner | >= -0.42 ns | band +0.009 ns, top -0.406 ns | make place-band, place-top |
| Partition utilization | 54% | 53.6% | make place-band |
| Early sign-off (constraints, taps) | PARTIAL, no failure | both levels | make early |
| Four-state reset | no control output unknown | pass | scripts/check_fourstate.sh |
| Memory BIST from the TAP | 24 ports pass, faults located | pass on synthesized netlists | scripts/check_bist_netlist.sh |
| Clock insertion, skew | <= 5.1 ns, <= 0.7 ns | not run | |
| IR drop | 1.0% partition, 0.6% top | not run | |
| Scan chains | 20, longest within 3% of mean | 20, each within one flop of the mean | make check-floorplan |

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
15 minutes with an empty HOME on a clean checkout. `make place-band place-top`
places both levels; `tb/unit/band_unit.sh` and `tb/unit/top_units.sh` run the
unit benches, and `scripts/check_bist_netlist.sh` the BIST check.
