# Ouarza-SRB

Ouarza-SRB is a PET scatter-correction and spectral rebinning engine in IHP SG13G2 at
103 MHz. It takes one coincidence per cycle from the coincidence sorter, corrects both
singles through a bilinear lookup grid, classifies the pair into the photopeak or the
scatter window and counts it into a 32 x 32 sinogram of that window. The host loads grids
and thresholds through a register port and reads both sinograms out as one 64-bit stream.
The block is one L-shaped top, `srb_top`, with four identical hardened partitions,
`srb_part`, each holding four SRAM macros.

<img src="runs/images/srb_top_final.png" alt="Top level, final GDS" width="480">

The top's final GDS: `u_part0`, `u_part2` and `u_part3` in the west column, the spine east of
it, `u_part1` above block T, and the notch for the chip's TDC array left empty.

## Release 1.1 status

Release 1.1 counts a mixed pair in the scatter window (Ouarza-SRB interface, Pair
classification) and is not signed off. The figures are those of run R2, its `make signoff`
from a fresh clone ([Release 1.1 ECO on the routed partition](runs/release_1_1_eco.rst)),
row by row until the release run replaces them. The verdicts are those expected from the
configuration as it now stands, not yet measured.

| Target | Specification | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS expected (R2: OPEN on TM2.c alone) | OPEN expected on the three `tool:` rows below (R2: OPEN on frozen, drc, lvs, levels) | not yet run (R2) |
| ECO goals | cells added <= 7, removed <= 6, moved 0, nets rerouted <= 33 | 7, 6, 0, 33 | | R2 |
| Frozen (release 1.0's final layout) | placement, pins, pin order, outline, clock tree kept | pass, the 6 swept gates excepted | `tool:` row, `make check-top-kept` passes | R2 |
| Setup (slow, OCV) and hold (slow, fast) | slack >= 0 at 9.708 ns | +0.253 ns, +0.035 ns | +0.655 ns, +0.062 ns | R2 |
| Flat timing, every corner and mode | slack >= 0, aim 0.05 ns | | setup +0.211 ns, hold +0.072 ns | R2 |
| Power at the peak workload (acquisition window of `test=workload`), and over its 1 us sub-windows | | 22.97 mW (21.90 to 23.28 mW) | 105.5 mW (101.2 to 106.8 mW) | R2 |
| Static IR drop at that power | partition 0.4%, top 1.2% | 0.329% | 0.313% | R2 |
| Merged upper grid at 1.25 x | 2% per rail | worst copy 0.8615% (`u_part1`, VDD) | upper grid 0.450% and 0.455% | R2 |
| Current density at 1.25 x | < 70% of the DC limit | 36.51% | 27.11% | R2 |
| Density of the filled GDS | the kit's rules | every rule but TM2.c, no longer judged at this level | every global rule over the L, and the windows on the notch's edge flagged by the deck, each at least 29.68% over its part on the L | R2 |
| Line and branch coverage | >= 90% | 100% and 99.3% | 99.3% and 99.0% | R2 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 and 19 (27 and 20 with the partition bench) | 26 and 19 | R2 (B2) |

Closed in R2: timing, power, IR drop and current density, the ECO goals, equivalence with the
patched RTL, coverage and mutants, antennas (the stricter deck too, by hand), all 14 own
checks, and every other `drc` and `lvs` item of both levels. Open, each a `tool:` row in
`signoff/pending` with the smallest own check standing in:

- `srb_top_eco:frozen`. The ECO keeps the top's database byte for byte, and the command
  refuses a start equal to the final layout. `make check-top-kept` stands in and passes.
- `srb_top_eco:drc:rule/AFil.g2` and `rule/M*Fil.h`. The kit's deck judges a window on the
  notch's edge over its whole area, but the notch is the chip's TDC area, which the block must
  leave empty. Over their part on the L these windows hold 29.68% or more against 25%, and
  `make top-density-windows` stands in and passes.

Release 1.1's `signoff run --release` is expected to fail on these three rows alone. R2's
four other rows should close, since the partition carries no TopMetal2 and its sign-off no
longer runs the kit's density deck (the top's density run judges its fill in place). They are
`srb_part_eco:drc:rule/TM2.c` and the top's `lvs:inside/srb_part`, `levels:srb_part` and
`drc:rule/metal1_pin_Offgrid`, which follow from the partition's OPEN verdict. They stay in
`signoff/pending` until the release run shows that nothing fails under them.

## Known weaknesses

- The partition bench leaves out preloads during drain sweeps, `test_mode` or `scan_en` high,
  resets shorter than 16 cycles and `scan_out` ([Partition bench](runs/partition_bench.rst)).
- A release counts mutants from the design's own bench alone, so the partition's release
  figure is R2's 26 of 30 and 19 of 20, without the partition bench's 27 and 20 (run B2).
- The partition's shift-mode hold from `core_rst_n` is +0.035 ns at sign-off (the platform's
  Liberty 0.1.3) and -0.001 ns in the flow's timing with the kit's 0.1.4 (run F1).
- R2's GDS hold repeated shapes, exact copies within a cell (partition 2,063 in 75 cells, top
  5,947 in 97). Release 1.1's stream now keeps one definition of each cell, not yet run.
- Fill costs up to 0.037 ns (partition) and 0.142 ns (top) of the worst setup path, which
  sign-off does not see (`make fill-timing` on R2's build, fill as grounded wires).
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
the stamps hold it, so a build folder is reused only at the same count. The top's sign-off
held 45 GB of memory and 10.6 GB of swap in its `drc` (run R2), so it needs swap and the
machine to itself.

| Command | What it does |
|---|---|
| `make test` | The test command, which CI runs: the model's cases of both releases, lock, design, bench, coverage and mutants at both ECO levels (lock, design and bench of release 1.0), the four-state reset simulation, the current-density, merged-grid, power-report, power-run and density-window fixtures, both flows through placement with their floorplan checks, early sign-off of both placed databases, and the negative cases of the own checks |
| `make signoff` | Release 1.1 built and signed off as above, or release 1.0 with `SIGNOFF_RELEASE=1.0` |
| `make signoff-checks` | The own checks alone, on levels already built and signed off |
| `make part-gds`, `make top-gds`, `make part-views` | One level's flow to its GDS, and the partition's LEF and Liberty |
| `make part-place`, `make top-place` | One level's flow through detailed placement |
| `make eco-src`, `make eco-part`, `make eco-part-views`, `make eco-top` | The patched sources, the ECO partition to GDS, its views, and the top streamed with it |
| `make check-top-kept` | The ECO top's database against release 1.0's, byte for byte |
| `make check-floorplan`, `make check-top` | Floorplan and scan targets of the partition or top database (TopMetal2 spacing at the top) |
| `make top-channel`, `make top-detours` | The top's global route with the event channel's overflow, and the nets that it detours |
| `make test-model`, `make test-xreset` | The reference model against its hand-worked cases, and the four-state reset simulation |
| `make scanflush-part`, `make scanflush-top` | Scan shift simulation of a final netlist through every chain |
| `make flat-timing`, `make clock-report` | The top timed flat with every partition copy, and the clock skew of every register group against the specification's window, from both levels' sign-off outputs (release 1.0's unless `FLAT_TOP_SIGNOFF` and `FLAT_PART_SIGNOFF` name others, as `make signoff` does) |
| `make check-current-density`, `make check-merged-grid` | Current density of a sign-off run at 1.25 x, and IR drop and current density of the merged upper grid fed from the taps |
| `make power-reports` | Power, static drop, current density and tap currents of both levels at 1.25 x, from the sign-off outputs, into `build/power_reports/summary.txt` |
| `make power-windows`, `make power-fast` | Each level's power check on every 1 us sub-window of its sign-off window (`build/power_windows/windows.rpt`), and power, drop and current density at the fast corner (`build/power_fast/corners.rpt`). `POWER_PART_SIGNOFF`, `POWER_TOP_SIGNOFF`, `POWER_PART_DB` and `POWER_TOP_DB` take another build's folders |
| `make handoff` | Hand-off views of both levels in `build/handoff/LEVEL` (GDS, LEF, Liberty and SPEF of each corner, netlists, a stand-alone SDC of each mode and corner, the top's port comparison, a manifest), only from a sign-off that passed unless `HANDOFF_REQUIRE_SIGNOFF=0`. `HANDOFF_ACCEPT_TOOL_OPEN=1` also takes an OPEN verdict whose open items are all `tool:` rows, and the manifest lists them. `HANDOFF_FROM_LEVEL` and `HANDOFF_SIGNOFF_LEVEL` take another build's folders |
| `make handoff-sdc-compare` | Every port's slack under the hand-off SDC against the project's SDC, in sign-off's own timing sessions, into `build/handoff/work/sdc_compare.txt` |
| `make part-fill`, `make top-fill` | Metal and Activ fill of each level's final GDS into `6_final_fill.gds`, the top's with the filled partition in place and its L drawn as prBoundary. `FILL_PART_DIR`, `FILL_TOP_DIR`, `FILL_PART_OUT` and `FILL_TOP_OUT` point them at another build |
| `make gds-cells` | Repeated shapes in each level's filled GDS beyond the kit's own, and with `GDS_CELLS_PART_REF` and `GDS_CELLS_TOP_REF` an XOR of every layer against another stream |
| `make density`, `make part-density`, `make top-density` | The kit's density deck and each layer's lowest and highest window, on `DENSITY_GDS` or a filled GDS |
| `make top-density-windows` | The top's 800 um windows over their part inside the L, against the kit's window limits (run by `make signoff` for release 1.1) |
| `make part-fill-drc`, `make top-fill-drc` | The kit's main DRC deck on a filled GDS |
| `make fill-timing` | Both levels extracted and timed with and without their fill, the fill as grounded wires |
| `make flat-fill-timing` | The flat sessions of `make flat-timing` on sign-off's SPEF and on the flow's extraction of both levels without and with fill, side by side |
| `make top-footprint-density`, `make test-footprint-density` | Each layer's density over every partition copy in the top's filled GDS and in each of the deck's windows over it, and its failing case |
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
