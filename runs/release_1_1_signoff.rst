Release 1.1 sign-off (run R3)
=============================

Release 1.1 is the pair classification ECO on release 1.0's routed partition, with metal
and Activ fill at both levels, streams that define each cell once (run G1) and a partition
sign-off without the kit's density deck (design review R20). R3 is its one release run:
``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 9b03d4b with an
empty build folder, started at 02:35 and finished at 05:14 (2 h 39 min), with signoff
1.6d. Release 1.0's levels were rebuilt first as the ECO's start.

Summary
-------

::

    # make signoff, release 1.1, commit 9b03d4b, THREADS=4
    pass  build_part
    pass  build_part_eco
    pass  srb_part_eco  SIGNOFF PASS srb_part_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    pass  build_top
    pass  build_top_eco
    pass  top_kept
    FAIL  srb_top_eco  SIGNOFF OPEN srb_top_eco (not signed off): 29 passed; open: frozen, drc; not applicable: rebuilt, faults, record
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
    pass  pictures
    SIGNOFF SUMMARY FAIL

- Release 1.0's ``6_final.odb`` of both levels, and the ECO partition's, equal run R2's
  byte for byte, so R3 judged the same databases as R2 with the new streams and
  configuration.
- The partition ended SIGNOFF PASS with 30 checks passed, ``drc`` and ``lvs`` included. Its
  fill is judged in the top's density run.
- The top ended SIGNOFF OPEN on its three ``tool:`` rows alone: ``frozen``, and the
  density windows on the notch's edge (``AFil.g2`` 7 windows, ``M1Fil.h`` to ``M5Fil.h`` 6 or
  7 each, the same windows as R2's). ``lvs`` passed 10 of 10 items with the partition a
  checked block, ``levels`` passed, and ``drc`` took 30 min against R2's hours, since the
  command no longer checks inside a partition that passed.
- Every one of the project's 15 own checks, and ``make check-top-kept``, passed on the ECO
  design: scan flush of both netlists, flat timing and its negative cases, the clock report, current density of both
  levels, the merged upper grid, both floorplan checks, the power sources, the four-state
  reset simulation, the top's density windows, the cell definitions (``make gds-cells``,
  no repeated shape beyond the kit's own) and the pictures. ``SIGNOFF SUMMARY FAIL`` comes
  from the top's OPEN verdict alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``srb_part_eco``
     - ``srb_top_eco``
   * - Setup slack, slow corner, 5% OCV
     - +0.253 ns
     - +0.655 ns
   * - Hold slack, slow and fast corners
     - +0.035 ns
     - +0.062 ns
   * - Power at the peak workload
     - 22.97 mW
     - 105.5 mW
   * - Static IR drop (VDD, VSS)
     - 0.329%, 0.056%
     - 0.300%, 0.313%
   * - Line and branch coverage
     - 100% and 99.3%
     - 99.3% and 99.0%
   * - Mutants caught (all, control)
     - 27 of 30 and 20 of 20 (26 and 19 by the design's own bench)
     - 26 of 30 and 19 of 20
   * - Port skew, slow corner
     - 0.096 ns
     - 0.078 ns (core_clk), 0.008 ns (reg_clk)
   * - ECO goals (added, removed, moved, rerouted)
     - 7, 6, 0, 33
     -
   * - Flat timing, worst of every mode and corner (own check)
     -
     - setup +0.211 ns, hold +0.072 ns
   * - Current density at 1.25 x (own check)
     - 36.51% of the DC limit
     - 27.11% of the DC limit
   * - Repeated shapes beyond the kit's own (own check)
     - none (506 of the kit's in 40 cells)
     - none (560 of the kit's in 42 cells, 2 in the top's DEF)
   * - Verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF OPEN on ``frozen`` and ``drc`` (``tool:`` rows), 29 passed

After make signoff
------------------

At the same commit and in the same clone, each with its own output folder:

- The partition's ``signoff run --release -j 4`` (04:13 to 04:24, beside the top's build)
  ended ``SIGNOFF PASS srb_part_eco: 31 passed``, ``record`` 19 of 19 within their recorded
  values. The release bars count mutants from the design's own bench alone: 26 of 30 and 19
  of 20, at the bars.
- The top's ``signoff run --release -j 4`` (05:04 to 05:33) ended ``SIGNOFF FAIL
  srb_top_eco (not signed off): 30 passed; failed: frozen, drc``, on the same three
  ``tool:`` rows and 39 density markers, with ``levels`` and ``record`` (19 of 19) passing.
  A release allows nothing open, so those rows fail it.
- ``make handoff HANDOFF_ACCEPT_TOOL_OPEN=1`` wrote 36 files and a manifest that names the
  partition PASS, the top OPEN and each open row. Its Liberty, LEF, SDC and netlists equal
  R2's byte for byte, its SPEF differ only in their date line, and its GDS are the new
  streams, each hashed as signed off.
- ``make power-reports`` gave R2's figures: drop at 1.25 x 0.412% (partition, VDD) and
  0.391% (top, VSS), current density 36.51% and 27.11% of the DC limit, and the merged upper
  grid 0.450% and 0.455% with the worst copy at 0.862% (``u_part1``, VDD).

An error of ours during this step, and its repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-fill-timing`` and ``make top-footprint-density`` are later than 9b03d4b, so they
were first started from a second checkout of a later commit pointed at R3's build folder.
The fill rules then depended on ``scripts/gds_fill.py`` by date, and the new checkout's
script was newer than R3's GDS, so make filled the partition's GDS again and began the
top's. We stopped both within a minute. The top's filled GDS was never rewritten, and its
hash is the one that sign-off recorded. The partition's was rewritten with the same content
but a new time in its GDS headers, and we restored the original bytes by writing the old
write time (03:56:09) back into its 342 header records: the file's SHA-256 again equals the
one that sign-off recorded (``2bed6bbb``). The top's fill boxes had been cut short by the
stop, and were written again by the fill script into a scratch folder, whose GDS has an
empty XOR against R3's on all 48 layers. The hand-off had already copied both GDS, and its
manifest shows them as signed off. Nothing that sign-off judged changed. The partition's
``--release`` had finished before, and the top's ``lvs`` had passed before; its ``drc``
read the top's GDS, which was untouched, with the partition a checked block.

Commit 77a76ed makes the fill stages and the flat-fill extractions depend on their scripts'
content through stamps, so that a new checkout over a kept build folder no longer fills a
signed-off GDS again. On R2's build, touching both scripts after it left both filled GDS as
they were.

Flat timing with fill and the partition footprints
--------------------------------------------------

``make flat-fill-timing`` and ``make top-footprint-density`` then ran on R3's build from a
checkout of 77a76ed, with make told to take R3's GDS and databases as they were
(``make -o``). Flat timing with both levels' fill gave run F3's figures exactly, since the
databases and fill are the same (773 s, ``FLAT FILL TIMING PASS``):

::

    mode   corner  check     signoff       base       fill     change
    func   slow    setup     +0.2109    +0.2109    +0.1747    -0.0362
    func   slow    hold      +0.2531    +0.2531    +0.2583    +0.0052
    func   fast    setup     +3.8255    +3.8255    +3.7671    -0.0584
    func   fast    hold      +0.0720    +0.0720    +0.0718    -0.0002
    shift  slow    setup     +7.1520    +7.1520    +6.9485    -0.2035
    shift  slow    hold      +0.2531    +0.2531    +0.2584    +0.0053
    shift  fast    setup     +8.8090    +8.8090    +8.7450    -0.0640
    shift  fast    hold      +0.0720    +0.0720    +0.0718    -0.0002

Every judged flat slack with fill stays above the 0.05 ns aim. One port path, which the flat
check does not judge, is under it with or without fill: the shift-mode hold from
``reg_rst_n`` into ``u_reg_reset/stage2_q_reg/RESET_B``, +0.0475 ns flat and +0.0470 ns with
fill. Sign-off judges it at the top's ports and passes it.

``make top-footprint-density`` on R3's filled top (9 min) gave run F4's figures line for
line: each of the 39 windows over the four copies judged, 23 by the deck and 16 on the
notch's edge by the stand-in, and every one within the kit's window limits
(``footprint_density: every window over every srb_part footprint judged and within the kit's
window limits``).

Not run
-------

- ``make signoff SIGNOFF_RELEASE=1.0`` was not run again. This work left release 1.0's
  stream, configurations and pending rows as they were, and R3 rebuilt its databases byte
  for byte as R2 did, whose databases equal S7's.
- ``make power-windows`` and ``make power-fast`` were not run on R3. The databases and the
  activity are R2's, whose figures the power reports' run record gives.
- The kit's extra DRC rules were left out of the top's ``--release`` run, as a release of over
  10,000 cells leaves them out. R2's full top runs passed them.
