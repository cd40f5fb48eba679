# Ouarza-SRB

Ouarza-SRB is a PET scatter-correction and spectral rebinning engine in IHP SG13G2 at
103 MHz. It takes one coincidence per cycle from the coincidence sorter, corrects both
singles through a bilinear lookup grid, classifies the pair into the photopeak or the
scatter window and counts it into a 32 x 32 sinogram of that window. The host loads grids
and thresholds through a register port and reads both sinograms out as one 64-bit stream.
The block is one L-shaped top, `srb_top`, with four identical hardened partitions,
`srb_part`, each holding four SRAM macros.

<img src="runs/images/srb_top_1_1_final.png" alt="Top level, final GDS of release 1.1" width="480">

The top's filled GDS of release 1.1 (run R3): `u_part0`, `u_part2` and `u_part3` in the west
column, the spine east of it, `u_part1` above block T, and the notch for the chip's TDC array
left empty.

## Release 1.1 status

Release 1.1 counts a mixed pair in the scatter window (Ouarza-SRB interface, Pair
classification). Its one release run is R3, `make signoff THREADS=4 SIGNOFF_FLAGS=--record`
in a fresh clone of commit 9b03d4b with an empty build folder
([Release 1.1 sign-off (run R3)](runs/release_1_1_signoff.rst)). **The partition is signed
off. The top is not**: it ends SIGNOFF OPEN on three `tool:` rows alone, each with its own
check standing in. Every figure below is R3's.

| Target | Specification | Partition | Top |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 passed; `--release` PASS | SIGNOFF OPEN on `frozen` and `drc` (`tool:` rows), 29 passed; `--release` fails on the same rows |
| ECO goals | cells added <= 7, removed <= 6, moved 0, nets rerouted <= 33 | 7, 6, 0, 33 | |
| Setup (slow, OCV) and hold (slow, fast) | slack >= 0 at 9.708 ns | +0.253 ns, +0.035 ns | +0.655 ns, +0.062 ns |
| Flat timing, every corner and mode | slack >= 0, aim 0.05 ns | | setup +0.211 ns, hold +0.072 ns; with both levels' fill +0.175 ns and +0.072 ns |
| Power at the peak workload (acquisition window of `test=workload`) | | 22.97 mW | 105.5 mW |
| Static IR drop at that power | partition 0.4%, top 1.2% | 0.329% | 0.313% |
| Merged upper grid at 1.25 x | 2% per rail | worst copy 0.862% (`u_part1`, VDD) | upper grid 0.450% and 0.455% |
| Current density at 1.25 x | < 70% of the DC limit | 36.51% | 27.11% |
| Density of the filled GDS | the kit's rules | judged at the top, with every copy in place | every global rule; windows on the notch's edge 29.68% or more over their part on the L |
| Cells defined once in the GDS | | only the kit's own repeated shapes | only the kit's own, and 2 in the top's DEF |
| Line and branch coverage | >= 90% | 100% and 99.3% | 99.3% and 99.0% |
| Mutants caught | 26 of 30, and 14 of 20 in control | 27 and 20 (26 and 19 by the design's own bench) | 26 and 19 |

Closed in R3: timing, power, IR drop and current density, the ECO goals, equivalence with the
patched RTL, coverage and mutants, antennas, every `drc` and `lvs` item of the partition and
every `lvs`, `levels` and non-density `drc` item of the top, and all 15 own checks. The
hand-off (`make handoff`, the top's OPEN accepted on its `tool:` rows and listed in the
manifest) and the power reports were written from R3. Open, each a `tool:` row in
`signoff/pending` with the smallest own check standing in:

- `srb_top_eco:frozen`. The ECO keeps the top's database byte for byte, and the command
  refuses a start equal to the final layout. `make check-top-kept` stands in and passes.
- `srb_top_eco:drc:rule/AFil.g2` and `rule/M*Fil.h`. The kit's deck decides a window on the
  notch's edge over its whole area, but the notch is the chip's TDC area, which the block must
  leave empty. Over their part on the L these windows hold 29.68% or more against 25%, and
  `make top-density-windows` stands in and passes.

## Known weaknesses

- The pending rows of the window minimums hold whole rules, so the 25% minimum of a window
  inside the L rests on `make top-density-windows`, not on the top's verdict (run F4).
- The partition bench leaves out preloads during drain sweeps, `test_mode` or `scan_en` high,
  resets shorter than 16 cycles and `scan_out` ([Partition bench](runs/partition_bench.rst)).
- A release counts mutants from the design's own bench alone, so the partition's release
  figure is 26 of 30 and 19 of 20, without the partition bench's 27 and 20.
- The partition's shift-mode hold from `core_rst_n` is +0.035 ns at sign-off (the platform's
  Liberty 0.1.3) and -0.001 ns in the flow's timing with the kit's 0.1.4 (run F1). The top's
  shift-mode hold from `reg_rst_n` reads +0.047 ns flat, a port path under the 0.05 ns aim
  (run F3).
- Fill is modelled as grounded wires in the flow's extraction. Coupling between the top's
  wires and the partition's fill beneath them is in neither level's extraction (run F3).
- Release 1.0's stream, kept as released, repeats the shapes of every cell that two files
  define (integration notes, Cell definitions).
- Power comes from a simulation without cell delays, so every power figure leaves out glitches.
- `--release` leaves out the kit's extra DRC rules above 10,000 cells. R2's full top runs
  passed them.
- No ATPG patterns are delivered. Every scan chain is flushed in simulation.

## Release 1.0

Release 1.0 is commit c525dab, the design of d7e8317 with the figures of its `make signoff`
run S7, and both levels are signed off. In S7 each ended SIGNOFF PASS with every own check
passing, and `signoff run --release` on c525dab passed both with nothing open. Its targets,
what it closed and what it left open are in [Runs of make signoff](runs/signoff_runs.rst)
(sections S7, Release 1.0 and Release 1.0 against its targets).

## Building

`make signoff` signs off release 1.1, the default. It builds release 1.0's levels from the
frozen sources as the ECO's start, applies `eco/release_1_1.patch` to a copy of the sources
in `build/eco_src`, copies the changed cone into release 1.0's routed partition as a scripted
stage, streams the top again with the ECO partition and fills both GDS. It then runs
`signoff` on both ECO levels and every own check on the ECO design. `make signoff
SIGNOFF_RELEASE=1.0` builds and signs off release 1.0 alone, as it was released. The summary
in `build/signoff/summary.txt` passes only when both verdicts are SIGNOFF PASS and every own
check passes.

Tools: the machine's `signoff` command, which is required since it is the project's
sign-off, OpenROAD with OpenSTA, Yosys, Verilator, Icarus Verilog, KLayout, Magic, Netgen,
make and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` and the flow platform
in `$FLOW_HOME`. `build/` holds every result and may be a link to a cache folder. Set
`THREADS` to pin the thread count of every tool. Runs repeat exactly at a fixed count, and
the stamps hold it, so a build folder is reused only at the same count. The top's `drc`
takes about 30 min once the partition's own run has passed (run R3). Without that run the
command checks the partition's inside flat, which held 45 GB of memory and 10.6 GB of swap
(run R2).

| Command | What it does |
|---|---|
| `make test` | The test command, which CI runs: the model's cases of both releases, lock, design, bench, coverage and mutants at both ECO levels (lock, design and bench of release 1.0), the four-state reset simulation, the current-density, merged-grid, power-report, power-run and density-window fixtures, both flows through placement with their floorplan checks, early sign-off of both placed databases, and the negative cases of the own checks |
| `make signoff` | Release 1.1 built and signed off as above, or release 1.0 with `SIGNOFF_RELEASE=1.0` |
| `make signoff-checks` | The own checks alone, on levels already built and signed off |
| `make part-gds`, `make top-gds`, `make part-views` | One level's flow to its GDS, and the partition's LEF and Liberty |
| `make part-place`, `make top-place` | One level's flow through detailed placement |
| `make eco-src`, `make eco-part`, `make eco-part-views`, `make eco-top` | The patched sources, the ECO partition to GDS, its views, and the top streamed with it |
| `make check-top-kept` | The ECO top's database against release 1.0's, byte for byte |
| `make spare-part`, `make spare-part-views`, `make spare-top` | Release 1.2's spare islands inserted into release 1.1's routed partition and into the routed top, each to its GDS, with the spare partition's LEF and Liberty |
| `make check-spare-lef` | The spare partition's LEF against release 1.1's, which the top's database holds |
| `make metal-trial` | A metal-only trial fix on a copy of release 1.2's partition, judged with `signoff/srb_part_metal_trial.toml` (run M1) |
| `make check-floorplan`, `make check-top` | Floorplan and scan targets of the partition or top database (TopMetal2 spacing at the top) |
| `make top-channel`, `make top-detours` | The top's global route with the event channel's overflow, and the nets that it detours |
| `make test-model`, `make test-xreset` | The reference model against its hand-worked cases, and the four-state reset simulation |
| `make scanflush-part`, `make scanflush-top` | Scan shift simulation of a final netlist through every chain |
| `make flat-timing`, `make clock-report` | The top timed flat with every partition copy, and the clock skew of every register group against the specification's window, from both levels' sign-off outputs (release 1.0's unless `FLAT_TOP_SIGNOFF` and `FLAT_PART_SIGNOFF` name others, as `make signoff` does) |
| `make check-current-density`, `make check-merged-grid` | Current density of a sign-off run at 1.25 x, and IR drop and current density of the merged upper grid fed from the taps |
| `make power-reports` | Power, static drop, current density and tap currents of both levels at 1.25 x, from the sign-off outputs, into `build/power_reports/summary.txt` |
| `make power-windows`, `make power-fast` | Each level's power check on every 1 us sub-window of its sign-off window (`build/power_windows/windows.rpt`), and power, drop and current density at the fast corner (`build/power_fast/corners.rpt`). `POWER_PART_SIGNOFF`, `POWER_TOP_SIGNOFF`, `POWER_PART_DB` and `POWER_TOP_DB` take another build's folders |
| `make handoff` | Hand-off views of both levels in `build/handoff/LEVEL` (GDS, LEF, Liberty and SPEF of each corner, netlists, a stand-alone SDC of each mode and corner, the top's port comparison, the spare map of a level with spare islands, a manifest), only from a sign-off that passed unless `HANDOFF_REQUIRE_SIGNOFF=0`. `HANDOFF_ACCEPT_TOOL_OPEN=1` also takes an OPEN verdict whose open items are all `tool:` rows, and the manifest lists them. `HANDOFF_FROM_LEVEL` and `HANDOFF_SIGNOFF_LEVEL` take another build's folders |
| `make handoff-sdc-compare` | Every port's slack under the hand-off SDC against the project's SDC, in sign-off's own timing sessions, into `build/handoff/work/sdc_compare.txt` |
| `make part-fill`, `make top-fill` | Metal and Activ fill of each level's final GDS into `6_final_fill.gds`, the top's with the filled partition in place and its L drawn as prBoundary. `FILL_PART_DIR`, `FILL_TOP_DIR`, `FILL_PART_OUT` and `FILL_TOP_OUT` point them at another build |
| `make gds-cells` | Repeated shapes in each level's filled GDS beyond the kit's own, and with `GDS_CELLS_PART_REF` and `GDS_CELLS_TOP_REF` an XOR of every layer against another stream |
| `make density`, `make part-density`, `make top-density` | The kit's density deck and each layer's lowest and highest window, on `DENSITY_GDS` or a filled GDS |
| `make top-density-windows` | The top's 800 um windows over their part inside the L, against the kit's window limits (run by `make signoff` for release 1.1) |
| `make part-fill-drc`, `make top-fill-drc` | The kit's main DRC deck on a filled GDS |
| `make fill-timing` | Both levels extracted and timed with and without their fill, the fill as grounded wires |
| `make flat-fill-timing` | The flat sessions of `make flat-timing` on sign-off's SPEF and on the flow's extraction of both levels without and with fill, side by side |
| `make top-footprint-density`, `make test-footprint-density` | Each layer's density over every partition copy in the top's filled GDS and in each of the deck's windows over it, and its failing case |
| `make check-spares-part`, `make check-spares-top` | The spare islands of a level's final DEF against its spare map and the island plan of its spare stage: every island complete, the plan's island count, every island centre in a region, and every logic cell outside the waived box within reach of an island, into `build/spares/LEVEL.rpt`. `SPARES_PART_DIR` and `SPARES_TOP_DIR` take other level folders |
| `make nearest-spares` | The nearest free spares of each cell or kind in `SPARES_CELLS` around `SPARES_AT` (X,Y in um, or an instance), at the level in `SPARES_LEVEL` (part or top), to plan a metal-only fix |
| `make wire-rc`, `make wire-rc-check` | The flow's wire estimates fitted to the routed extraction, and each stage timed on the old and fitted figures |
| `make final-pictures` | Pictures of both final GDS |

The fill, hand-off, merged-grid and power targets take the release that `SIGNOFF_RELEASE`
names (1.1 unless set), and their variables can point them at another build. `make
test-flow` and the negative cases place the top on an abstract of the placed partition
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
scripts by level), `eco/` (release 1.1's patch), `scripts/`, `signoff/` (configurations, the
specification's limits and the open items), `designs/`, `doc/` and `runs/`.
