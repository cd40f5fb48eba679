Flat timing of release 1.1 with fill (run F3)
=============================================

The flat timing check (``make flat-timing``) times the top with all four partition copies
flat, from the netlists and SPEFs that sign-off writes at each level. Sign-off extracts the
final databases without fill, so the figure that the chip team relies on had never seen
release 1.1's metal fill. ``make fill-timing`` had measured the fill at each level alone
(run R2's build: partition setup -0.037 ns, top -0.142 ns in func and -0.204 ns in shift,
the top's on the ``rd_ready`` port path).

``make flat-fill-timing`` runs the flat sessions of ``make flat-timing`` unchanged on three
extractions of both levels:

- ``signoff``: sign-off's own SPEF, as ``make flat-timing`` reads it.
- ``base``: the flow's extraction of each level's final database (``write_corner_parasitics``,
  capacitance times 1.12 slow and 0.88 fast), as ``make fill-timing`` writes it.
- ``fill``: the same with each level's GDS fill boxes added as grounded VSS special wires,
  Activ left out, as ``make fill-timing`` models it (see the section Timing of the record
  Fill trial on release 1.0).

The netlists are sign-off's ``layout/final.v`` in all three. For ``base`` and ``fill`` the
target links them beside the flow's SPEF of each corner into a folder per level, in the
layout that ``scripts/flat_design.tcl`` reads, and ``scripts/flat_fill_compare.py`` puts
the twelve sessions side by side. A session passes only with its own PASS line, which
needs every net annotated. The fill extraction's log must list its boxes on VSS, and the
base one's none.

Run F3
------

Commit 708b61c on run R2's build (``build_r2``, read only), THREADS=4. The four extractions
were made again into F3's own folder from R2's ECO databases and fill boxes. The boxes
were copied first, since another run was rewriting R2's fill at the time, and their count
on each layer matches R2's fill-timing log. All twelve SPEFs equal those of R2's ``make
fill-timing`` line for line but the date. A first run before the commit, with an earlier
version of the table script, gave the same figures.

Fill adds 5.3% to the partition's total net capacitance at the slow corner (189.4 to
199.5 pF) and 7.8% to the top's (289.9 to 312.4 pF).

.. list-table:: Worst judged slack of the flat sessions, F3, ns
   :header-rows: 1

   * - Mode, corner, check
     - Sign-off SPEF
     - Flow, no fill
     - Flow, fill
     - Change with fill
   * - func, slow, setup
     - +0.2109
     - +0.2109
     - +0.1747
     - -0.0362
   * - func, slow, hold
     - +0.2531
     - +0.2531
     - +0.2583
     - +0.0052
   * - func, fast, setup
     - +3.8255
     - +3.8255
     - +3.7671
     - -0.0584
   * - func, fast, hold
     - +0.0720
     - +0.0720
     - +0.0718
     - -0.0002
   * - shift, slow, setup
     - +7.1520
     - +7.1520
     - +6.9485
     - -0.2035
   * - shift, slow, hold
     - +0.2531
     - +0.2531
     - +0.2584
     - +0.0053
   * - shift, fast, setup
     - +8.8090
     - +8.8090
     - +8.7450
     - -0.0640
   * - shift, fast, hold
     - +0.0720
     - +0.0720
     - +0.0718
     - -0.0002

Every session passes with fill, and every judged slack stays above the project's 0.05 ns
aim. The flow's extraction without fill gives sign-off's figures to the fourth decimal in
every session, so the change is the fill's alone.

- Setup, func: the worst path is still the odd lookup bank's read data into
  ``u_lookup/capture_half_q[6]_reg``, in every copy (``u_part3`` worst), +0.2109 to
  +0.1747 ns. It is the partition's own worst path of ``make fill-timing``, which lost
  0.037 ns there.
- Setup, shift: ``u_reg_port/capture_write_reg`` to ``u_reg_core/cfg_write_reg``, the
  top's register crossing, +7.1520 to +6.9485 ns.
- Hold, fast: without fill the worst is ``u_interp/u_offset_y/top_q[8]_reg`` into
  ``u_interp/u_offset_x/bottom_q[19]_reg/SCD`` in ``u_part0`` to ``u_part3`` (+0.0720 ns).
  Fill moves those above +0.0762 ns, and the worst becomes the readout FIFO's scan path
  ``u_fifo/g_entry[15].word_q[10]_reg`` into ``u_fifo/g_entry[0].word_q[10]_reg/SCD``
  (above +0.0732 ns without fill, +0.0718 ns with it).
- Hold, slow: ``u_fifo/g_entry[20].word_q[55]_reg`` into
  ``u_fifo/g_entry[13].word_q[52]_reg/SCD``, +0.2531 to +0.2583 ns.

The session reports also give, for information, the worst path through a partition pin
and at the top's ports, which the flat check does not judge. Fill costs the ``rd_ready``
path into ``u_fifo/rd_data[28]_reg`` 0.144 ns at the slow corner in func (+0.4823 to
+0.3383 ns), the path that ``make fill-timing`` saw on the top alone. One figure is under
the aim in every extraction: in shift at the fast corner, the hold from ``reg_rst_n`` into
``u_reg_reset/stage2_q_reg/RESET_B``, +0.0475 ns without fill and +0.0470 ns with it. Port
budgets count from the mean clock arrival, which a flat read changes, and sign-off judges
the ports at each level.

Lines from the report::

    nets without parasitics            0 (587 drivers with no load left out)
    build/fill_timing/srb_top/fill/logs/fill_timing.log:fill: Metal1 41154 boxes on VSS
    build/fill_timing/srb_part/fill/logs/fill_timing.log:fill: Activ 1873 boxes left out
    func   slow    setup     +0.2109    +0.2109    +0.1747    -0.0362
    judged slack under the 0.050 ns aim:
    none
    FLAT FILL TIMING PASS

Bad inputs
----------

The target was run on a copy of F3's extraction folder with one SPEF spoilt, func and slow
alone:

- The top's fill SPEF of the fast corner removed: make stops before any session (``No rule
  to make target``).
- The partition's fill SPEF of the slow corner cut after 7,000,000 bytes, inside a net:
  the session fails on the reader's syntax error at line 293,164. FLAT FILL TIMING FAIL.
- The same SPEF cut before its 7,000th net: the reader prints nothing, and the session
  fails on 30,964 nets without parasitics (and a hold slack of -0.346 ns). FLAT FILL TIMING
  FAIL.

Not covered
-----------

- The top's extraction sees each partition as its abstract, and the partition's sees
  nothing above it. Coupling between the top's wires and straps over a partition and the
  partition's own fill beneath them is in neither.
- Fill is grounded here, while real fill floats. In timing that counts coupling as ground
  capacitance, grounded fill bounds floating fill from above, and crosstalk through a
  shared piece is not modelled. Activ fill is left out, and the top carries no TopMetal2
  fill.
- All three extractions are timed with the kit's Liberty (0.1.4), as ``make flat-timing``
  does.

Commands
--------

With ``R2=build_r2`` and the run's own folder as ``build``::

    cp $R2/srb_part_eco/6_final_fill.boxes build/r2_fill/srb_part_eco/
    cp $R2/srb_top_eco/6_final_fill.boxes build/r2_fill/srb_top_eco/
    make flat-fill-timing THREADS=4 FILL_PART_DIR=$R2/srb_part_eco FILL_TOP_DIR=$R2/srb_top_eco \
        FILL_PART_OUT=build/r2_fill/srb_part_eco FILL_TOP_OUT=build/r2_fill/srb_top_eco \
        FLAT_FILL_PART_SIGNOFF=$R2/signoff/srb_part_eco FLAT_FILL_TOP_SIGNOFF=$R2/signoff/srb_top_eco \
        -o build/r2_fill/srb_part_eco/6_final_fill.gds -o build/r2_fill/srb_top_eco/6_final_fill.gds
        # extractions 7, 11, 7 and 19 s, four sessions 234 to 282 s on each SPEF set, 13 min 33 s in all

The ``-o`` options keep make from filling R2's GDS again in the run's folder, since only
the boxes were copied. On a build of its own, ``make flat-fill-timing`` needs the sign-off
folders that ``make signoff`` writes and the final databases and fill that ``make
fill-timing`` reads, and makes the extractions (and the fill) when they are missing or older
than the database, the fill or the scripts.
