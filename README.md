# Ouarza-SRB

Ouarza-SRB is a PET scatter-correction and spectral rebinning engine in IHP SG13G2 at
103 MHz. It takes one coincidence per cycle from the coincidence sorter, corrects both
singles through a bilinear lookup grid, classifies the pair into the photopeak or the
scatter window and counts it into a 32 x 32 sinogram of that window. The host loads grids
and thresholds through a register port and reads both sinograms out as one 64-bit stream.
The block is one L-shaped top, `srb_top`, with four identical hardened partitions,
`srb_part`, each holding four SRAM macros.

<img src="runs/images/srb_top_1_4_final.png" alt="Top level, final GDS of release 1.4" width="480">

The top's final GDS of release 1.4 (run R7): `u_part0`, `u_part2` and `u_part3` in the west
column, the spine, `u_part1` above block T, and the notch for the chip's TDC array empty.

## Release 1.4 status

Release 1.4 is release 1.3's function with three faults mended: the register port no longer
lets a stale acknowledge complete the host's next access after a core reset, the pair stage
judges both singles of a pair against one set of thresholds, and mode `shift` times
`scan_en` at both levels (Ouarza-SRB specification, Releases). It is a new run of the whole
flow from `rtl/`, with spare islands added to both routed levels. Its release run is R7,
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a fresh clone of commit 910a4fa, on a copy
of the build folder of the run before it (R6, a fresh clone with an empty build folder, whose
partition and top flows R7 reused by their stamps) ([Release 1.4 sign-off](runs/release_1_4_signoff.rst)).
**The partition is signed off. The top is not**: it ends SIGNOFF OPEN on the `tool:` rows of
the density windows on the notch's edge alone, with its own check standing in. Every figure
below is R7's.

| Target | Specification | Partition | Top |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 passed; `--release` PASS, 31 passed | SIGNOFF OPEN on `drc` (`tool:` rows), 30 passed; `--release` fails on the same rows alone |
| Spare stage: cells added, removed, moved; nets rerouted | removed 0, moved 0 | 512, 0, 0; 289 | 640, 0, 0; 296 |
| Setup (slow, OCV) and hold (all corners and modes) | slack >= 0 at 9.708 ns | +0.310 ns, +0.055 ns | +0.707 ns, +0.069 ns |
| `scan_en` in mode `shift`, worst setup and hold | slack >= 0 at 40 ns | +23.206 ns, +0.645 ns | +11.258 ns, +1.161 ns |
| Flat timing, every corner and mode | slack >= 0, aim 0.05 ns | | setup +0.268 ns, hold +0.034 ns (below the aim) |
| Worst clock-pin slew at typical | 150 ps | 74.5 ps | 107.0 ps |
| Power at the peak workload (acquisition window of `test=workload`) | | 23.84 mW | 109.62 mW |
| Static IR drop at that power | partition 0.4%, top 1.2% | 0.241% | 0.310% |
| Merged upper grid at 1.25 x | 2% per rail | worst copy 0.766% (`u_part1`, VDD) | upper grid 0.465% and 0.471% |
| Current density at 1.25 x | < 70% of the DC limit | 41.70% | 25.04% |
| Spare islands | every logic cell within 150 um of an island | 32; farthest 139.1 um outside a waived port corner | 40; farthest 139.1 um |
| Density of the filled GDS | the kit's rules | judged at the top, with every copy in place | every global rule; windows on the notch's edge judged over their part on the L by `make top-density-windows` |
| Line and branch coverage | >= 90% | 100% and 99.3% | 99.1% and 98.6% |
| Mutants caught, all and control | 85% and 70% | 28 of 30 and 20 of 20 | 27 of 30 and 19 of 20 |

Closed in R7: timing in both modes (`scan_en` among the timed ports), power, IR drop and
current density, the goals, `frozen` at both levels (the routed level's placement, pins,
outline and clock tree; only displaced fillers and the spare clock leaves excepted),
equivalence with the RTL, coverage and mutants, antennas, every `drc` and `lvs` item but the
top's density rows, and all 20 own checks. The hand-off and the power reports come from R7.
Open, each a `tool:` row in `signoff/pending` with the smallest own check standing in:

- `srb_top_spare:drc:rule/AFil.g2` and `rule/M*Fil.h`. The kit's deck decides a window on
  the notch's edge over its whole area, but the notch is the chip's TDC area, which the block
  must leave empty. `make top-density-windows` judges each such window over its part on the L
  and passes (Activ 30.01 to 38.07%, Metal1 to Metal5 29.57 to 58.80%). The rows hold whole
  rules, so the 25% minimum of a window inside the L rests on that check, not on the top's
  verdict.

## Known weaknesses

- Flat timing's worst hold is +0.034 ns, below the aim of 0.05 ns: a scan path inside
  `u_part0` at the fast corner, which the partition alone times at +0.055 ns.
- The partition's port corner (x 1500 to 1620 um, y 190 to 310 um, rows 98.5% full) is
  waived from the spare spread rule: 138 of its 335 logic cells lie beyond 150 um of an
  island, the farthest 245.0 um. The nearest free spare flop to a partition cell is up to
  253.0 um away.
- Each partition leaf drives eight registers, so each island's flops hang on a clock buffer
  of their own on a tree net. They widen sign-off's clock skew (partition 0.480 ns, top
  0.388 ns) and drive nothing. The top's worst clock-pin slew, 107.0 ps, is on the flops of
  island 6, 539 um from their buffer.
- The register port's wait for the core's acknowledge to fall is never taken at 25 and
  103 MHz, so no test can fail on its removal (a listed equivalent mutant), and the top's
  coverage misses it.
- The stricter antenna deck, run by hand on R7's filled GDS, flags one net: an input of
  the grid SRAM `u_lookup/u_bank_even/u_macro` in the partition (`A_DIN[22]`), at a
  cumulative ratio of 200.37 against 200. Sign-off's `antenna` and `drc` checks pass
  it.
- The partition bench leaves out preloads during drain sweeps, `test_mode` or `scan_en` high,
  resets shorter than 16 cycles and `scan_out` ([Partition bench](runs/partition_bench.rst)).
- Fill is modelled as grounded wires in the flow's extraction, and coupling between the top's
  wires and the partition's fill is in neither level's (run F3). Power comes from a
  simulation without cell delays, so every power figure leaves out glitches.
- `--release` leaves out the kit's extra DRC rules above 10,000 cells. No ATPG patterns are
  delivered; every scan chain is flushed in simulation.

## Earlier releases

Releases 1.0 to 1.3 were built on release 1.0's layout, and make builds them at commit
94b9413. Release 1.0 (commit c525dab, run S7) has both levels signed off. Release 1.1
(commit 9b03d4b, run R3) counts a mixed pair in the scatter window by an ECO on the routed
partition, and release 1.2 (commit a9054c7, run R4) adds the spare islands; each has its
partition signed off and its top OPEN on `tool:` rows alone. Release 1.3 (a metal-only fix of
the saturation rule and `ID`) had only its hand trial H1, and no release run. Their records
are listed in [Runs](runs/index.rst).

## Building

`make signoff` builds and signs off release 1.4. It synthesizes both levels from `rtl/`,
runs the partition's flow to its GDS and views and then the top's on them, and puts the
spare islands into both routed levels (`flow/eco/spare_eco.tcl`), the top on the spare
partition's views. Both GDS are streamed and filled, `signoff` runs on both spare levels,
and then every own check. The summary in `build/signoff/summary.txt` passes only when both
verdicts are SIGNOFF PASS and every own check passes. Releases 1.0 to 1.3 were ECOs on
release 1.0's layout. Their patches (`eco/`), ECO and metal-fix stages (`flow/function_eco.mk`,
`flow/metal_eco.mk`, `flow/masks.mk` and the scripts they name) and configurations stay in
the tree outside make and CI, and `make signoff SIGNOFF_RELEASE=1.0` to `1.3` builds them at
commit 94b9413.

Tools: the machine's `signoff` command, which is required since it is the project's
sign-off, OpenROAD with OpenSTA, Yosys, Verilator, Icarus Verilog, KLayout, Magic, Netgen,
make and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` and the flow platform
in `$FLOW_HOME`. `build/` holds every result and may be a link to a cache folder. Set
`THREADS` to pin the thread count of every tool. Runs repeat exactly at a fixed count, and
the stamps hold it, so a build folder is reused only at the same count.

| Command | What it does |
|---|---|
| `make test` | The test command, which CI runs: the model's cases, lock, design, bench, coverage and mutants of both spare levels, the mutants of the saturation guard, `ID` and the register port (`make test-mutants-lines`), the four-state reset simulation, the current-density, merged-grid, power-report, power-run and density-window fixtures, both flows through placement with their floorplan checks, early sign-off of both placed databases, and the negative cases of the own checks |
| `make signoff` | Release 1.4 built and signed off as above |
| `make signoff-checks` | The own checks alone, on levels already built and signed off |
| `make part-gds`, `make top-gds`, `make part-views`, `make part-place`, `make top-place` | One level's flow to its GDS or through detailed placement, and the partition's LEF and Liberty |
| `make spare-part`, `make spare-part-views`, `make spare-top` | The spare islands inserted into the routed partition and top, each to its GDS, with the spare partition's LEF and Liberty |
| `make power-reports` | Power, static drop, current density and tap currents of both levels at 1.25 x, from the sign-off outputs, into `build/power_reports/summary.txt` |
| `make handoff` | Hand-off views of both levels in `build/handoff/LEVEL` (GDS, LEF, Liberty and SPEF of each corner, netlists, a stand-alone SDC of each mode and corner, the top's port comparison, each level's spare map, a manifest), only from a sign-off that passed unless `HANDOFF_REQUIRE_SIGNOFF=0`. `HANDOFF_ACCEPT_TOOL_OPEN=1` also takes an OPEN verdict whose open items are all `tool:` rows, and the manifest lists them |
| `make part-fill`, `make top-fill` | Metal and Activ fill of each level's final GDS into `6_final_fill.gds`, the top's with the filled partition in place and its L drawn as prBoundary |
| `make check-spares-part`, `make check-spares-top` | The spare islands of a level's final DEF against its spare map and island plan: every island complete, every island centre in a region, every logic cell outside the waived box within reach of an island, and at the top every `reg_clk` register within reach of an island with free `reg_clk` spare flops |
| `make nearest-spares`, `make mark-spares`, `make test-spares` | The nearest free spares of each cell kind around a point or instance, to plan a metal-only fix; a level's map written again with used spares marked; and both run on spares wired in a copy of each final DEF |
| `make final-pictures` | Pictures of both final GDS |

Every other target is listed in [Make targets](doc/make_targets.rst). `make test-flow` and
the negative cases place the top on an abstract of the placed partition
(`SRB_PART_VIEWS=placed`), so that CI need not route the partition. Every other target
builds the top on the routed partition's views.

## Further reading

- [Runs](runs/index.rst), the table of every run with its record.
- [Integration notes](doc/integration.rst), for the chip team: outline, pins, supply,
  clocks, port timing, hand-off views, fill and the open items of each release.
- [Ouarza-SRB specification](doc/specification.rst), [Ouarza-SRB interface](doc/interface.rst),
  [Partition interface](doc/partition.rst), [Verification plan](doc/verification.rst) and
  [Design review](doc/design_review.rst).

The repository holds `rtl/` (Verilog, one module per file), `tb/` (reference model and
testbenches), `tests/`, `constraints/` (SDC by level and mode), `flow/` (Yosys and OpenROAD
scripts by level), `eco/` (the patches of releases 1.1 and 1.3, built at commit 94b9413), `scripts/`, `signoff/` (configurations, the
specification's limits and the open items), `designs/`, `doc/` and `runs/`.
