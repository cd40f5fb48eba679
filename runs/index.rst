Runs
====

Every run that decided something, failed ones too. Figures are at the slow corner for
setup and the fast corner for hold, with the func SDC, 5% OCV and 0.3 ns setup
uncertainty. Before the clock tree, clocks are ideal, and hold slack is before any hold
repair. Overflow is from global route where the run reached it. Area is the die (the
top's bounding box; the L itself is 75% of it).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Source
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
   * - P01
     - ``srb_part``
     - working tree before the first commit
     - placement
     - +0.028
     - 0
     - not kept
     - not run
     - not run
     - 1.29
   * - P02
     - ``srb_part``
     - commit 2e84a29, clean clone
     - placement
     - +0.866
     - 0
     - -0.578
     - not run
     - not run
     - 1.29
   * - P03
     - ``srb_part``
     - working tree of the back-end stages (scan, tree, route), not yet committed
     - routed, GDS, full sign-off
     - +0.456
     - 0
     - +0.013
     - 0
     - 0
     - 1.29
   * - T01
     - ``srb_top``
     - commit 2fdc3ac with a 120 um spine
     - global route
     - -0.028
     - -0.050
     - +0.093
     - 15,729
     - not run
     - 8.33
   * - T02
     - ``srb_top``
     - working tree with a 180 um spine
     - global route
     - +0.168
     - 0
     - not kept
     - 4,084
     - not run
     - 8.48
   * - T03
     - ``srb_top``
     - commit 2fdc3ac (240 um spine); the clean clone of 2e84a29 gave the same placement figures
     - global route
     - +0.446
     - 0
     - +0.091
     - 0
     - not run
     - 8.63

   * - T04
     - ``srb_top``
     - commit 793b72c, partition as its placed abstract
     - routed, GDS with the partition abstract
     - +0.473
     - 0
     - +0.006
     - 0
     - 0
     - 8.63
   * - P04
     - ``srb_part``
     - commit 1306ada, then 97c9d6c in ``make signoff`` (the same database)
     - routed, GDS, full sign-off: SIGNOFF PASS
     - +0.276
     - 0
     - +0.059
     - 0
     - 0
     - 1.29
   * - T05
     - ``srb_top``
     - commit 012ddb1, on the routed partition's views
     - placement
     - -3.133
     - -199.6
     - -0.291
     - not run
     - not run
     - 8.63
   * - T06
     - ``srb_top``
     - commit 97c9d6c (``make signoff``, run S1)
     - routed, GDS, full sign-off: SIGNOFF FAIL
     - -0.279
     - -0.279
     - -0.001
     - 0
     - 0
     - 8.63
   * - T07
     - ``srb_top``
     - commit 0d594d4 (repair stage), whole sign-off by hand
     - routed, repaired, GDS, full sign-off: SIGNOFF FAIL
     - -0.497
     - -2.411
     - +0.068
     - 0
     - 0
     - 8.63
   * - T08
     - ``srb_top``
     - commit 4fbb05f, whole sign-off by hand
     - routed, repaired, GDS, full sign-off: SIGNOFF FAIL (setup only)
     - -0.325
     - -1.090
     - +0.070
     - 0
     - 0
     - 8.63
   * - T09
     - ``srb_top``
     - commit a984d13 (repair stage takes delay cells and buffer chains off setup paths), ``make signoff`` run S2
     - routed, repaired, GDS, full sign-off: SIGNOFF PASS
     - +0.218
     - 0
     - +0.072
     - 0
     - 0
     - 8.63
   * - P05
     - ``srb_part``
     - commit 1ddc6c4 (repair and views on sign-off's corner parasitics), ``make signoff`` run S3
     - routed, GDS, full sign-off: SIGNOFF PASS
     - +0.529
     - 0
     - +0.062
     - 0
     - 0
     - 1.29
   * - T10
     - ``srb_top``
     - commit 1ddc6c4, on P05's views, ``make signoff`` run S3
     - routed, repaired, GDS, full sign-off: SIGNOFF PASS
     - +0.078
     - 0
     - +0.045
     - 0
     - 0
     - 8.63
   * - T11
     - ``srb_top``
     - commit 95508b4 (repair on sign-off's corner parasitics), whole sign-off by hand with S3's partition
     - routed, repaired, GDS, full sign-off: SIGNOFF PASS; flat timing passes
     - +0.196
     - 0
     - +0.030
     - 0
     - 0
     - 8.63
   * - T12
     - ``srb_top``
     - working tree of 135982c: Metal2 adjustment 0.5 and margin obstructions, with trials
     - detailed route; figures from global route
     - +0.192
     - 0
     - +0.012
     - 0
     - 0
     - 8.63
   * - P06
     - ``srb_part``
     - commit 8c4ffee (frozen outline, R13 to R15), ``make signoff`` run S4
     - routed, GDS; sign-off not reached
     - -0.167
     - -0.167
     - +0.073
     - 0
     - 0
     - 1.29
   * - T13
     - ``srb_top``
     - commit e4bd774 (calibrated wires, planned tree) on P06's views, by ``make top-gds``
     - routed, repaired, GDS; sign-off timing only (slack, clocks, electrical, corners pass)
     - +0.623
     - 0
     - +0.072
     - 0
     - 0
     - 8.63
   * - T14
     - ``srb_top``
     - T13 with the Metal2 adjustment and margin obstructions of T12 (commit 52ad28a's top)
     - routed, repaired, GDS; figures from the flow's final report
     - +0.426
     - 0
     - +0.080
     - 0
     - 0
     - 8.63
   * - P07
     - ``srb_part``
     - commit 4e7d82f, ``make signoff`` run S5
     - routed, GDS, full sign-off: FAIL (hold at fast, grid bank data input)
     - +0.229
     - 0
     - -0.046
     - 0
     - 0
     - 1.29
   * - T15
     - ``srb_top``
     - commit 4e7d82f, on P07's views, ``make signoff`` run S5
     - routed, GDS, full sign-off: FAIL on ``levels`` alone (the partition's verdict)
     - +0.595
     - 0
     - +0.072
     - 0
     - 0
     - 8.63
   * - P08
     - ``srb_part``
     - commit 52ad28a, ``make signoff`` run S6
     - routed, GDS, full sign-off: FAIL on ``electrical`` (11 SRAM mask pins over their slew limit)
     - +0.295
     - 0
     - +0.023
     - 0
     - 0
     - 1.29
   * - T16
     - ``srb_top``
     - commit 52ad28a, on P08's views, ``make signoff`` run S6
     - routed, GDS, full sign-off: FAIL on ``levels`` alone; flat timing passes
     - +0.629
     - 0
     - +0.066
     - 0
     - 0
     - 8.63
   * - P10
     - ``srb_part``
     - P08 with the SRAM pin slew ECO stage, by ``make part-gds part-views``
     - ECO, routed, GDS; sign-off of the layout checks by hand: all pass
     - +0.253
     - 0
     - +0.035
     - 0
     - 0
     - 1.29
   * - T17
     - ``srb_top``
     - commit d7e8317 in a scratch checkout, on P10's views (P10 copied in); P10's whole sign-off beside it
     - routed, GDS, full sign-off by hand: FAIL on ``record`` alone (S6's recorded figures); P10 PASS; a preview of S7
     - +0.655
     - 0
     - +0.062
     - 0
     - 0
     - 8.63
   * - P11
     - ``srb_part``
     - commit d7e8317, ``make signoff`` run S7
     - routed, ECO, GDS, full sign-off: PASS
     - +0.253
     - 0
     - +0.035
     - 0
     - 0
     - 1.29
   * - T18
     - ``srb_top``
     - commit d7e8317, on P11's views, ``make signoff`` run S7
     - routed, GDS, full sign-off: PASS; flat timing passes
     - +0.655
     - 0
     - +0.062
     - 0
     - 0
     - 8.63
   * - E1
     - ``srb_part_eco``
     - commit 02f3946 and the next commit's changes, release 1.1 ECO on a copy of S7's
       partition
     - ECO stage, final, GDS, views, full sign-off: PASS (frozen, equiv and goals in)
     - +0.253
     - 0
     - +0.035
     - 0
     - 0
     - 1.29
   * - E1
     - ``srb_top_eco``
     - the same, release 1.0's top (S7) on E1's partition
     - GDS streamed again, full sign-off: OPEN (frozen, ``tool:``); every own check passes
     - +0.655
     - 0
     - +0.062
     - 0
     - 0
     - 8.63
   * - R1
     - ``srb_part_eco``
     - commit 02f3946, fresh clone, ``make signoff`` of release 1.1; release 1.0's partition
       rebuilt bit for bit as S7's
     - ECO stage to full sign-off: PASS, database bit for bit E1's
     - +0.253
     - 0
     - +0.035
     - 0
     - 0
     - 1.29
   * - R1
     - ``srb_top_eco``
     - the same run; release 1.0's top rebuilt bit for bit as S7's
     - full sign-off: FAIL on frozen alone (the tool row came later); every own check passes
     - +0.655
     - 0
     - +0.062
     - 0
     - 0
     - 8.63
   * - R2
     - ``srb_part_eco``
     - commits 020c891 (builds) and 6acaeb1 (``make signoff``), fresh clone, release 1.1 with
       fill and density; release 1.0 rebuilt bit for bit as S7's
     - full sign-off: OPEN on TM2.c (``tool:``); ``--release`` FAIL on it alone
     - +0.253
     - 0
     - +0.035
     - 0
     - 0
     - 1.29
   * - R2
     - ``srb_top_eco``
     - the same run; the top's sign-off again at 56715a4 after an out-of-memory stop, then
       alone with swap at 82ca5d7 and at ba5698b
     - full sign-off: OPEN at ba5698b, every open item a ``tool:`` row (frozen, lvs, levels, and drc: density windows on the notch and metal1_pin_Offgrid in the kit's SRAM); hand-off written; own checks all pass; ``--release`` at 52ba6dc FAIL on those rows alone
     - +0.655
     - 0
     - +0.062
     - 0
     - 8,231 markers, all on ``tool:`` rows
     - 8.63
   * - G1
     - ``srb_part_eco``
     - commits 8d92d7b and b5ffb7c on R2's build: one-definition streams, no density deck at the
       partition
     - full sign-off: SIGNOFF PASS; the top's ``lvs``, ``levels`` and ``drc`` alone on it, open
       on the notch-edge density rows only
     - +0.253
     - 0
     - +0.035
     - 0
     - 0
     - 1.29
   * - R3
     - ``srb_part_eco``
     - commit 9b03d4b, fresh clone, empty build folder, release 1.1's release run; databases
       equal R2's byte for byte
     - full sign-off: SIGNOFF PASS; ``--release`` PASS
     - +0.253
     - 0
     - +0.035
     - 0
     - 0
     - 1.29
   * - R3
     - ``srb_top_eco``
     - the same run
     - full sign-off: OPEN on ``frozen`` and the notch-edge density rows (``tool:``); hand-off
       written; own checks all pass; ``--release`` fails on those rows alone
     - +0.655
     - 0
     - +0.062
     - 0
     - 39 markers, all on ``tool:`` rows
     - 8.63
   * - X1
     - ``srb_part_spare``
     - commits 4120e95 to ca4a5f7 on R3's databases: spare islands by ECO, hand trial
     - full sign-off: SIGNOFF PASS after the goals were set from its first run
     - +0.252
     - 0
     - +0.033
     - 0
     - 0
     - 1.29
   * - X1
     - ``srb_top_spare``
     - the same trial, on X1's spare partition
     - spare stage, fill and the own spare checks; sign-off in the run record
     - +0.461
     - 0
     - +0.050
     - 0
     - not run
     - 8.63
   * - M1
     - ``srb_part_metal_trial``
     - commit ca4a5f7 on X1's partition: a spare buffer wired in, metal only
     - ``--only logic,routing,decks``: all nine checks pass
     - not run
     - not run
     - not run
     - 0
     - 0
     - 1.29
   * - R4
     - ``srb_part_spare``
     - commit a9054c7, fresh clone, empty build folder, release 1.2's release run; start
       databases equal R3's, spare database equal X1's, byte for byte
     - full sign-off: SIGNOFF PASS; ``--release`` PASS
     - +0.252
     - 0
     - +0.033
     - 0
     - 0
     - 1.29
   * - R4
     - ``srb_top_spare``
     - the same run
     - full sign-off: OPEN on the notch-edge density rows (``tool:``) alone; hand-off
       written; own checks all pass; ``--release`` fails on those rows alone
     - +0.637
     - 0
     - +0.066
     - 0
     - 39 markers, all on ``tool:`` rows
     - 8.63
   * - H1
     - ``srb_part_metal``
     - commits d1e95f4 to eb6d94e on R4's databases: release 1.3's fix routed in the
       database; the held-wire trials before it failed on violations against held wires
     - full sign-off: every check but ``record`` passed; again with ``--record``: SIGNOFF
       PASS, 30 passed
     - +0.252
     - 0
     - +0.033
     - 0
     - 0
     - 1.29
   * - H1
     - ``srb_top_metal``
     - the same trial: the top's fix by the held-wire method on Metal2 and Metal3
     - full sign-off with ``--record``: OPEN on the notch-edge density rows (``tool:``)
       alone, 30 passed; own checks all pass (commit 2a2ef88)
     - +0.637
     - 0
     - +0.066
     - 0
     - 39 markers, all on ``tool:`` rows
     - 8.63

   * - N1
     - ``srb_part``
     - commit 005fb7d, release 1.4's RTL, hand trial in the working tree's build folder
     - routed, GDS and views; sign-off's timing checks alone
     - +0.312
     - 0
     - +0.096
     - 0
     - not run
     - 1.29
   * - N1
     - ``srb_top``
     - the same trial, on N1's partition views
     - routed, GDS; sign-off's timing checks alone: ``constrained`` and ``exceptions`` failed
       on ``scan_en``'s crossing into ``reg_clk`` (fixed in e532267, then passed)
     - +0.687
     - 0
     - +0.062
     - 0
     - not run
     - 8.63
   * - R6
     - ``srb_part_spare``
     - commit e532267, fresh clone, empty build folder, release 1.4's first release run;
       routed partition equal to N1's byte for byte
     - full sign-off: FAIL on ``clocks`` alone, clock-pin slew 202.5 ps at typical on two
       spare flops of island 18 (fixed in 910a4fa)
     - +0.313
     - 0
     - +0.057
     - 0
     - 0
     - 1.29
   * - R6
     - ``srb_top_spare``
     - the same run
     - full sign-off: FAIL on ``levels`` (the partition's verdict), OPEN on the notch-edge
       density rows; own checks all pass
     - +0.713
     - 0
     - +0.069
     - 0
     - 39 markers, all on ``tool:`` rows
     - 8.63
   * - R7
     - ``srb_part_spare``
     - commit 910a4fa, fresh clone on a copy of R6's build folder: R6's partition and top
       flows reused by their stamps, spare stages and sign-off run again; release 1.4's
       release run
     - full sign-off: SIGNOFF PASS, 30 passed; ``--release`` PASS, 31 passed
     - +0.310
     - 0
     - +0.055
     - 0
     - 0
     - 1.29
   * - R7
     - ``srb_top_spare``
     - the same run
     - full sign-off: OPEN on the notch-edge density rows (``tool:``) alone, 30 passed; own
       checks all pass; ``--release`` fails on those rows alone
     - +0.707
     - 0
     - +0.069
     - 0
     - 39 markers, all on ``tool:`` rows
     - 8.63

Records
-------

- `Partition placement <partition_placement.rst>`_: P01 and P02, the adders of the histogram increment.
- `Top spine width <top_spine.rst>`_: T01 to T03, the spine width.
- `Partition routed trial <partition_routed_trial.rst>`_: P03, the first routed partition through sign-off.
- `Partition sign-off <partition_signoff.rst>`_: P04, the partition signed off, and P05 on sign-off's corner parasitics.
- `Top readout sum on the routed partition's views <top_readout_sum.rst>`_: T05, the readout sum on the routed partition's views.
- `Top sign-off <top_signoff.rst>`_: T06 to T11, the top through sign-off and its repair stage, to SIGNOFF PASS and a passing flat timing.
- `Top global route detours <top_global_route.rst>`_: T12, detours of the top's global route and the spine's Metal2 capacity.
- `Runs of make signoff <signoff_runs.rst>`_: the runs of ``make signoff`` with their summaries, and release 1.0
  against its targets (S7).
- `Power reports of run S7 <power_reports.rst>`_: power, drop, current density and tap currents of run S7 at 1.25 x,
  the power over 1 us sub-windows of the peak workload, and the fast corner of S7 and of
  release 1.1's E1.
- `Top routed trial <top_routed_trial.rst>`_: T04, the top's clock tree against the partition views.
- `Top clock tree planned from its loads <clock_tree_plan.rst>`_: the top's clock tree planned from its loads, judged at the tree
  stage and global route on T11's placement.
- `Wire RC calibration <wire_rc_calibration.rst>`_: the placement estimate of both levels fitted to the routed
  extraction of P05 and T11, with each stage's database timed again on the new figures.
- `Stand-alone hand-off SDC on release 1.0's databases <handoff_sdc.rst>`_: the stand-alone hand-off SDC written from run S7's databases and timed
  against the helper in sign-off's own sessions.
- `Release 1.1 ECO on the routed partition <release_1_1_eco.rst>`_: E1, the release 1.1 ECO on S7's routed partition, the trial of three
  routing methods, both ECO levels' sign-off and fill, and R1 and R2, release 1.1's ``make
  signoff`` from a fresh clone, with the top's sign-off alone, the repeated shapes in R2's GDS
  and what has changed since R2.
- `Density of release 1.0 (run D1) <density_release_1_0.rst>`_: D1, the kit's density rules on release 1.0's GDS of both
  levels.
- `Fill trial on release 1.0 (run F1) <fill_trial.rst>`_: F1, metal and Activ fill of release 1.0's GDS, with its density, DRC
  and effect on timing.
- `Fill of release 1.1's ECO levels (run F2) <fill_release_1_1.rst>`_: F2, the fill of release 1.1's ECO levels with Metal1 between
  filler rails and the top's L as prBoundary, its density and fill DRC.
- `Density over the partition footprints (run F4) <footprint_density.rst>`_: F4, the deck's windows over each copy of the partition in R2's
  filled top, which of them the deck decides, and each layer's density over the footprints and
  in those windows.
- `Partition bench <partition_bench.rst>`_: B1 and B2, the release 1.1 partition's function run and whole
  sign-off with the bench of the partition alone, and the broken copies of the RTL that
  each of its checks caught.
- `Release 1.1 streams and the partition's density rules <release_1_1_streams.rst>`_: G1, release 1.1's streams with one definition of each cell on
  R2's build, their repeated shapes and XOR against R2's GDS, and the partition's sign-off
  without the kit's density deck.
- `Flat timing of release 1.1 with fill (run F3) <flat_fill_timing.rst>`_: F3, the flat timing of release 1.1 on sign-off's SPEF and on
  the flow's extraction of both levels without and with fill, which costs the worst flat
  setup slack 0.036 ns (func, slow) and the worst hold 0.0002 ns, every judged slack staying
  above the 0.05 ns aim.
- `Release 1.1 sign-off (run R3) <release_1_1_signoff.rst>`_: R3, release 1.1's release run
  from a fresh clone, its hand-off, power reports and ``--release`` runs.
- `Release 1.2 spare cells (runs X1 and M1) <release_1_2_spares.rst>`_: X1, the hand trial of the spare stage on release 1.1's
  routed databases and how its plan came about, and M1, a metal-only fix on X1's partition.
- `Release 1.2 sign-off (run R4) <release_1_2_signoff.rst>`_: R4, release 1.2's release run
  from a fresh clone, each figure beside release 1.1's, its flat timing with fill, hand-off,
  power reports and ``--release`` runs.
- `Release 1.3 metal-only fix (hand trial H1) <release_1_3_metal_fix.rst>`_: H1, the
  mapping of release 1.3's fix onto the spares, the routing methods tried at both levels, the
  mask check and the partition's sign-off on R4's databases.
- `Release 1.4 sign-off (trial N1, runs R6 and R7) <release_1_4_signoff.rst>`_: N1, R6 and
  R7, release 1.4's new layout from the RTL: the two new tests on release 1.3's RTL, the
  ``scan_en`` crossing that N1's timing found, R6's spare-flop slew, R7's figures and its
  ``scan_en`` slacks, hand-off, power reports and ``--release`` runs.
