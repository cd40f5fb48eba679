# Ouarza-SRB

Ouarza-SRB is a PET scatter-correction and spectral rebinning engine in IHP SG13G2 at
103 MHz. It takes one coincidence per cycle from the coincidence sorter, corrects both
singles through a bilinear lookup grid, classifies the pair into the photopeak or the
scatter window and counts it into a 32 x 32 sinogram of that window. The host loads
grids and thresholds through a register port and reads both sinograms out as one
64-bit stream. The block is one L-shaped top, `srb_top`, with four identical hardened
partitions, `srb_part`, each holding four SRAM macros.

![Top level, final GDS](runs/images/srb_top_final.png)

The picture is the top's final GDS with the partitions' own layouts in place: the west
column holds `u_part0`, `u_part2` and `u_part3`, the spine runs east of it, `u_part1` sits
above block T, and the notch for the TDC array is the empty northeast quarter.

## Targets and results

The reference is `make signoff` run S7: commit d7e8317, a fresh clone with an empty build
folder, `THREADS=4`, 2 h 54 min. **Both levels are signed off at that commit**: `srb_part`
and `srb_top` each ended SIGNOFF PASS, and every check of the project's own passed, flat
timing included (`SIGNOFF SUMMARY PASS`). Figures below are S7's alone; the runs are in
[runs/index.rst](runs/index.rst) and their records beside it.

| Target | Specification | Partition | Top | Run |
|---|---|---|---|---|
| Setup at slow corner with OCV, 0.3 ns uncertainty | slack >= 0 at 9.708 ns | +0.253 ns | +0.655 ns | S7 |
| Hold at slow and fast corners, 50 ps uncertainty | slack >= 0 | +0.035 ns | +0.062 ns | S7 |
| Flat timing across the hierarchy, every corner and mode | slack >= 0; the project aims at 0.05 ns | | setup +0.211 ns, hold +0.072 ns (kit Liberty 0.1.4) | S7 |
| Clock skew across the hierarchy, flat | every group within 0.50 ns of its mean arrival, spreads and boundary pairs within 1.00 ns | | widest spread 0.267 ns (each partition copy, slow); boundary pairs -0.226 to +0.224 ns; copies -0.039 to +0.177 ns from the port registers | S7 |
| Clock skew and port skew, sign-off (one level's registers) | | 0.233 ns, 0.140 ns | 0.273 ns, 0.104 ns | S7 |
| Slew, capacitance, fanout | every pin within its limit | pass (the SRAM pins through the ECO stage) | pass | S7 |
| Throughput | >= 1000 coincidences per kcycle | 1000 | 1000 | bench `test=workload` |
| Drain rate at FIFO_DEPTH 24 | one bin per cycle | | 1013 cycles per 1024 bins, start-up included | bench `test=workload` |
| Port budgets (event 3.9 ns, readout 4.9 ns, register port 18 ns) | in the SDC, both modes | sign-off `slack` and `constrained` pass | sign-off `slack` and `constrained` pass | S7 |
| Power at the peak workload (acquisition window of `test=workload`) | | 22.96 mW | 105.5 mW with the four partitions | S7 |
| Power over 1 us sub-windows of that window | | 21.82 to 23.21 mW | 100.9 to 106.5 mW | `make power-windows` on S7 |
| Static IR drop, each level alone, at that power | partition 0.4%, top 1.2% (0.5% and 1.5% at 1.25 x) | 0.329% (0.412% at 1.25 x) | 0.313% from the five taps (0.391% at 1.25 x) | S7 |
| Static IR drop at 1.25 x, merged upper grid fed from the five taps | 2% per rail | its own 0.412% plus the upper grid: worst copy 0.861% (`u_part1`, VDD) | upper grid 0.450% (VDD) and 0.455% (VSS) | S7 |
| Current density at 1.25 x | < 70% of the LEF's DC limit | 36.5% | 27.1% | S7 |
| Cells, measured against the plan | partition 17,000 planned (34,000 ceiling), top 13,000 planned (26,000) | 11,349 at synthesis, 10,951 logic cells placed | 8,960 at synthesis, 8,627 own logic cells, 52,431 with the partitions | S7 |
| Partition outline and utilization | frozen 1,620 x 797.58 um; 53% starting | 1,292,080 um2; 51.32% at the floorplan | | S7 |
| Top outline and notch | frozen L, bounding box 3,528 x 2,445.66 um; notch a quarter | | 8,628,288 um2; 25.00% | S7 |
| Channels between partitions | <= 30 um | | 30 um and 15 um | S7 |
| Scan | full scan, every chain flushed | 4 chains of 403, 403, 403, 402 | 5 chains of 89, 2,290, 2,290, 2,290, 2,287, 16 lockup latches, both netlists flushed | S7 |
| Line and branch coverage | >= 90% | 100% and 99.3% | 99.3% and 99.0% | S7 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 and 18 | 26 and 18 | S7 |
| DRC, LVS, antennas | clean | clean | clean, with the partitions' own GDS in place | S7 |

Both levels are well under their planned cell counts with the function complete, so
nothing was added to reach a size. The partition lost 96 scan flops to the narrower host
grid capture (design review R13). The top is mapped for half the period by ABC, since the
partitions' outputs reach it 40% into the cycle (run T05).

## Status

- RTL freeze: the RTL of both levels is frozen, with both outlines, the macro and partition
  places and the pin orders delivered in the specification (section RTL freeze). The flow
  takes them as fixed values, and both floorplan checks fail where they differ. R13 and
  R14 (design review) changed the RTL under the freeze, each for its finding.
- Signed off at one commit: run S7 (commit d7e8317) passed both levels and every check of
  the project's own. S6 had left 11 SRAM write mask pins of the partition at 0.623 ns of
  slew against 0.595 ns; an ECO stage on the routed partition
  (`flow/srb_part/slew_eco.tcl`) now buffers every net that brings an SRAM input within
  10% of its limit, and S7's partition passed `electrical`.
- Closure work of S4 to S7: wire estimates calibrated against the routed extraction, a top
  clock tree planned from its loads (skew 0.62 ns in T11, 0.273 ns in S7, 90 hold delay
  cells instead of 464), the top's spine routed with more Metal2 (no detoured nets), the
  partition's deep fanout chains rebuilt, the SRAM pin slew ECO stage, and power taken
  over the workload's acquisition window instead of the whole run (22.96 mW instead of
  8.43 mW per partition).
- Thinnest margin: the partition's hold slack at sign-off is +0.035 ns, in shift mode at
  the fast corner, from the port `core_rst_n` into the reset synchronizer (a port path,
  held to the shift SDC's 25% budget). In func mode it is +0.100 ns.
- The flat check and the flow read the kit's cell Liberty (revision 0.1.4); the signoff
  command reads the flow platform's copy (revision 0.1.3), whose cells are faster.

## Release 1.1

Release 1.1 counts a mixed pair, with one single in the photopeak window and the other in
the scatter window, in the scatter window; release 1.0 rejected it (interface
specification, Pair classification). The change is made as a functional ECO on release
1.0's routed partition (specification, Releases):

- The RTL and bench changes are the patch `eco/release_1_1.patch`, which make applies to a
  copy of the sources in `build/eco_src`. Release 1.0's RTL and scripts are unchanged.
- `flow/eco/cones.py` finds the one changed register input (`u_pair/counted_q_reg/D`) by
  simulating release 1.0's routed netlist and the patched synthesis on the same random
  vectors. The ECO stage (`flow/srb_part/function_eco.tcl`) adds 7 gates for its new cone,
  sweeps the 6 gates of the old one, places the new gates with every other cell locked (16
  filler cells give way) and routes the touched nets among the wires of every other net.
  The router moved 5 neighbouring nets; sign-off counts 33 nets rerouted (20 rerouted, 7
  added, 6 removed) of 14,974. The method was chosen from a trial of three
  ([runs/release_1_1_eco.rst](runs/release_1_1_eco.rst)).
- Kept: the partition's placement, ports, pins, pin order, outline, macros and clock tree,
  and the top's RTL, database and netlist byte for byte. The top's GDS is streamed again
  with the ECO partition's GDS.
- Each ECO level has its own configuration (`signoff/srb_part_eco.toml`,
  `signoff/srb_top_eco.toml`) with the same locked limits, a `[frozen]` table and, at the
  partition, goals on cells added, removed and moved and nets rerouted.

`make signoff` signs off release 1.1: it builds release 1.0's levels from the frozen
sources as the ECO's start, builds the ECO, runs `signoff` on both ECO levels and every
check of the project's own on the ECO design. Release 1.0's own sign-off does not run
there. `make signoff SIGNOFF_RELEASE=1.0` builds and signs off release 1.0 exactly as it
was released.

Run E1 made the ECO by hand-driven make steps on a copy of run S7's build folder, and
chose the routing method ([runs/release_1_1_eco.rst](runs/release_1_1_eco.rst)). Run R2 is
release 1.1's `make signoff THREADS=4 SIGNOFF_FLAGS=--record` from a fresh clone with an
empty build folder: release 1.0's levels and the ECO partition built from commit 020c891,
and `make signoff` itself at 6acaeb1, whose later commits change neither's sources, so it
rebuilt nothing of them (2 h 20 min of builds, then 1 h 59 min of `make signoff`).
Release 1.0's levels came out bit for bit as S7's and the ECO partition as E1's. The top's
own sign-off in that run lost its `drc` when the machine ran out of memory (three top runs
side by side), and so did its second run at 56715a4, which adds only the top's rows below
to `signoff/pending`. Run alone on R2's build with swap added (82ca5d7), the top's `drc`
ended FAIL on `metal1_pin_Offgrid`, whose every marker is a corner of a Metal1 pin box 1 nm
off the grid inside the kit's own single-port SRAM layout, which the command checks at the
top only because it does not accept the partition (below). With that `tool:` row added
(ba5698b) the top's sign-off ran again alone on R2's build, 17:54 to 20:43. Every figure
below is R2's, the top's from that last run:

| Target | Specification | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | OPEN: 29 passed, `drc` open on TopMetal2's global density (a `tool:` row) | OPEN: 27 passed; open: frozen, drc, lvs, levels, each on `tool:` rows (below) | R2 |
| ECO goals | cells added <= 7, removed <= 6, moved 0, nets rerouted <= 33 | 7, 6, 0, 33 | | R2 |
| Frozen (release 1.0's final layout) | placement, pins, pin order, outline, clock tree kept | pass, the 6 swept gates excepted | open (`tool:` row); `make check-top-kept` passes | R2 |
| Equivalence with the patched RTL | | pass | pass | R2 |
| Setup, slow corner with OCV | slack >= 0 at 9.708 ns | +0.253 ns | +0.655 ns | R2 |
| Hold, slow and fast corners | slack >= 0 | +0.035 ns | +0.062 ns | R2 |
| Flat timing, every corner and mode | slack >= 0; the project aims at 0.05 ns | | setup +0.211 ns, hold +0.072 ns | R2 |
| Power at the peak workload | | 22.97 mW | 105.5 mW | R2 |
| Power over 1 us sub-windows of that window | | 21.90 to 23.28 mW | 101.2 to 106.8 mW | `make power-windows` on R2 |
| Static IR drop at that power | partition 0.4%, top 1.2% | 0.329% | 0.313% | R2 |
| Merged upper grid at 1.25 x | 2% per rail | worst copy 0.8615% (`u_part1`, VDD) | upper grid 0.450% and 0.455% | R2 |
| Current density at 1.25 x | < 70% of the DC limit | 36.51% | 27.11% | R2 |
| Density, filled GDS | the kit's rules | every rule but TM2.c (TopMetal2, the top's layer) | every global rule over the L; windows on the notch's edge flagged by the deck (`tool:` rows), every window over its part on the L within 25 to 65% (Activ) and 25 to 75% (metals) | R2 |
| Stricter antenna deck (by hand, filled GDS) | the kit's antenna rules, a diode counted only where it protects the gate | no marker | no marker, partitions in place | R2's GDS |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 and 19 | 26 and 19 | R2 |
| Line and branch coverage | >= 90% | 100% and 99.3% | 99.3% and 99.0% | R2 |
| Own checks | all pass | all 14 pass: scan flush of both netlists, flat timing, clock report, flat timing cases, current density of both levels, merged grid, both floorplan checks, power sources, four-state reset, density windows of the top, pictures | | R2 |

Release 1.1 is not signed off: neither ECO level ends SIGNOFF PASS. Every item that stays
open is a `tool:` row in `signoff/pending`, with the smallest own check standing in:

- `srb_part_eco:drc:rule/TM2.c`: the kit's global TopMetal2 density (25% minimum) is
  judged on the partition alone and reads 0%. TopMetal2 is the top's layer, whose straps
  run over every partition copy; over the L the top has 55.54% of it (R2's density deck).
- `srb_top_eco:frozen`: the ECO top keeps release 1.0's database byte for byte, and the
  command stops with "frozen.start is the final layout itself" (tried again with signoff
  1.6d); release 1.0's DEF as the start cannot be read (ODB-0167). `make check-top-kept`
  compares the two databases and passes.
- `srb_top_eco:drc:rule/AFil.g2` and `rule/M*Fil.h`: the deck decides each 800 um window on
  its whole area, so the 6 or 7 windows per layer that cross the notch's edge count the
  notch (the chip's TDC area, outside the L drawn as prBoundary) as empty. Its own markers
  give those windows 29.68% and more inside the L, and `make top-density-windows` checks
  every window over its part on the L against the kit's limits; it passes.
- `srb_top_eco:lvs:inside/srb_part` and `levels:srb_part`: the command accepts the
  partition only from a run that says PASS, and the partition's run on the same GDS and
  RTL is OPEN on TM2.c alone; in it drc passed every other rule and lvs all 11 items.
- `srb_top_eco:drc:rule/metal1_pin_Offgrid`: for the same reason the top's `drc` checks
  the partition's inside flat, and with it the inside of the kit's SRAM macros, which the
  command otherwise keeps as black boxes. The kit's `RM_IHPSG13_1P_512x64_c2_bm_bist` layout
  holds 256 Metal1 pin boxes 1 nm off the 5 nm grid (cell `RM_IHPSG13_1P_BLDRV`); the top
  holds 8 such SRAMs, and each of the 8,192 markers is a corner of one of those 2,048 boxes
  (read by hand, [runs/release_1_1_eco.rst](runs/release_1_1_eco.rst)). Every other rule,
  the extra rules included, passes at the top.

Still open besides:

- `signoff run --release` fails at both ECO levels on their `tool:` rows alone, which a
  release does not take as open: the partition's on TM2.c, the top's (run alone on R2's
  build at 52ba6dc, 1 h 8 min) on frozen, drc (the same 8,231 markers), lvs and levels,
  with 28 checks passed and `record` holding all 19 figures. `make handoff
  HANDOFF_ACCEPT_TOOL_OPEN=1` on R2's build wrote both levels' views, its manifest (33
  files) naming both verdicts OPEN and every open row.
- A release counts the design's own bench alone for mutants. Since R2 the ECO
  partition's sign-off also runs a bench of the partition alone (`tb/srb_part_tb.sv`, in
  the release's patch), which checks the partition's port rules, `idle` and the reset
  release among them, at its own ports. It catches the partition's survivors
  `u_lookup.host_select_q` stuck at 0 in `u_lookup.busy` and `u_reset_sync.stage1_q` stuck
  at 1, so the partition's function run catches 27 of 30 and 20 of 20 (run B1,
  [runs/partition_bench.rst](runs/partition_bench.rst)), where the table above gives R2's
  26 and 19 from the design's own bench alone. The partition's whole sign-off with it
  (run B2, on R2's build) ends as R2's did, OPEN on TM2.c alone.
- The flow times the partition's shift-mode hold from `core_rst_n` at -0.001 ns with the
  kit's Liberty 0.1.4, where sign-off (0.1.3) reads +0.035 ns.
- The GDS of both levels hold repeated shapes, each an exact copy of another in the same
  cell, so the decks see the same layout. We counted them by hand in R2's filled GDS, per
  cell and layer:
  - The kit's GDS holds some already (606 in 42 cells of the standard-cell file, 29 and 60
    in the two SRAM files), and each level keeps those of the cells that it uses.
  - The stream (`scripts/def_to_gds.py`, release 1.0's) reads GDS files one after the
    other, and KLayout adds the shapes of a cell that an earlier file defined to that cell.
    In the partition the two SRAM files share 36 subcells, whose geometry is the same in
    both (the XOR of each layer is empty), while their labels differ in text alignment, so
    those labels appear twice at the same place. At the top the partition's GDS
    repeats every standard cell and via cell that the top also uses. R2's top GDS holds
    5,947 repeated shapes in 97 cells and the partition's 2,063 in 75.

  Changing the script would rebuild release 1.0's GDS, so it stays.

Fill and density: run D1 found no maximum-density excess in release 1.0's GDS and every
metal under its minimum ([runs/density_release_1_0.rst](runs/density_release_1_0.rst)).
Release 1.1's GDS are filled in each level's own free area, Metal1 also between the rails
of filler cells, and the top's L is drawn as prBoundary, which the kit's deck takes as the
chip area (runs F1 and F2, [runs/fill_release_1_1.rst](runs/fill_release_1_1.rst)). Fill
costs at most 0.037 ns (partition) and 0.142 ns (top) of the worst setup path in the
flow's timing, with fill as grounded wires (`make fill-timing` on R2's build).

Peak power: the requirements define the peak workload as the bench's sustained full-rate
acquisition with every coincidence in an energy window, which is the acquisition window of
`test=workload`. Sign-off's power over that window is therefore the peak workload's power,
and release 1.0's open item "peak power not measured" misread the definition. Over 1 us
sub-windows of that window, release 1.0 draws 21.82 to 23.21 mW per partition and 100.9 to
106.5 mW for the block, at most 1.1% above sign-off's figure (`make power-windows` on S7's
outputs), and release 1.1 21.90 to 23.28 mW and 101.2 to 106.8 mW, at most 1.35% above
(`make power-windows` on R2's). At the fast corner, a sensitivity and no sign-off item,
E1's block draws 130.1 mW, and at 1.25 x of that the partition's drop is 0.4184% (budget 0.5%), the merged grid's worst
copy 0.8767% (2%) and current density 40.82% of the DC limit (70%), from `make power-fast`
on E1's outputs ([runs/power_reports.rst](runs/power_reports.rst)).

To build release 1.0 as it was released: `make signoff SIGNOFF_RELEASE=1.0` (its own
sign-off of both levels and every own check). `make signoff` builds release 1.0's levels
in either case, as the ECO's start.

## Release 1.0

Release 1.0 is commit c525dab: the design of commit d7e8317 with the figures that its
`make signoff` run wrote (`runs/signoff.csv`). In one fresh clone with an empty build
folder and `THREADS=4`:

- `make signoff SIGNOFF_FLAGS=--record` at d7e8317 (run S7): `SIGNOFF SUMMARY PASS`, both
  levels SIGNOFF PASS, every check of the project's own passing.
- The recorded figures committed as c525dab; on it, `make handoff` wrote both levels'
  views with its gate on (both verdicts PASS), and `make power-reports` the reports in
  [runs/power_reports.rst](runs/power_reports.rst).
- `signoff run --release` on each level at c525dab, each with its own output folder:
  `SIGNOFF PASS srb_part: 30 passed` and `SIGNOFF PASS srb_top: 31 passed`, nothing open
  (`signoff/pending` is empty).

The targets table above is S7's. Closed: timing at both levels and flat, slew at the SRAM
pins, clock skew across the hierarchy, IR drop and current density at 1.25 x, the merged
grid, scan, coverage and mutants, DRC, LVS and antennas (the stricter antenna deck too,
run by hand on S7's GDS: no marker), the frozen outlines. Open, each
with its reason:

- Release 1.0 listed peak power as not measured. That misread the requirements: the
  workload's acquisition window is the peak workload, so its power (105.5 mW for the block)
  is the peak power, and the IR and current-density figures at 1.25 x stand (release 1.1
  above).
- The signoff command times with the flow platform's cell Liberty (revision 0.1.3); the
  flow, the flat check and the hand-off views use the kit's (0.1.4), whose cells are
  slower. Flat timing passes with 0.1.4 (setup +0.211 ns, hold +0.072 ns).
- `--release` leaves out the kit's extra DRC rules above 10,000 cells; S7's full runs ran
  them, clean at both levels.
- No ATPG patterns are delivered; every scan chain is flushed in simulation.
- The delivered GDS has filler cells but no metal or Activ fill. Release 1.0 as delivered
  falls short of the kit's density minima on Metal1 to TopMetal1 at both levels and breaks
  no maximum (run D1, [runs/density_release_1_0.rst](runs/density_release_1_0.rst)).
  `make part-fill top-fill` writes filled GDS beside the final GDS. On release 1.0 (run F1,
  [runs/fill_trial.rst](runs/fill_trial.rst)) the filled partition passes every density rule
  but TM2.c (its TopMetal2 is the top's), and the filled top every global rule over its L.
  One Metal1 window on the notch's edge stays at 19.13% over the L's part of it. The filled
  GDS has not been through `signoff`.

## Use

Tools: the `signoff` command (required: it is the project's sign-off), OpenROAD, Yosys,
Verilator, Icarus Verilog, KLayout, make and Python 3, with the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. `build/` holds every result and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make test` | The test command: the model's own cases of both releases, sign-off of lock, design, bench, coverage and mutants at both ECO levels (lock, design and bench of release 1.0), the four-state reset simulation, the current-density, merged-grid, power-report, power-run and density-window fixtures, both flows through placement with their floorplan checks, early sign-off of both placed databases, and the negative cases of the project's own checks |
| `make signoff` | Release 1.1: release 1.0's levels to GDS, the ECO partition and the ECO top's GDS, `signoff` on both ECO levels and every check of the project's own on them; summary in `build/signoff/summary.txt`. `SIGNOFF_RELEASE=1.0` builds and signs off release 1.0 alone |
| `make signoff-checks` | The checks of the project's own alone, on levels already built and signed off (either release) |
| `make eco-src`, `make eco-part`, `make eco-part-views`, `make eco-top` | The patched sources, the ECO partition to GDS from release 1.0's final partition, its views, and the top streamed with it |
| `make check-top-kept` | The ECO top's database against release 1.0's, byte for byte |
| `make part-gds`, `make top-gds` | The flow of one level to its GDS |
| `make part-views` | The partition's LEF and Liberty (one corner a session) from its routed database |
| `make part-place`, `make top-place` | The flow of one level through detailed placement |
| `make check-floorplan`, `make check-top` | Floorplan and scan targets of a partition or top database (TopMetal2 spacing at the top) |
| `make top-channel` | Global route of the placed top, with the event channel's overflow |
| `make top-detours` | Nets and repeater chains that the top's global route detours, from its global-route database |
| `make test-model` | The reference model against its hand-worked cases, in Verilator |
| `make test-xreset` | Four-state reset simulation in Icarus |
| `make scanflush-part`, `make scanflush-top` | Scan shift simulation of a final netlist through every chain |
| `make flat-timing` | Flat timing of the top with every partition copy, from both levels' sign-off outputs |
| `make clock-report` | Clock insertion delay and skew of every register group, flat, from the same outputs, against the specification's window |
| `make check-current-density` | Current density of a sign-off run's supply currents at 1.25 x peak |
| `make check-merged-grid` | IR drop and current density of the merged upper grid of both levels, fed from the taps |
| `make power-reports` | Power, static drop, current density and tap currents of both levels at 1.25 x the workload's power, from the sign-off outputs; summary in `build/power_reports/summary.txt` |
| `make power-windows` | Each level's power check again on every 1 us sub-window of its sign-off window; table in `build/power_windows/windows.rpt`. It takes the levels of `SIGNOFF_RELEASE` (1.1 unless set), and `POWER_PART_SIGNOFF`, `POWER_TOP_SIGNOFF`, `POWER_PART_DB` and `POWER_TOP_DB` take another build's folders |
| `make power-fast` | Bench, power and ir of both levels at the fast corner, and the power reports of both corners, with the same levels and variables; table in `build/power_fast/corners.rpt` (`POWER_FAST_OUT`) |
| `make final-pictures` | Pictures of both final GDS |
| `make handoff` | Hand-off views of both levels in `build/handoff/LEVEL`, from the final databases as sign-off passed them: GDS, LEF (the top's with its L outline), Liberty at each corner, netlists with and without physical-only cells, SPEF, a stand-alone SDC for each mode and corner, the top's port arcs against its sign-off figures, and a manifest. It hands off the release that `SIGNOFF_RELEASE` names (1.1 unless set), and `HANDOFF_FROM_LEVEL` and `HANDOFF_SIGNOFF_LEVEL` take another build's folders. `HANDOFF_ACCEPT_TOOL_OPEN=1` lets an OPEN verdict through when every open item is a `tool:` row, and the manifest lists them |
| `make handoff-sdc-compare` | Every port's setup and hold slack under the hand-off SDC against the project's SDC, in sign-off's own timing sessions of each level, mode and corner; summary in `build/handoff/work/sdc_compare.txt` |
| `make wire-rc` | Wire figures of the flow's estimates, fitted to both levels' routed extraction, into `flow/lib/wire_rc.tcl` |
| `make wire-rc-check` | Each level's placed, tree, global route and routed databases timed on the old and the fitted figures against the routed extraction |
| `make part-fill`, `make top-fill` | Metal and Activ fill of each level's final GDS into `6_final_fill.gds`, the top's with the filled partition in place; `FILL_PART_DIR`, `FILL_TOP_DIR`, `FILL_PART_OUT` and `FILL_TOP_OUT` point them at another build |
| `make density` | The kit's density deck and a report of every layer's lowest and highest window, on `DENSITY_GDS` |
| `make part-density`, `make top-density` | The same on the filled GDS, whose top carries its L outline as prBoundary (the deck's chip area) |
| `make top-density-windows` | The top's 800 um windows over their part inside the L, against the kit's window limits (`scripts/density_limits.py`); `make signoff` runs it for release 1.1 |
| `make part-fill-drc`, `make top-fill-drc` | The kit's main DRC deck on the filled GDS |
| `make fill-timing` | Both levels extracted and timed with and without their fill, the fill as grounded wires |

`make test-flow` and the negative cases place the top on an abstract of the placed
partition (`SRB_PART_VIEWS=placed`), so that CI need not route the partition. Every other
target builds the top on the routed partition's views. Set `THREADS` to pin the thread
count of every tool; runs repeat exactly at a fixed count, and stamps hold it, so a build
folder is reused only at the same count.

Memory: the top's sign-off at `-j 4` held 45 GB of memory and 10.6 GB of swap while its
`drc` ran the kit's extra rules (four KLayout processes of up to 18 GB each, the
partition's inside checked flat). On a 47 GB machine it needs swap and the machine to
itself: without swap, and beside other runs, it was killed out of memory twice (run R2).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | Reference model and testbench |
| `tests/` | Reset simulation, negative cases and hand-worked model cases |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts: shared library and one folder per level |
| `scripts/` | Stage runner, stamps, floorplan checks, layout picture, wire RC calibration |
| `signoff/` | Sign-off configurations, the specification's limits and the open items |
| `designs/` | Design descriptions for sign-off |
| `doc/` | Specification, interface, partition interface, integration notes, design review |
| `runs/` | Run table and records |
