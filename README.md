# Ouarza-SRB

Ouarza-SRB is a PET scatter-correction and spectral rebinning engine in IHP SG13G2 at
103 MHz. It takes one coincidence per cycle from the coincidence sorter, corrects both
singles through a bilinear lookup grid, classifies the pair into the photopeak or the
scatter window and counts it into a 32 x 32 sinogram of that window. The host loads grids
and thresholds through a register port and reads both sinograms out as one 64-bit stream.
The block is one L-shaped top, `srb_top`, with four identical hardened partitions,
`srb_part`, each holding four SRAM macros.

<img src="runs/images/srb_top_1_2_final.png" alt="Top level, final GDS of release 1.2" width="480">

The top's filled GDS of release 1.2 (run R4): `u_part0`, `u_part2` and `u_part3` in the west
column, the spine, `u_part1` above block T, and the notch for the chip's TDC array empty.

## Release 1.2 status

Release 1.2 is release 1.1's function with islands of spare cells in both levels, put in by
a scripted ECO stage on release 1.1's routed databases, so that a later logic fix needs only
new metal layers (Ouarza-SRB specification, Spare cells). Its one release run is R4, `make
signoff THREADS=4 SIGNOFF_FLAGS=--record` in a fresh clone of commit a9054c7 with an empty
build folder ([Release 1.2 sign-off (run R4)](runs/release_1_2_signoff.rst)). **The
partition is signed off. The top is not**: it ends SIGNOFF OPEN on the `tool:` rows of the
density windows on the notch's edge alone, with its own check standing in. Every figure below
is R4's.

| Target | Specification | Partition | Top |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 passed; `--release` PASS | SIGNOFF OPEN on `drc` (`tool:` rows), 30 passed; `--release` fails on the same rows alone |
| Spare-stage goals (set from hand trial X1) | cells added, removed 0, moved 0, nets rerouted | 416, 0, 0, 257 (goals 416, 0, 0, 257) | 688, 0, 0, 370 (goals 688, 0, 0, 370) |
| Setup (slow, OCV) and hold (all corners and modes) | slack >= 0 at 9.708 ns | +0.252 ns, +0.033 ns | +0.637 ns, +0.066 ns |
| Flat timing, every corner and mode | slack >= 0, aim 0.05 ns | | setup +0.210 ns, hold +0.072 ns; with both levels' fill +0.174 ns and +0.072 ns |
| Power at the peak workload (acquisition window of `test=workload`) | | 23.42 mW | 107.90 mW |
| Static IR drop at that power | partition 0.4%, top 1.2% | 0.329% | 0.318% |
| Merged upper grid at 1.25 x | 2% per rail | worst copy 0.870% (`u_part1`, VDD) | upper grid 0.459% and 0.464% |
| Current density at 1.25 x | < 70% of the DC limit | 36.48% | 27.11% |
| Spare islands, cells | every logic cell within 150 um of an island | 26, 416; farthest 149.3 um outside a waived port corner | 43, 688; farthest 134.4 um |
| Density of the filled GDS | the kit's rules | judged at the top, with every copy in place | every global rule; windows on the notch's edge judged over their part on the L by `make top-density-windows` |
| Line and branch coverage | >= 90% | 100% and 99.3% | 99.3% and 99.0% |
| Mutants caught | 26 of 30, and 14 of 20 in control | 27 and 20 (26 and 19 in `--release`, by the design's own bench) | 26 and 19 |

Closed in R4: timing, power, IR drop and current density, the goals, `frozen` at both levels
(release 1.1's placement, pins, outline and clock tree; only displaced fillers and the spare
clock leaves excepted), equivalence with release 1.1's function, coverage and mutants,
antennas, every `drc` and `lvs` item but the top's density rows, and all 18 own checks (the
scan flush with the mapped spare flops as the only flops outside the chains, the clock report
and the spare spread checks among them). The hand-off (both spare maps; the top's OPEN
accepted on its `tool:` rows and listed in the manifest) and the power reports come from R4.
Open, each a `tool:` row in `signoff/pending` with the smallest own check standing in:

- `srb_top_spare:drc:rule/AFil.g2` and `rule/M*Fil.h`. The kit's deck decides a window on
  the notch's edge over its whole area, but the notch is the chip's TDC area, which the block
  must leave empty. `make top-density-windows` judges each such window over its part on the L
  and passes. The rows hold whole rules, so the 25% minimum of a window inside the L rests on
  that check, not on the top's verdict (run F4).

## Release 1.3 in progress

Release 1.3 rejects a pair with a saturated single and reads `ID` 0x53524203, as a
metal-only fix on release 1.2's routed levels with their spares (Ouarza-SRB specification,
Metal-only fix). Its hand trial H1 built both levels by make on R4's databases: only the
touched nets change, no base mask changes (Metal1 to Metal4 and Via1 to Via3 do), and the
partition's sign-off passed every check but `record` ([Release 1.3 metal-only fix (hand
trial H1)](runs/release_1_3_metal_fix.rst)). Its release run has not been made, so release
1.2 above is the latest signed-off release.

## Known weaknesses

- The partition's port corner (x 1500 to 1620 um, y 190 to 310 um, rows 98.5% full) is
  waived from the spare spread rule: 175 of its 345 logic cells lie beyond 150 um of an
  island, the farthest 253.8 um. The nearest spare flop to a partition cell is up to 266.7 um
  away. The rule needs 26 islands in the partition and 43 at the top, more than the plan's
  estimate of about 17 and 20, since the spine and the logic band are narrow.
- Each partition leaf drives eight registers, so each island's flops hang on a clock buffer
  of their own on a tree net. They widen sign-off's clock skew (partition 0.345 ns, against
  0.233 ns in release 1.1), and drive nothing.
- At the top a spare flop of a register's own clock can be farther than 150 um: 200 of the
  2,713 `core_clk` registers (farthest 244.0 um, in block T's south rows by the register
  port, whose islands take `reg_clk`). In the partition only the waived corner's are.
- The partition bench leaves out preloads during drain sweeps, `test_mode` or `scan_en` high,
  resets shorter than 16 cycles and `scan_out` ([Partition bench](runs/partition_bench.rst)).
- The partition's shift-mode hold from `core_rst_n` is +0.033 ns at sign-off (the platform's
  Liberty 0.1.3), a port path held to the shift SDC's budget; in the flow's timing with the
  kit's 0.1.4 it read -0.001 ns on release 1.0 (run F1).
- Fill is modelled as grounded wires in the flow's extraction, and coupling between the top's
  wires and the partition's fill is in neither level's (run F3). Power comes from a
  simulation without cell delays, so every power figure leaves out glitches.
- `--release` leaves out the kit's extra DRC rules above 10,000 cells. R2's full top runs
  passed them. No ATPG patterns are delivered; every scan chain is flushed in simulation.

## Releases 1.1 and 1.0

Release 1.1 (commit 9b03d4b, run R3) counts a mixed pair in the scatter window, by an ECO on
release 1.0's routed partition, with fill at both levels. The partition is signed off; the
top ended SIGNOFF OPEN on `tool:` rows alone (`frozen` and the notch-edge density windows)
([Release 1.1 sign-off (run R3)](runs/release_1_1_signoff.rst)). Release 1.0 (commit c525dab,
run S7) has both levels signed off, and `signoff run --release` passed both ([Runs of make
signoff](runs/signoff_runs.rst)).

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
  clocks, port timing, hand-off views, fill and the open items of both releases.
- [Ouarza-SRB specification](doc/specification.rst), [Ouarza-SRB interface](doc/interface.rst),
  [Partition interface](doc/partition.rst), [Verification plan](doc/verification.rst) and
  [Design review](doc/design_review.rst).

The repository holds `rtl/` (Verilog, one module per file), `tb/` (reference model and
testbenches), `tests/`, `constraints/` (SDC by level and mode), `flow/` (Yosys and OpenROAD
scripts by level), `eco/` (the patches of releases 1.1 and 1.3, built at commit 94b9413), `scripts/`, `signoff/` (configurations, the
specification's limits and the open items), `designs/`, `doc/` and `runs/`.
