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

Both levels are **signed off**: `make signoff` run S3 gave SIGNOFF PASS on the partition
`srb_part` (run P05), and the top `srb_top` of run T11 passed its whole sign-off run by hand
with the partition's S3 result in place. Every check of the project's own passes on T11, flat
timing included. Figures name the run that made them; the runs are in
[runs/index.rst](runs/index.rst) and their records beside it.

| Target | Specification | Partition | Top | Run |
|---|---|---|---|---|
| Setup at slow corner with OCV, 0.3 ns uncertainty | slack >= 0 at 9.708 ns | +0.529 ns | +0.196 ns | P05, T11 |
| Hold at slow and fast corners, 50 ps uncertainty | slack >= 0 | +0.062 ns | +0.030 ns | P05, T11 |
| Flat timing across the hierarchy | slack >= 0 | | setup +0.015 ns, hold +0.011 ns, shift passes, with the kit's Liberty 0.1.4 | T11 |
| Clock skew across the hierarchy, flat | every group within 0.50 ns of its mean arrival, spreads and boundary pairs within 1.00 ns | | widest spread 0.620 ns (the top's register tree, slow); boundary pairs -0.500 to +0.481 ns; partition copies 0.129 to 0.291 ns ahead of the port registers at the slow corner | `make clock-report` on T11's outputs |
| Throughput | >= 1000 coincidences per kcycle | 1000 | 1000 | bench `test=workload` |
| Drain rate at FIFO_DEPTH 24 | one bin per cycle | | 1013 cycles per 1024 bins, start-up included | bench `test=workload` |
| Port budgets (event 3.9 ns, readout 4.9 ns, register port 18 ns) | in the SDC, both modes | sign-off `slack` and `constrained` pass | sign-off `slack` and `constrained` pass | P05, T11 |
| Static IR drop, each level alone, at the workload's power (sign-off's bar is the share at 1.25 x peak divided by 1.25) | partition 0.5%, top 1.5% of the 2% at 1.25 x | 0.354% (0.443% at 1.25 x) | 0.180% from the five taps (0.224% at 1.25 x) | P05, T11 |
| Static IR drop at 1.25 x peak, merged upper grid fed from the five taps | 2% per rail | 0.443% own + 0.21% upper grid, worst copy 0.651% | 0.209% upper grid | T11 |
| Current density at 1.25 x peak | < 70% of the LEF's DC limit | 31.2% (Metal1 rail) | 24.7%; merged upper grid 3.4% | S3, T11 |
| Power at the sustained workload | | 8.43 mW | 48.7 mW with the four partitions | P05, T11 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | no TopMetal2 | 97 shapes, none closer | T11 |
| Cells | partition 17,000 planned, 34,000 ceiling; top 13,000 planned | 11,047 | 8,627 own, 52,815 with the partitions | P05, T11 |
| Partition starting utilization | 53% | 52.95% | | P02 |
| Notch | a quarter of the bounding box | | 25.00% | S3 |
| Channels between partitions | <= 30 um | | 30 um and 15 um | S3 |
| Scan | full scan, every chain flushed | 4 chains of 427, 427, 427, 426 | 5 chains, 16 lockup latches | S3, T11 |
| Line and branch coverage | >= 90% | 100% and 99.3% | 99.3% and 99.0% | P05, T11 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 and 18 | 26 and 19 | P05, T11 |
| DRC, LVS, antennas | clean | clean | clean, with the partitions' own GDS in place | P05, T11 |

Both levels are well under their cell estimates: the partition's RTL needs about 65% of
the planned 17,000 cells, and the top reaches 8,964 at synthesis with the deepest accepted
readout FIFO. The function is complete, so nothing was added to reach a size. The top is
mapped for half the period by ABC, since the partitions' outputs reach it 40% into the
cycle (run T05).

No SDC limits the slew on clock paths, so the project has no clock-slew script; sign-off
holds every clock pin to its own limit.

## Status

- RTL freeze: the RTL of both levels is frozen, with the partition outline and the top's
  L outline and pin order delivered in the specification (section RTL freeze). Later RTL
  changes need a reason from a report, a review or a failing test.
- Signed off: `srb_part` (SIGNOFF PASS, run S3, partition run P05) and `srb_top` (SIGNOFF
  PASS, run T11, whole sign-off by hand on commit 95508b4 with the partition of S3). Both
  levels' figures are recorded in `runs/signoff.csv`.
- Flat timing passes on T11 with little margin: +0.015 ns of setup and +0.011 ns of hold. The
  flat check reads the kit's cell Liberty (revision 0.1.4), as the flow does; the signoff
  command reads the flow platform's copy (revision 0.1.3), whose cells are faster. Both
  levels' repair stages, final reports and the partition's views time each corner on
  sign-off's scaled extraction.
- Nothing stands in `signoff/pending`.
- Mutants: the survivors at both levels change nothing that a legal test can see; both
  levels meet the bar.

## Use

Tools: the `signoff` command (required: it is the project's sign-off), OpenROAD, Yosys,
Verilator, Icarus Verilog, KLayout, make and Python 3, with the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. `build/` holds every result and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make test` | The test command: sign-off of lock, design, bench, coverage and mutants at both levels, the four-state reset simulation, the current-density, merged-grid and power-report fixtures, both flows through placement with their floorplan checks, early sign-off of both placed databases, and the negative cases of the project's own checks |
| `make signoff` | Both levels to GDS, `signoff` on the partition and then the top, and every check of the project's own beside them; summary in `build/signoff/summary.txt` |
| `make part-gds`, `make top-gds` | The flow of one level to its GDS |
| `make part-views` | The partition's LEF and Liberty (one corner a session) from its routed database |
| `make part-place`, `make top-place` | The flow of one level through detailed placement |
| `make check-floorplan`, `make check-top` | Floorplan and scan targets of a partition or top database (TopMetal2 spacing at the top) |
| `make top-channel` | Global route of the placed top, with the event channel's overflow |
| `make top-detours` | Nets and repeater chains that the top's global route detours, from its global-route database |
| `make test-xreset` | Four-state reset simulation in Icarus |
| `make scanflush-part`, `make scanflush-top` | Scan shift simulation of a final netlist through every chain |
| `make flat-timing` | Flat timing of the top with every partition copy, from both levels' sign-off outputs |
| `make clock-report` | Clock insertion delay and skew of every register group, flat, from the same outputs, against the specification's window |
| `make check-current-density` | Current density of a sign-off run's supply currents at 1.25 x peak |
| `make check-merged-grid` | IR drop and current density of the merged upper grid of both levels, fed from the taps |
| `make power-reports` | Power, static drop, current density and tap currents of both levels at 1.25 x the workload's power, from the sign-off outputs; summary in `build/power_reports/summary.txt` |
| `make final-pictures` | Pictures of both final GDS |
| `make handoff` | Hand-off views of both levels in `build/handoff/LEVEL`, from the final databases as sign-off passed them: GDS, LEF (the top's with its L outline), Liberty at each corner, netlists with and without physical-only cells, SPEF, SDC, the top's port arcs against its sign-off figures, and a manifest |
| `make wire-rc` | Wire figures of the flow's estimates, fitted to both levels' routed extraction, into `flow/lib/wire_rc.tcl` |
| `make wire-rc-check` | Each level's placed, tree, global route and routed databases timed on the old and the fitted figures against the routed extraction |

`make test-flow` and the negative cases place the top on an abstract of the placed
partition (`SRB_PART_VIEWS=placed`), so that CI need not route the partition. Every other
target builds the top on the routed partition's views. Set `THREADS` to pin the thread
count of every tool; runs repeat exactly at a fixed count, and stamps hold it, so a build
folder is reused only at the same count.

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
