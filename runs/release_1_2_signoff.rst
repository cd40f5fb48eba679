Release 1.2 sign-off (run R4)
=============================

Release 1.2 adds islands of spare cells to both levels of release 1.1, by a scripted ECO
stage on release 1.1's routed databases, so that a later logic fix can be made in the metal
layers alone (specification, Spare cells). The function and the RTL are release 1.1's. R4 is
its one release run: ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit a9054c7 with an empty build folder, started at 09:11:52 and finished at 12:22:14
(3 h 10 min), with signoff 1.6d. Release 1.0's levels and release 1.1's ECO partition were
rebuilt first as the spare stage's start. The plan of the islands and the hand trial that
set its goals are in the run record Release 1.2 spare cells (runs X1 and M1).

Summary
-------

::

    # make signoff, release 1.2, commit a9054c7, THREADS=4
    pass  build_part
    pass  build_part_spare
    pass  srb_part_spare  SIGNOFF PASS srb_part_spare: 30 passed; not applicable: rebuilt, levels, faults, record
    pass  build_top
    pass  build_top_spare
    FAIL  srb_top_spare  SIGNOFF OPEN srb_top_spare (not signed off): 30 passed; open: drc; not applicable: rebuilt, faults, record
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
    pass  density_windows_top
    pass  gds_cells
    pass  spares_part
    pass  spares_top
    pass  spare_lef
    pass  pictures
    SIGNOFF SUMMARY FAIL

- The start databases are release 1.1's: the ECO partition's ``6_final.odb`` and the top's
  release 1.0 ``6_final.odb`` equal run R3's byte for byte. The spare partition's
  ``6_final.odb`` and its Liberty views equal hand trial X1's byte for byte.
- ``srb_part_spare`` ended SIGNOFF PASS with 30 checks passed, ``frozen``, ``equiv``,
  ``goals``, ``drc`` and ``lvs`` among them.
- ``srb_top_spare`` ended SIGNOFF OPEN on ``drc`` alone, and within it on the ``tool:``
  rows of the density windows on the notch's edge: ``AFil.g2`` (7 windows) and ``M1Fil.h``
  to ``M5Fil.h`` (6 or 7 each), the same windows as R3's, 39 markers. ``frozen`` now runs at
  the top and passes (6 of 6), since the top changes; ``equiv``, ``levels``, ``goals`` and
  ``lvs`` (10 of 10) passed. This is the outcome that the release allows.
- Every one of the project's 18 own checks passed on the spare design, the three spare
  checks among them. ``SIGNOFF SUMMARY FAIL`` comes from the top's OPEN verdict alone.
- The spare stage's split-net check found the top's tie net ``spare_i41_lo`` split again,
  as in X1, and one reroute round (169 s) joined it. Sign-off's ``parasitics`` passed at both
  levels.

Stage times (``THREADS=4``): the partition's spare stage 478 s, final stage 30 s, stream
6 s, three views 23 s and fill 25 s; the top's spare stage 467 s, reroute 169 s, final stage
57 s, stream 10 s and fill 106 s. Sign-off took 16 min on the partition and 32 min on the
top, most of it the top's ``drc`` (1,946 s).

Figures beside release 1.1's
----------------------------

R3 is release 1.1's release run (run record Release 1.1 sign-off). Setup is at the slow
corner and hold the worst over both modes and all corners, as sign-off reports them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, R4
     - Partition, R3
     - Top, R4
     - Top, R3
   * - Verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF OPEN on ``drc`` (``tool:`` rows), 30 passed
     - SIGNOFF OPEN on ``frozen`` and ``drc`` (``tool:`` rows), 29 passed
   * - Goals: cells added, removed, moved; nets rerouted
     - 416, 0, 0; 257 (goals 416, 0, 0, 257)
     - 7, 6, 0; 33
     - 688, 0, 0; 370 (goals 688, 0, 0, 370)
     - none (the top unchanged)
   * - Placed cells, cell area
     - 15,369, 253,107 um2
     - 14,953, 246,503 um2
     - 15,814, 321,486 um2
     - 15,126, 310,564 um2
   * - Wire length, vias
     - 930,407 um, 104,831
     - 922,054 um, 102,908
     - 1,509,519 um, 113,172
     - 1,501,111 um, 110,541
   * - Setup, slow corner
     - +0.2517 ns
     - +0.2530 ns
     - +0.6366 ns
     - +0.6550 ns
   * - Hold, worst
     - +0.0326 ns (shift, fast)
     - +0.0353 ns (shift, fast)
     - +0.0662 ns (shift, fast)
     - +0.0619 ns
   * - Clock skew; clock slew (sign-off's figures)
     - 0.345 ns; 80.3 ps
     - 0.233 ns; 80.2 ps
     - 0.346 ns; 91.6 ps
     - 0.273 ns; 35.0 ps
   * - Power at the peak workload
     - 23.42 mW
     - 22.97 mW
     - 107.90 mW
     - 105.52 mW
   * - Static IR drop at that power
     - 0.329%
     - 0.329%
     - 0.318%
     - 0.313%
   * - Current density at 1.25 x (``make power-reports``)
     - 36.48% of the DC limit
     - 36.51%
     - 27.11%
     - 27.11%
   * - Density, the kit's deck
     - judged at the top
     - judged at the top
     - 39 markers, all on the ``tool:`` rows; ``make top-density-windows`` passes
     - the same 39 markers
   * - Mutants caught (design's bench; all and control)
     - 90.0% and 100%
     - 90.0% and 100%
     - 86.7% and 95.0%
     - 86.7% and 95.0%

The partition's worst hold is the same port path as in R3, ``core_rst_n`` into
``u_reset_sync/stage2_q_reg`` in shift mode at the fast corner, 2.7 ps less than R3's. It
is a port path judged against the shift SDC's budget from the clock's mean register
arrival, and the spare flops' own leaves move that mean. The top's setup lost 18 ps and its
hold gained 4 ps. The higher clock skew of both levels is that of the spare flops, whose
clock leaves are their own: the earliest and latest arrivals of the partition's clock are
``spare_i08_flop_0`` (1.700 ns) and ``spare_i05_flop_0`` (2.045 ns). The spare flops drive
nothing, so no timed path starts or ends on them until a fix uses one. The top's clock slew
of 91.6 ps is sign-off's worst over all clock pins; its limit passed.

Flat timing, clock report and spare checks
------------------------------------------

``make signoff`` timed the top flat with every partition copy (239 s): setup +0.2096 ns
(R3 +0.2109) and hold +0.0722 ns (R3 +0.0720), every mode and corner passing. ``make
flat-fill-timing``, run afterwards in the same clone (640 s, ``FLAT FILL TIMING PASS``),
gave with both levels' fill:

::

    mode   corner  check     signoff       base       fill     change
    func   slow    setup     +0.2096    +0.2096    +0.1736    -0.0360
    func   slow    hold      +0.2592    +0.2592    +0.2627    +0.0035
    func   fast    setup     +3.8237    +3.8237    +3.7654    -0.0583
    func   fast    hold      +0.0722    +0.0722    +0.0720    -0.0002
    shift  slow    setup     +7.1390    +7.1390    +6.9462    -0.1928
    shift  slow    hold      +0.2593    +0.2593    +0.2628    +0.0035
    shift  fast    setup     +8.8049    +8.8049    +8.7443    -0.0606
    shift  fast    hold      +0.0722    +0.0722    +0.0720    -0.0002

Every judged flat slack, with and without fill, stays above release 1.1's 0.05 ns aim (R3
with fill: setup +0.1747, hold +0.0718). No port path is under it either: the worst,
the shift-mode hold from inputs to registers, is +0.0515 ns flat and +0.0512 ns with fill
(R3: +0.0475 and +0.0470 ns).

``make clock-report`` passed at both corners of both modes: the largest offset of a register
group from the reference is 0.178 ns at the slow corner and 0.106 ns at the fast one
(``u_part3``; R3 0.177 and 0.105 ns), against 0.500 ns. The spare stage's clock report gives
for each tree net that gained a spare clock buffer the arrival range of its registers before
and after. The largest shift of a register is 0.032 ns in the partition
(``clknet_4_8__leaf_core_clk_regs``) and 0.012 ns at the top. A spare flop's arrival lies at
most 0.126 ns (partition) and 0.227 ns (top) outside its net's registers.

The spare checks gave X1's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Islands (the plan's), spare cells placed and mapped
     - 26 (26), 416
     - 43 (43), 688
   * - Farthest logic cell from an island, outside the waived box
     - 149.3 um (``pair_data_q[25]_reg``)
     - 134.4 um
   * - Waived box (x 1500 to 1620 um, y 190 to 310 um)
     - 345 logic cells, 175 beyond 150 um, the farthest 253.8 um
     - none
   * - Nearest spare flop to a logic cell, maximum and 95th percentile
     - 266.7 um, 117.8 um
     - 139.6 um, 111.0 um
   * - Spare flops outside the chains, accepted by the scan flush
     - 52
     - 294 (86 of the top's, 52 in each copy)

``make check-spare-lef`` found the spare partition's LEF equal to release 1.1's. The scan
flush passed through every chain of both netlists, with each spare flop's ties and open
output checked. The top's floorplan check accepted the mapped spare flops, and the negative
cases of the spare checks (an island removed at each level, a stale map) failed as they
should.

After make signoff
------------------

At the same commit and in the same clone, each with its own output folder:

- The partition's ``signoff run --release -j 4`` (14:34 to 14:44) ended ``SIGNOFF PASS
  srb_part_spare: 31 passed``, ``record`` 19 of 19 within their recorded values. The release
  bars count mutants from the design's own bench alone: 26 of 30 and 19 of 20, at the bars,
  as in R3.
- The top's ``signoff run --release -j 4`` (14:34 to 15:00) ended ``SIGNOFF FAIL
  srb_top_spare (not signed off): 31 passed; failed: drc``, on the same ``tool:`` rows and 39
  density markers, with ``frozen``, ``lvs``, ``levels``, ``goals`` and ``record`` (19 of 19)
  passing. A release allows nothing open, so those rows fail it.
- ``make handoff HANDOFF_ACCEPT_TOOL_OPEN=1`` wrote 35 files and a manifest that names the
  partition PASS, the top OPEN and each open row. It holds both spare maps
  (``srb_part_spare_map.tsv``, 416 rows; ``srb_top_spare_map.tsv``, 688 rows). The
  partition's Liberty and LEF written for the hand-off equal those that the top was built
  on, and the LEF check passed. The manifest gives the commit as dirty on
  ``runs/signoff.csv`` alone, the rows that ``--record`` wrote.
- ``make power-reports``: drop at 1.25 x 0.411% (partition, VDD) and 0.398% (top, VSS),
  current density 36.48% and 27.11% of the DC limit, and the merged upper grid 0.459% and
  0.464% with the worst copy at 0.870% (``u_part1``, VDD); R3's were 0.412%, 0.391%,
  36.51%, 27.11%, 0.450%, 0.455% and 0.862%.

Clock-domain rule of the spare check, on R4's databases
-------------------------------------------------------

After R4, ``make check-spares-part`` and ``make check-spares-top`` gained a rule (commit
be2ad34): every register of a named clock, outside the waived boxes, must lie within 150 um of
an island whose spare flops that clock drives, each register and each island's clock buffer
traced to its clock port through the DEF. The partition names ``core_clk`` and the top
``reg_clk``. On R4's final DEFs, without a new build:

- Partition: ``core_clk``, 1,509 registers outside the waived box, all 26 islands, the
  farthest register ``pair_data_q[25]_reg`` at 149.3 um. ``SPARES PASS``.
- Top: ``reg_clk``, 89 registers, 7 islands (i03, i04, i05, i06, i09, i11, i12), the
  farthest register ``u_reg_port/ack_meta_q_reg`` at 123.6 um. ``SPARES PASS``.
- The negative case ``spares_top_reg_clk`` moves those 7 islands' clock buffers onto a
  ``core_clk`` tree net in a copy of the DEF and map, and the check fails with ``clock
  reg_clk: no island's spare flops are clocked from it``.
- For information, the top's ``core_clk`` is not held to the rule: run on R4's top it
  finds 200 of 2,713 registers beyond 150 um of a ``core_clk`` island, the farthest
  ``u_fifo/g_entry[1].word_q[44]_reg`` at 244.0 um, in block T's south rows by the register
  port, whose islands take ``reg_clk``.

Stricter antenna deck
---------------------

The spare stage routes new nets and moves neighbours at both levels, so the stricter antenna
deck (the kit's antenna deck counting a diode only where it protects the gate; run record
Release 1.1 ECO on the routed partition) was run again by hand with KLayout on R4's filled
GDS of both levels, the top's with the filled spare partitions in place::

    klayout -b -r strict.drc -rd input=GDS -rd topcell=TOP -rd report=TOP.lyrdb

    srb_part  31 rule categories, 0 markers, 3 min 29 s, 1.4 GB
    srb_top   31 rule categories, 0 markers, 8 min 28 s, 1.9 GB

No marker at either level. The run is not part of ``make signoff``.

Releases 1.1 and 1.0 on R4's build
----------------------------------

Release 1.2's work must leave the earlier releases signing off as before. In R4's clone and
build folder, after the steps above:

- ``make signoff SIGNOFF_RELEASE=1.1 THREADS=4`` (15:12 to 16:17) made only what R4 had
  not needed (the ECO partition's views and fill, the ECO top's stream and fill), and gave R3's verdicts: ``srb_part_eco`` SIGNOFF PASS (31
  passed, ``record`` among them) and ``srb_top_eco`` SIGNOFF OPEN on ``frozen`` and the
  notch-edge density rows, its ``tool:`` rows (30 passed). Every figure of both reports
  equals R3's, and ``make check-top-kept`` passed. One own check failed:
  ``flat_timing_cases`` ran the spare negative cases, which need release 1.2's databases,
  and could not make their broken copies. Commit 4337832 runs those cases for release 1.2
  alone; the five cases of release 1.1 then passed on the same build.
- ``make signoff SIGNOFF_RELEASE=1.0 THREADS=4`` (16:28 to 17:21), with 4337832's Makefile,
  ended ``SIGNOFF SUMMARY PASS``: ``srb_part`` SIGNOFF PASS (30 passed) and ``srb_top``
  SIGNOFF PASS (31 passed), ``record`` 19 of 19 at both levels against S7's figures, and
  every own check of release 1.0 passing, its five flat and clock cases among them.

Not run
-------

- ``make power-windows``, ``make power-fast`` and ``make top-footprint-density`` were not run
  on R4.
- The metal-only trial (``make metal-trial``, run M1) was not repeated on R4's partition; it
  ran on X1's, whose database R4's equals.
- The kit's extra DRC rules were left out of both ``--release`` runs, as a release of over
  10,000 cells leaves them out.
