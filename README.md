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

The reference is `make signoff` run S6: commit 52ad28a, a fresh clone with an empty build
folder, `THREADS=4`, 2 h 35 min. The top `srb_top` passed every sign-off check but `levels`,
which needs the partition's own PASS, and every check of the project's own passed, flat timing
included. The partition `srb_part` failed one check, `electrical`: its final route left 11
write mask pins of one grid bank at 0.623 ns of slew against the SRAM's limit of 0.595 ns.
**Neither level is signed off at one commit yet.** The pending rows of S6 were taken out once
run P10 (below) passed the partition's layout checks with the ECO stage; the next `make signoff`
judges both levels without them. The last signed-off pair is run P05 (partition, S3) with T11 (top), on earlier commits. Figures
below are S6's alone unless a row says otherwise; the runs are in
[runs/index.rst](runs/index.rst) and their records beside it.

| Target | Specification | Partition | Top | Run |
|---|---|---|---|---|
| Setup at slow corner with OCV, 0.3 ns uncertainty | slack >= 0 at 9.708 ns | +0.295 ns | +0.629 ns | S6 |
| Hold at slow and fast corners, 50 ps uncertainty | slack >= 0 | +0.023 ns | +0.066 ns | S6 |
| Flat timing across the hierarchy, every corner and mode | slack >= 0; the project aims at 0.05 ns | | setup +0.248 ns, hold +0.075 ns (kit Liberty 0.1.4) | S6 |
| Clock skew across the hierarchy, flat | every group within 0.50 ns of its mean arrival, spreads and boundary pairs within 1.00 ns | | widest spread 0.247 ns (each partition copy, slow); boundary pairs -0.135 to +0.153 ns; copies -0.015 to +0.056 ns from the port registers | S6 |
| Clock skew and port skew, sign-off (one level's registers) | | 0.217 ns, 0.132 ns | 0.215 ns, 0.061 ns | S6 |
| Slew, capacitance, fanout | every pin within its limit | **11 SRAM write mask pins at 0.623 ns, limit 0.595 ns** | pass | S6 |
| Throughput | >= 1000 coincidences per kcycle | 1000 | 1000 | bench `test=workload` |
| Drain rate at FIFO_DEPTH 24 | one bin per cycle | | 1013 cycles per 1024 bins, start-up included | bench `test=workload` |
| Port budgets (event 3.9 ns, readout 4.9 ns, register port 18 ns) | in the SDC, both modes | sign-off `slack` and `constrained` pass | sign-off `slack` and `constrained` pass | S6 |
| Power at the sustained workload (acquisition window of the workload run) | | 22.95 mW | 105.6 mW with the four partitions | S6 |
| Static IR drop, each level alone, at that power | partition 0.4%, top 1.2% (0.5% and 1.5% at 1.25 x) | 0.328% (0.410% at 1.25 x) | 0.442% from the five taps (0.553% at 1.25 x) | S6 |
| Static IR drop at 1.25 x, merged upper grid fed from the five taps | 2% per rail | its own 0.410% plus the upper grid: worst copy 0.860% (`u_part1`, VDD) | upper grid 0.450% (VDD) and 0.455% (VSS) | S6 |
| Current density at 1.25 x | < 70% of the LEF's DC limit | 36.2% | 26.5% | S6 |
| Cells, measured against the plan | partition 17,000 planned (34,000 ceiling), top 13,000 planned (26,000) | 11,349 at synthesis, 10,951 logic cells placed | 8,960 at synthesis, 8,627 own logic cells, 52,431 with the partitions | S6 |
| Partition outline and utilization | frozen 1,620 x 797.58 um; 53% starting | 1,292,080 um2; 51.32% at the floorplan | | S6 |
| Top outline and notch | frozen L, bounding box 3,528 x 2,445.66 um; notch a quarter | | 8,628,288 um2; 25.00% | S6 |
| Channels between partitions | <= 30 um | | 30 um and 15 um | S6 |
| Scan | full scan, every chain flushed | 4 chains of 403, 403, 403, 402 | 5 chains of 89, 2,290, 2,290, 2,290, 2,287, 16 lockup latches, both netlists flushed | S6 |
| Line and branch coverage | >= 90% | 100% and 99.3% | 99.3% and 99.0% | S6 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 and 18 | 26 and 18 | S6 |
| DRC, LVS, antennas | clean | clean | clean, with the partitions' own GDS in place | S6 |

Both levels are well under their planned cell counts with the function complete, so
nothing was added to reach a size. The partition lost 96 scan flops to the narrower host
grid capture (design review R13). The top is mapped for half the period by ABC, since the
partitions' outputs reach it 40% into the cycle (run T05).

## Status

- RTL freeze: the RTL of both levels is frozen, with both outlines, the macro and partition
  places and the pin orders delivered in the specification (section RTL freeze). The flow
  takes them as fixed values, and both floorplan checks fail where they differ. R13 and
  R14 (design review) changed the RTL under the freeze, each for its finding.
- Not signed off at one commit: run S6 left the partition's `electrical` check and, through
  it, the top's `levels` check failing. An ECO stage on the routed partition
  (`flow/srb_part/slew_eco.tcl`) fixes the slew miss: on S6's partition (run P10) sign-off's
  layout checks all pass, with setup +0.253 ns and hold +0.035 ns. The next `make signoff`
  builds the top again on its views and is the run that can sign both levels off.
- Closure work of S4 to S6: wire estimates calibrated against the routed extraction, a top
  clock tree planned from its loads (skew 0.62 to 0.215 ns at sign-off, 60 hold delay cells
  instead of 464), the top's spine routed with more Metal2 (no detoured nets), the
  partition's deep fanout chains rebuilt, and power taken over the workload's acquisition
  window instead of the whole run (22.95 mW instead of 8.43 mW per partition).
- The flat check and the flow read the kit's cell Liberty (revision 0.1.4); the signoff
  command reads the flow platform's copy (revision 0.1.3), whose cells are faster.
- Release 1.0 has not been made: it needs one `make signoff` and `make handoff` that pass at
  every level, and `signoff run --release` on each level.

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
