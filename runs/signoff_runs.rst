Runs of make signoff
====================

``make signoff`` builds both levels to GDS, runs ``signoff`` on the partition and then on
the top, and runs the project's own checks beside them. Its summary is
``build/signoff/summary.txt``.

S1
--

Commit 97c9d6c, ``THREADS=4``, on the build folder of the working session (so the
partition's stages were already up to date and only the top was routed). The whole run
took about 80 minutes. The summary::

    pass  build
    pass  srb_part  SIGNOFF PASS srb_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    FAIL  srb_top  SIGNOFF FAIL srb_top (not signed off): 26 passed; failed: slack, clocks, electrical, record; open: mutants; not applicable: frozen, rebuilt, faults
    pass  scanflush_part
    pass  scanflush_top
    FAIL  flat_timing  (see build/signoff/flat_timing.log)
    pass  flat_timing_cases
    pass  current_density_part
    pass  current_density_top
    pass  merged_grid
    pass  floorplan_part
    pass  floorplan_top
    pass  power_sources
    pass  xreset
    SIGNOFF SUMMARY FAIL

The top's misses are in ``top_signoff.rst`` (T06). Flat timing failed on the same two
paths that the top's own sign-off failed, each worse when timed flat:

.. list-table::
   :header-rows: 1

   * - Path
     - Top sign-off, partition as its views
     - Flat, every copy with its own parasitics
   * - ``u_reg_core/cfg_addr[7]_reg`` to ``u_reg_core/read_data[11]_reg``, setup, slow
     - -0.279 ns
     - -0.403 ns
   * - ``u_part0`` drain valid to ``u_sum_south/sum_valid_reg``, hold, fast
     - -0.001 ns
     - -0.109 ns

The hold difference lies in the partition's output arc: its fast view gives the drain
valid 0.11 ns later than the flat netlist does. The top's repair stage now repairs hold
with 0.15 ns of margin for that reason. Shift mode passed flat at the slow corner, and the
three negative cases of the flat check failed as they must.

The project's other checks, from their reports:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Current density at 1.25 x peak, partition alone
     - worst 31.2% of the DC limit (VDD, Metal1 rail)
   * - Current density at 1.25 x peak, top alone
     - worst 22.2% (VDD, Metal1 rail)
   * - Merged upper grid, drop at 1.25 x peak
     - 0.209% on the upper grid (share 1.5%); worst copy with its own drop 0.652%
       (``u_part1``, VDD; limit 2%)
   * - Merged upper grid, current density
     - worst 3.4% of the DC limit (VDD, TopVia1 in ``u_part0``); the partitions' own
       TopMetal1 straps at most 1.15%
   * - TopMetal2 spacing on the top's final database
     - 97 shapes, no pair closer than 5 um over a 50 um run
   * - Scan targets on the top's final database
     - 5 chains, 2,802 flops, 16 partition chains each used once, 16 lockup latches,
       own flops 678, 678, 678 and 679 in chains 1 to 4

The merged-grid figures come from both levels' sign-off currents, which sign-off computes
at the typical corner with the workload's activity.

After S1
--------

The top's later sign-off runs, T07 and T08, were started by hand on the databases of the
new repair stage (``signoff run signoff/srb_top.toml`` whole), with the partition's PASS of
S1 in ``build/signoff/srb_part``. Their records are in ``top_signoff.rst``. Flat timing was
run again on T08. The current-density and merged-grid checks were not run again on T07 or
T08, so their figures are those of S1 (T06).


S2
--

The working tree of commit a984d13 (its summary names the commit it started from, 973f503,
with the changes that a984d13 then committed), ``THREADS=4``, ``SIGNOFF_FLAGS=--record``, on
the build folder of the working session: the partition was up to date from S1, and the top
had been repaired and routed again by the new repair stage (T09). The whole run took about
45 minutes. The summary::

    pass  build
    pass  srb_part  SIGNOFF PASS srb_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    pass  srb_top  SIGNOFF PASS srb_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    pass  scanflush_part
    pass  scanflush_top
    FAIL  flat_timing  (see build/signoff/flat_timing.log)
    pass  flat_timing_cases
    pass  current_density_part
    pass  current_density_top
    pass  merged_grid
    pass  floorplan_part
    pass  floorplan_top
    pass  power_sources
    pass  xreset
    pass  pictures
    SIGNOFF SUMMARY FAIL

Both levels passed sign-off; ``record`` is not applicable in a run that writes the figures,
which are in ``runs/signoff.csv``. Flat timing failed on one path only, inside the partition
copies: func slow setup -0.018 ns from ``u_hist/hit_q[1]`` to ``queue_count_q[42]`` (4
endpoints); func fast, shift slow and shift fast passed, with hold at least +0.045 ns. The
cause is the kit Liberty's revision, not the hierarchy (``top_signoff.rst``, T09).

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Current density at 1.25 x peak, partition alone
     - worst 31.2% of the DC limit (VDD, Metal1 rail)
   * - Current density at 1.25 x peak, top alone
     - worst 26.9% of the DC limit (VDD, Metal1 pin of a delay cell)
   * - Merged upper grid, IR drop at 1.25 x peak
     - upper grid 0.209% (VDD) and 0.209% (VSS); worst copy with its own drop 0.652%
       (``u_part1``, VDD; limit 2%)
   * - Merged upper grid, current density
     - worst 3.4% of the DC limit (VDD, TopVia1 in ``u_part0``)
   * - TopMetal2 spacing on the top's final database
     - 97 shapes, no pair closer than 5 um over a 50 um run
   * - Scan targets on the top's final database
     - 5 chains of 89, 2,386, 2,386, 2,386 and 2,383 flops, 16 partition chains each used
       once, 16 lockup latches, own flops 678, 678, 678 and 679 in chains 1 to 4
   * - Scan flush of both final netlists
     - every chain returned its pattern

S3
--

Commit 1ddc6c4, ``THREADS=4``, ``SIGNOFF_FLAGS=--record``. The partition (P05) and the top
(T10) had been built to GDS from that commit's flow in a second checkout, and their build
folders were copied into this one, where the build step found them up to date (it only wrote
the top's GDS again, since that stamp holds the checkout's absolute path). The run took about
55 minutes. The summary::

    pass  build
    pass  srb_part  SIGNOFF PASS srb_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    pass  srb_top  SIGNOFF PASS srb_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    pass  scanflush_part
    pass  scanflush_top
    FAIL  flat_timing  (see build/signoff/flat_timing.log)
    pass  flat_timing_cases
    pass  current_density_part
    pass  current_density_top
    pass  merged_grid
    pass  floorplan_part
    pass  floorplan_top
    pass  power_sources
    pass  xreset
    pass  pictures
    SIGNOFF SUMMARY FAIL

Flat timing failed at func slow only: setup -0.140 ns at ``u_sum_final/sum_data[37]_reg/D``
from ``g_sum_stage.u_stage/pipe_q[35]_reg`` (2 endpoints), a path of the top's own
(``top_signoff.rst``, T10). The partition path of S2 passed. Func fast, shift slow and shift
fast passed, with hold at least +0.021 ns (``u_fifo/rd_data[37]`` at the fast corner).

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Current density at 1.25 x peak, partition alone
     - worst 31.2% of the DC limit (VDD, Metal1 rail)
   * - Current density at 1.25 x peak, top alone
     - worst 24.1% of the DC limit
   * - Merged upper grid, IR drop at 1.25 x peak
     - upper grid 0.208% (VDD) and 0.209% (VSS); worst copy with its own drop 0.651%
       (``u_part1``, VDD; limit 2%)
   * - Merged upper grid, current density
     - worst 3.4% of the DC limit (VDD, TopVia1 in ``u_part0``)
   * - TopMetal2 spacing on the top's final database
     - 97 shapes, no pair closer than 5 um over a 50 um run
   * - Scan targets and flush
     - 5 chains of 89, 2,386, 2,386, 2,386 and 2,383 flops, 16 lockup latches; every chain
       of both final netlists returned its pattern

After S3
--------

T11 changed only the top's repair and final stages, so its sign-off was run by hand, whole
(``signoff run signoff/srb_top.toml --record``), with the partition's PASS of S3 in
``build/signoff/srb_part``, and the top's checks of the project's own by their make targets:
flat timing PASS (setup +0.015 ns, hold +0.011 ns), current density of the top 24.7%, merged
grid PASS (0.208%, worst copy 0.651%, 3.4% of the DC limit), floorplan and scan targets with
TopMetal2 spacing PASS, scan flush of the top's netlist PASS. The partition's checks of S3
stand unchanged. ``make signoff`` itself was not run again on commit 95508b4.

S4
--

Commit 8c4ffee (frozen outlines, R13 to R15), ``THREADS=4``, ``SIGNOFF_FLAGS=--record``, from
a fresh clone with an empty build folder. The build step ran to both GDS, but the run was
stopped before any sign-off, when a command meant for another run ended it, so S4 has no
summary. Its builds showed two misses that the next commits fix at their cause:

- The partition (P06) ended 0.167 ns short of setup at ``u_lookup/address_odd_q[1]`` on its
  final extraction. Its repair stage had started from -1.643 ns there: the placer's repair had
  hung the single-lookup select ``u_lookup/second_go_q`` (63 loads) on a chain of five
  ``buf_1``, 3.3 ns at the slow corner, and the repair sized single cells around it. The
  partition's repair stage now rebuilds such chains as balanced trees, as the top's does.
- The top, on the old tree and wire figures, ended at +0.231 ns setup and -0.004 ns hold on
  the flow's final report, with 536 hold delay cells.

S5
--

Commit 4e7d82f (S4's design with the calibrated wire figures, the planned top clock tree, the
partition's fanout-tree rebuild, power from the workload's acquisition window, and the
partition's sign-off beside the top's build), ``THREADS=4``, ``SIGNOFF_FLAGS=--record``, from
a fresh clone with an empty build folder, 14:23 to 16:35. The summary::

    pass  build_part
    FAIL  srb_part  SIGNOFF FAIL srb_part (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record
    pass  build_top
    FAIL  srb_top  SIGNOFF FAIL srb_top (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record
    pass  scanflush_part
    pass  scanflush_top
    FAIL  flat_timing  (see build/signoff/flat_timing.log)
    pass  clock_report
    pass  flat_timing_cases
    pass  current_density_part
    pass  current_density_top
    pass  merged_grid
    pass  floorplan_part
    pass  floorplan_top
    pass  power_sources
    pass  xreset
    pass  pictures
    SIGNOFF SUMMARY FAIL

One miss caused all three failures. The partition (P07) read hold -0.046 ns at the fast
corner from ``cfg_wdata_q[19]_reg/Q`` to the odd grid bank's ``A_DIN[51]``, whose hold time
is 0.34 ns; the top failed only ``levels``, which needs the partition's PASS, and flat timing
failed at func fast on the same path in ``u_part0`` (-0.061 ns, 4 endpoints). The repair stage
had repaired hold to +0.08 ns on the extracted wires, but its last ``repair_design``, on
placement estimates, then buffered part of that register's load away: the net's capacitance
fell from 0.17 to 0.08 pF, the data arrived 0.14 ns sooner, and no hold repair followed.

.. list-table::
   :header-rows: 1

   * - Figure
     - P07 (partition)
     - T15 (top)
   * - Setup, sign-off (ns)
     - +0.229
     - +0.595
   * - Hold, sign-off (ns)
     - -0.046
     - +0.072
   * - Clock skew, sign-off (ns)
     - 0.223
     - 0.266 (T11: 0.62)
   * - Power, acquisition window (mW)
     - 22.95
     - 105.6 with the four partitions
   * - Static IR drop (limit 0.4% and 1.2%)
     - 0.328%
     - 0.309%
   * - Hold delay cells in the final netlist
     -
     - 116 (T11: 464 added by the repair stage)

Current density 36.3% (partition) and 19.9% (top) of the DC limit at 1.25 x, merged grid
PASS (worst copy 0.859% at 1.25 x, ``u_part1``, VDD), clock report PASS. The partition's
repair stage now repairs hold once more after that last buffering (commit 52ad28a).

S6
--

Commit 52ad28a (S5's design with the partition's second hold repair and the top's spine
routed with more Metal2), ``THREADS=4``, ``SIGNOFF_FLAGS=--record``, from a fresh clone with
an empty build folder, 15:38 to 17:51. The summary::

    pass  build_part
    FAIL  srb_part  SIGNOFF FAIL srb_part (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
    pass  build_top
    FAIL  srb_top  SIGNOFF FAIL srb_top (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record
    pass  scanflush_part
    pass  scanflush_top
    pass  flat_timing
    pass  clock_report
    pass  flat_timing_cases
    pass  current_density_part
    pass  current_density_top
    pass  merged_grid
    pass  floorplan_part
    pass  floorplan_top
    pass  power_sources
    pass  xreset
    pass  pictures
    SIGNOFF SUMMARY FAIL

The partition (P08) failed ``electrical`` alone: 11 write mask pins of the odd grid bank
(``A_BM[49:55]`` and ``A_BM[58:61]``) read up to 0.623 ns of slew at the slow corner against
the SRAM's own limit of 0.595 ns. Weak repeaters drive them: ``u_lookup/wire5597``, a ``buf_1`` that
``repair_design`` placed on a long wire, drives four of them with 0.47 ns at its output. The
repair stage judges those nets on placement estimates, with a 20% margin, before its final
route, and the final extraction read them slower. S5's partition, with the same nets, had
passed. The top (T16) failed only ``levels``, which needs the partition's PASS. Hold at the
partition's grid bank data inputs, S5's miss, now reads +0.023 ns at sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - T11 (before)
     - S6
   * - Top setup / hold at sign-off (ns)
     - +0.196 / +0.030
     - +0.629 / +0.066
   * - Flat timing, worst setup / hold over every corner and mode (ns)
     - +0.015 / +0.011
     - +0.248 / +0.075
   * - Flat setup path at the bend of the L
     - +0.015 at ``u_sum_final/sum_data[37]``, 11 repeaters
     - no longer among the worst; the worst is ``u_part3``'s grid bank read (+0.248)
   * - Top clock skew / port skew at sign-off (ns)
     - 0.62 / not recorded
     - 0.215 / 0.061
   * - Partition copies against the top's port registers, flat, slow (ns)
     - -0.291 to -0.129
     - -0.015 to +0.056
   * - Hold delay cells in the top's final netlist
     - 464 added by the repair stage
     - 60
   * - Top's global route: extra iterations, detoured nets
     - 48, 49
     - 5, 2 (619 um in excess)

Power over the acquisition window 22.95 mW per partition and 105.6 mW for the block. IR
drop 0.328% (partition, limit 0.4%) and 0.442% (top, limit 1.2%). Current density at 1.25 x
36.2% (partition, Metal1 rail) and 26.5% (top) of the DC limit. Merged upper grid at 1.25 x:
0.450% (VDD) and 0.455% (VSS), worst copy with its own drop 0.860% (``u_part1``, VDD, limit
2%). Clock report PASS, scan flush of both netlists PASS, floorplan and scan targets PASS at
both levels with the frozen outlines, and the die-area goals met (1,292,080 and 8,628,288
um2). ``make power-reports`` and ``make handoff`` (with ``HANDOFF_REQUIRE_SIGNOFF=0``, since
the run did not pass) were run on the outputs afterwards; the power summary is in
``power_reports.rst``.

After S6
--------

The partition's slew miss of S6 is fixed by an ECO stage on the repaired and routed database
(``flow/srb_part/slew_eco.tcl``, between the repair stage and the final stage): every net that
brings an SRAM input within 10% of its 0.595 ns limit on the routed wires gets a ``buf_4``
beside those SRAM pins, and the signal nets are routed again with the repair stage's antenna
rounds. Run P10 applied it to S6's routed partition (P08) by ``make part-gds part-views``: it
buffered the 2 nets of the 11 mask pins and routed clean. Sign-off of P10, run by hand on
the layout checks only (electrical, slack, clocks, corners, parasitics, DRC, LVS, antenna,
routing, placement, grid, power, IR), passed them all: setup +0.253 ns, hold +0.035 ns.
The RTL checks were not run again, since nothing above the layout changed.

P10's Liberty views differ from P08's, so the top must be built again on them. The pending
rows of S6 were taken out at commit d7e8317, on P10's evidence, so that the next ``make
signoff`` judges both levels with nothing open.

Before S7's top was built, the top was built once on P10's views in a scratch checkout of
d7e8317 (T17: P10's partition copied in, ``make top-gds``, both levels' sign-off by hand).
The partition passed every check; the top passed every check but ``record``, whose
recorded figures were S6's (excepted endpoints 354 against 374). Its flat timing, clock
report, merged grid, scan flushes and power reports passed too. T17 was a preview only:
no figure below comes from it.

S7
--

Commit d7e8317 (S6's design with the ECO stage, and no pending rows), ``THREADS=4``,
``SIGNOFF_FLAGS=--record``, from a fresh clone with an empty build folder, 19:12 to 22:06
(2 h 54 min; the partition's repair stage took 39 minutes and its ECO stage 21). The
summary::

    # make signoff, commit d7e8317, THREADS=4
    pass  build_part
    pass  srb_part  SIGNOFF PASS srb_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    pass  build_top
    pass  srb_top  SIGNOFF PASS srb_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    pass  scanflush_part
    pass  scanflush_top
    pass  flat_timing
    pass  clock_report
    pass  flat_timing_cases
    pass  current_density_part
    pass  current_density_top
    pass  merged_grid
    pass  floorplan_part
    pass  floorplan_top
    pass  power_sources
    pass  xreset
    pass  pictures
    SIGNOFF SUMMARY PASS

Both levels are signed off at one commit, and every check of the project's own passed.
``record`` is not applicable in a run that writes the figures; S7's are in
``runs/signoff.csv``. The partition (P11) is P10 again: its repaired database was
bit-identical to S6's and P10's at ``THREADS=4``, and the ECO stage buffered the same two
nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - P11 (partition)
     - T18 (top)
   * - Setup / hold at sign-off (ns)
     - +0.253 / +0.035
     - +0.655 / +0.062
   * - Clock skew / port skew at sign-off (ns)
     - 0.233 / 0.140
     - 0.273 / 0.104
   * - Power, acquisition window (mW)
     - 22.96
     - 105.5 with the four partitions
   * - Static IR drop (limits 0.4% and 1.2%)
     - 0.329%
     - 0.313%
   * - Current density at 1.25 x (bar 70%)
     - 36.5% (Metal1 rail)
     - 27.1%
   * - Cells: synthesis, logic placed, all
     - 11,349, 10,951, 14,952
     - 8,960, 8,627, 52,431 with the partitions
   * - Hold delay cells in the final netlist
     -
     - 90 (S6: 60)
   * - Coverage (lines, branches) and mutants caught
     - 100%, 99.3%; 26 of 30 and 18 of 20
     - 99.3%, 99.0%; 26 of 30 and 18 of 20

Flat timing over every corner and mode: worst setup +0.211 ns (func slow, ``u_part3``'s odd
grid bank read into ``u_lookup/capture_half_q[6]``), worst hold +0.072 ns (func fast and shift
fast, a scan path inside ``u_part3``); the project's aim of 0.05 ns is met. Across the
partition boundary the least hold is +0.098 ns (shift fast, into a lockup latch) and +0.343
ns into a partition. Clock report: widest spread 0.267 ns (each partition copy, func slow);
boundary pairs -0.226 to +0.224 ns; copies -0.039 to +0.177 ns from the port registers'
mean, all against 0.5 and 1.0 ns. The copies' offsets moved from S6's -0.015 to +0.056 ns
because the top was built again on P11's views; the report judges them, and they pass.

Merged upper grid at 1.25 x: 0.450% (VDD) and 0.455% (VSS), worst copy with its own drop
0.861% (``u_part1``, VDD, limit 2%). Scan flush of both netlists PASS (chains of 403, 403,
403 and 402 in the partition; 89, 2,290, 2,290, 2,290 and 2,287 at the top, 16 lockup
latches). Floorplan and scan targets PASS at both levels with the frozen outlines; die
areas 1,292,080 and 8,628,288 um2, inside their goals.


Release 1.0
-----------

In S7's clone and build folder, after its summary: the figures that ``--record`` wrote were
committed as c525dab (``runs/signoff.csv`` only), and on that commit, 22:07 to 22:21:

- ``make handoff THREADS=4`` with its gate on. The manifest's head::

      commit c525dab3be2cbb012d1f51969b601947f0184d60 (clean)
      threads 4
      signoff srb_part PASS (build/signoff/srb_part/report.json)
      signoff srb_top PASS (build/signoff/srb_top/report.json)

  Every product of both levels is marked "as signed off", except the SPEF and the top's
  port comparison, which sign-off does not hash.
- ``make power-reports THREADS=4`` (``power_reports.rst``).
- ``signoff run signoff/LEVEL.toml --release`` on each level, side by side, each with its own
  ``--out`` under ``build/release``::

      SIGNOFF PASS srb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF PASS srb_top: 31 passed; not applicable: frozen, rebuilt, faults

  ``record`` passed at both levels: every figure equals S7's. A release of over 10,000
  cells leaves out the kit's extra DRC rules (590 rules at the top against S7's 862); S7's
  own runs had them, clean.

The stricter antenna deck (the kit's antenna deck counting a diode only where it protects
the gate, as the signoff command's notes give it; ``top_signoff.rst``, T09) was run by hand
with KLayout on S7's final GDS of both levels, the top's with the partitions' layouts in
place: no marker at either level (partition 4.5 minutes, top 11). T09's GDS had given one
net at a ratio of 200.09. This run is not part of ``make signoff``.

Release 1.0 against its targets
-------------------------------

Release 1.0's figures against the specification, all from S7 (its bench's ``test=workload``
run for throughput and drain rate, ``make power-windows`` on S7's outputs for the
sub-windows).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - ``srb_part``
     - ``srb_top``
   * - Setup at the slow corner with OCV, 0.3 ns uncertainty
     - slack >= 0 at 9.708 ns
     - +0.253 ns
     - +0.655 ns
   * - Hold at the slow and fast corners, 50 ps uncertainty
     - slack >= 0
     - +0.035 ns
     - +0.062 ns
   * - Flat timing across the hierarchy, every corner and mode
     - slack >= 0; the project aims at 0.05 ns
     -
     - setup +0.211 ns, hold +0.072 ns (kit Liberty 0.1.4)
   * - Clock skew across the hierarchy, flat
     - every group within 0.50 ns of its mean arrival, spreads and boundary pairs within
       1.00 ns
     -
     - widest spread 0.267 ns (each partition copy, slow); boundary pairs -0.226 to
       +0.224 ns; copies -0.039 to +0.177 ns from the port registers
   * - Clock skew and port skew at sign-off (one level's registers)
     -
     - 0.233 ns, 0.140 ns
     - 0.273 ns, 0.104 ns
   * - Slew, capacitance, fanout
     - every pin within its limit
     - pass (the SRAM pins through the ECO stage)
     - pass
   * - Throughput
     - >= 1000 coincidences per kcycle
     - 1000
     - 1000
   * - Drain rate at ``FIFO_DEPTH`` 24
     - one bin per cycle
     -
     - 1013 cycles per 1000 bins, start-up included
   * - Port budgets (event 3.9 ns, readout 4.9 ns, register port 18 ns)
     - in the SDC, both modes
     - sign-off ``slack`` and ``constrained`` pass
     - sign-off ``slack`` and ``constrained`` pass
   * - Power at the peak workload (acquisition window of ``test=workload``)
     -
     - 22.96 mW
     - 105.5 mW with the four partitions
   * - Power over 1 us sub-windows of that window
     -
     - 21.82 to 23.21 mW
     - 100.9 to 106.5 mW
   * - Static IR drop, each level alone, at that power
     - partition 0.4%, top 1.2% (0.5% and 1.5% at 1.25 x)
     - 0.329% (0.412% at 1.25 x)
     - 0.313% from the five taps (0.391% at 1.25 x)
   * - Static IR drop at 1.25 x, merged upper grid fed from the five taps
     - 2% per rail
     - its own 0.412% plus the upper grid: worst copy 0.861% (``u_part1``, VDD)
     - upper grid 0.450% (VDD) and 0.455% (VSS)
   * - Current density at 1.25 x
     - < 70% of the LEF's DC limit
     - 36.5%
     - 27.1%
   * - Cells against the plan
     - partition 17,000 planned (34,000 ceiling), top 13,000 planned (26,000)
     - 11,349 at synthesis, 10,951 logic cells placed
     - 8,960 at synthesis, 8,627 own logic cells, 52,431 with the partitions
   * - Partition outline and utilization
     - frozen 1,620 x 797.58 um; 53% starting
     - 1,292,080 um2; 51.32% at the floorplan
     -
   * - Top outline and notch
     - frozen L, bounding box 3,528 x 2,445.66 um; notch a quarter
     -
     - 8,628,288 um2; 25.00%
   * - Channels between partitions
     - <= 30 um
     -
     - 30 um and 15 um
   * - Scan
     - full scan, every chain flushed
     - 4 chains of 403, 403, 403, 402
     - 5 chains of 89, 2,290, 2,290, 2,290, 2,287, 16 lockup latches, both netlists flushed
   * - Line and branch coverage
     - >= 90%
     - 100% and 99.3%
     - 99.3% and 99.0%
   * - Mutants caught
     - 26 of 30, and 14 of 20 in control
     - 26 and 18
     - 26 and 18
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean, with the partitions' own GDS in place

Both levels are well under their planned cell counts with the function complete, so nothing
was added to reach a size. The partition lost 96 scan flops to the narrower host grid capture
(design review, R13). The top is mapped for half the period by ABC, since the partitions'
outputs reach it 40% into the cycle (run T05).

- The RTL of both levels is frozen, with both outlines, the macro and partition places and
  the pin orders delivered in the specification (RTL freeze). The flow takes them as fixed
  values, and both floorplan checks fail where they differ. R13 and R14 of the design review
  changed the RTL under the freeze, each for its finding.
- The closure work of S4 to S7: wire estimates calibrated against the routed extraction, a
  top clock tree planned from its loads (skew 0.62 ns in T11, 0.273 ns in S7, 90 hold delay
  cells instead of 464), the top's spine routed with more Metal2 (no detoured nets), the
  partition's deep fanout chains rebuilt, the SRAM pin slew ECO stage, and power taken over
  the workload's acquisition window instead of the whole run (22.96 mW instead of 8.43 mW
  per partition).
- The thinnest margin is the partition's hold slack at sign-off, +0.035 ns in shift mode at
  the fast corner, from the port ``core_rst_n`` into the reset synchronizer. It is a port
  path, held to the shift SDC's 25% budget. In func mode the same slack is +0.100 ns.
- The flat check, the flow and the hand-off views read the kit's cell Liberty (revision
  0.1.4). The signoff command reads the flow platform's copy (revision 0.1.3), whose cells
  are faster.

Left open at the release, each with its reason:

- The open item "peak power not measured" misread the requirements. The workload's
  acquisition window is the peak workload, so its power (105.5 mW for the block) is the peak
  power, and the IR and current-density figures at 1.25 x stand (run record Power reports
  of run S7).
- ``--release`` leaves out the kit's extra DRC rules above 10,000 cells. S7's full runs ran
  them, clean at both levels.
- No ATPG patterns are delivered. Every scan chain is flushed in simulation.
- The delivered GDS has filler cells but no metal or Activ fill. It falls short of the kit's
  density minima on Metal1 to TopMetal1 at both levels and breaks no maximum (run D1).
  ``make part-fill top-fill`` writes filled GDS beside the final GDS. On release 1.0 (run F1)
  the filled partition passes every density rule but TM2.c (its TopMetal2 is the top's) and
  the filled top every global rule over its L, while one Metal1 window on the notch's edge
  stays at 19.13% over the L's part of it. The filled GDS has not been through ``signoff``.
