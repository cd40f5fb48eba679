Fill trial on release 1.0 (run F1)
==================================

Run D1 found every metal of both levels under the kit's minimum density, and no maximum
broken. We filled the final GDS of release 1.0 (run S7, ``build_s7``) with ``make part-fill
top-fill`` into the trial's own build folder, ran the kit's density and main DRC decks on the
result, and timed both levels with and without the fill. The frozen outputs in ``build_s7``
were only read.

How the fill is made
--------------------

``scripts/gds_fill.py`` adds fill to a level's final GDS, in its top cell, on datatype 22 of
each layer, and writes a new file (``6_final_fill.gds``) and a list of the fill boxes for the
timing runs.

- Activ takes the kit's own pattern, 3.4 um squares on a 5 um grid. Metal1 to Metal5 are cut
  into tiles of at most 5 um (the kit's largest fill width), 1.2 um apart, or 0.6 um on
  Metal1. A tile keeps every part at least 1 um wide, and a piece that would stand closer than
  0.42 um to another after trimming is dropped. TopMetal1 and TopMetal2 take the kit's 5 x 10 um
  boxes, 3 um apart.
- Fill keeps out of every cell outline on the layers that the cell draws: standard cells on
  Activ and Metal1, the SRAMs on Activ to Metal4, and at the top the partition copies on Activ to
  TopMetal1. Metal1 fill therefore lies only in channels, halos and margins.
- It keeps 0.8 um from the level's own metal on Metal1 to Metal5 (the kit's minimum is
  0.42 um), 1.1 um from Activ, GatPoly and Cont and 1 um from NWell for Activ, and 3 um on the
  top metals. It stays as far inside the level's outline, so the partition's fill and the top's
  are at least twice that apart across the partition's edge. The top fills only inside its L,
  and the notch stays empty.
- The partition fills up to TopMetal1, the top layer of its abstract. The top runs its
  TopMetal2 straps across the partitions and may fill TopMetal2 over them, but no 5 x 10 um box
  fits between its straps, so it adds none.
- The top's GDS is streamed again from its DEF by ``scripts/def_to_gds.py``, exactly as the
  flow streams it, with the filled partition GDS in place of the unfilled one, and is then
  filled in its own area. The stream's top-cell shape counts equal S7's.

.. list-table:: Fill added (F1)
   :header-rows: 1

   * - Layer
     - ``srb_part``, pieces
     - ``srb_part``, share of the outline
     - ``srb_top`` own area, pieces
     - ``srb_top``, share of the L
   * - Activ
     - 1,873
     - 1.68%
     - 6,060
     - 1.08%
   * - Metal1
     - 3,097
     - 4.57%
     - 9,264
     - 2.77%
   * - Metal2
     - 9,500
     - 7.06%
     - 29,172
     - 7.38%
   * - Metal3
     - 5,582
     - 5.57%
     - 26,650
     - 7.21%
   * - Metal4
     - 12,072
     - 15.33%
     - 29,456
     - 8.22%
   * - Metal5
     - 27,897
     - 33.23%
     - 30,918
     - 8.78%
   * - TopMetal1
     - 5,640
     - 21.83%
     - 6,374
     - 4.92%
   * - TopMetal2
     - none (the top's layer)
     -
     - 0
     - 0%

A first try with a 1 um clearance and 1.2 um gaps on every metal left the partition's Metal2
at 34.95% and the top's Metal1 at 34.83% over the L. The clearance went to 0.8 um and
Metal1's gap to 0.6 um. GatPoly is not filled: it passes at both levels without fill.

Density
-------

The deck takes the layout's extent as the chip area. For the partition that is its outline.
For the top it is the L's bounding box, whose northeast quarter is the empty notch, so the top
was also judged on a copy with its L outline drawn as prBoundary (189/0), which the deck then
takes as the chip area and as the bound of its windows (``make top-density``). The copy is not
delivered. Windows are from ``scripts/density_windows.py``; the partition has none, being
797.58 um tall.

.. list-table:: Density after fill (F1); limits as in D1
   :header-rows: 1

   * - Layer
     - ``srb_part``
     - ``srb_top`` over the extent
     - ``srb_top`` over the L
     - ``srb_top`` windows over the L, lowest to highest
   * - Activ
     - 36.91%
     - 26.93% (fails AFil.g)
     - 35.91%
     - 29.68 to 37.95%
   * - GatPoly
     - 18.90%
     - 14.93% (fails GFil.g)
     - 19.91%
     - 17.42 to 30.27%
   * - Metal1
     - 37.52%
     - 27.05% (fails M1.j)
     - 36.06%
     - 19.13 to 40.86%
   * - Metal2
     - 36.22%
     - 28.16% (fails M2.j)
     - 37.55%
     - 29.57 to 47.25%
   * - Metal3
     - 40.24%
     - 30.61% (fails M3.j)
     - 40.82%
     - 31.62 to 50.88%
   * - Metal4
     - 47.50%
     - 35.66%
     - 47.55%
     - 39.07 to 54.09%
   * - Metal5
     - 53.27%
     - 39.40%
     - 52.53%
     - 41.87 to 58.83%
   * - TopMetal1
     - 35.04%
     - 28.12%
     - 37.49%
     - 34.45 to 46.01%
   * - TopMetal2
     - 0.00% (fails TM2.c)
     - 41.66%
     - 55.54%
     - 52.70 to 56.00%

- The partition passes every rule but TM2.c. Its TopMetal2 is the top's, and over the
  partition copies the top's straps give 52.7 to 56.0% in every window.
- Over the L, the top passes every global rule. The deck flags 7 windows of Activ and Metal1
  to Metal4 and 6 of Metal5 (AFil.g2, MnFil.h), every one of them on the notch's edge: the deck
  measures a window against its whole area, the notch's part counted empty. Taken over their
  part on the L, as the deck's markers also state, all meet 25% except one.
- That one is Metal1 in the window at (1600, 1600), 19.13% over the 38% of it that lies on
  the L: the strip east of ``u_part3`` from x = 1600 um to the notch, which is rows of standard
  and filler cells with no room for Metal1 fill. With the notch, the window reaches 25% if the
  chip's notch content has at least 28.6% Metal1 in that window.
- Over the extent, the top fails the global minima of Activ, GatPoly and Metal1 to Metal3, and
  every flagged window (15 or 16 per layer) touches the notch. None lies on the block alone,
  against 1 to 23 per metal in D1.
- No maximum is broken at either level, on either basis. The densest window is Metal5 at
  58.83% against 75%, the densest layer Metal5 at 53.27% (partition) against 60%.

DRC
---

The kit's main deck (``run_drc.py --no_density --disable_extra_rules``, every table) on both
filled GDS:

.. list-table::
   :header-rows: 1

   * - Level
     - Markers on the filled GDS
     - Markers on S7's GDS, tables offgrid and angle
     - New
   * - ``srb_part``
     - 1,024, all metal1_pin_Offgrid, in ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - the same 1,024
     - none
   * - ``srb_top``
     - 8,192, all metal1_pin_Offgrid, every one inside an SRAM of a partition copy
     - the same 8,192
     - none

The markers are the kit's own SRAM pin shapes, off the 5 nm grid, and are equal in rule,
cell and position with and without fill. The fill tables (activfiller, gatpolyfiller,
metalnfiller, topmetal1filler, topmetal2filler) found nothing.

Only seven tables of the main deck read a fill layer: the five fill tables, offgrid and angle.
Every other rule reads the drawn layers alone and cannot change with fill, so S7's GDS was run
through offgrid and angle alone for the comparison. ``signoff``'s own drc of S7 passed both
levels with these SRAM shapes in place.

Timing
------

``make fill-timing`` extracts each level's final database with the flow's own procedure
(``write_corner_parasitics``: OpenRCX with the platform's rules, capacitance times 1.12 at the
slow corner and 0.88 at the fast one), once as it stands and once with every metal fill box
of its GDS added to the database as a special wire of VSS. It then times each extraction in
the func and shift modes of ``constraints/`` with the kit's Liberty, as the flow does. The
top's filled run reads partition views written by ``flow/srb_part/views.tcl`` from the
partition's filled extraction, so it carries both levels' fill.

OpenRCX takes no shape from the GDS, but it does take the special wires of supply nets as
grounded neighbours of every signal wire, so grounded fill is what it can see. Real fill
floats. A net couples to a floating piece in series with that piece's own coupling to
everything else, which is always less than the net-to-piece capacitance that grounding the
piece adds. Our timing counts coupling once, as ground capacitance, as the flow and sign-off
do, and within that model the grounded fill is an upper bound on floating fill. Crosstalk
between two switching nets through a shared piece is not modelled. Activ fill has no routing
layer and was left out.

The extraction without fill equals S7's own SPEF line for line at both levels. Fill added
5.2% to the partition's total net capacitance (189.3 to 199.1 pF at the slow corner, median
net +3.8%, 95th percentile +18.5%) and 7.2% to the top's (289.9 to 310.8 pF, median +3.5%,
95th percentile +14.7%).

.. list-table:: Worst slack without and with fill (F1), flow timing, ns
   :header-rows: 1

   * - Level, mode
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - ``srb_part``, func
     - +0.211 to +0.175 (-0.036)
     - +0.246 to +0.266
     - +0.072 to +0.074
   * - ``srb_part``, shift
     - +23.434 to +23.386
     - +0.119 to +0.130
     - -0.001 to +0.003
   * - ``srb_top``, func
     - +0.474 to +0.340 (-0.134)
     - +0.253 to +0.258
     - +0.049 to +0.072
   * - ``srb_top``, shift
     - +7.152 to +6.957 (-0.195)
     - +0.225 to +0.224
     - +0.049 to +0.052

The worst paths keep their place. The partition's is still the odd lookup bank's read data
into ``u_lookup/capture_half_q[6]_reg`` (+0.211 to +0.175), the next two lose 0.031 and
0.021 ns. The top's is still ``rd_ready`` into ``u_fifo/rd_data[28]_reg`` (+0.474 to +0.340,
then ``rd_data[48]`` +0.502 to +0.394): its data path, twelve stages across the FIFO, grows by
0.204 ns, and the clock arrival that the port delay counts from by 0.071 ns. Hold gains where
wires lengthen the data path: the top's worst, ``ev_data[56]`` into
``u_dispatch/input_data_q[56]_reg``, goes from +0.049 to +0.080 and leaves the top of the list.
Every slack stays positive, and sign-off's own figures for release 1.0 (partition +0.253 and
+0.035, top +0.655 and +0.062) are above the flow's here.

The partition's shift-mode hold from ``core_rst_n`` into ``u_reset_sync/stage2_q_reg`` reads
-0.001 ns without fill in this flow timing, where sign-off passed it at +0.035 ns. The flow
times with the kit's Liberty (0.1.4) and sign-off with the platform's (0.1.3), and the flow's
stages time the func SDC alone. Fill moves it to +0.003 ns.

Commands and run times
----------------------

All with ``THREADS`` as given, on ``FILL_PART_DIR=build_s7/srb_part FILL_TOP_DIR=build_s7/srb_top
FILL_PART_OUT=build/fill/srb_part FILL_TOP_OUT=build/fill/srb_top``::

    make top-fill THREADS=1              # partition 34 s, top stream 8 s, top 117 s
    make part-density THREADS=1          # deck 3 min 4 s, windows about 2 min
    make -j2 top-density THREADS=1       # decks 34 min 22 s (extent) and 32 min 37 s (L), windows about 15 min each
    make top-fill-drc THREADS=3          # 36 min 16 s
    make part-fill-drc THREADS=3         # 12 min 5 s
    make fill-timing THREADS=1 FILL_TIMING_OUT=build/fill_timing   # 3 min 29 s
    run_drc.py --path=build_s7/LEVEL/6_final.gds --topcell=LEVEL --table=offgrid --table=angle \
        --mp=2 --run_dir=release_LEVEL                             # 5 min 7 s and 15 min 12 s

Lines from the logs::

    gds_fill: top cell srb_top, outline 6471212 um2, instances block 4, standard 74018, via 138452
    gds_fill: Metal2       29172 shapes     477592 um2,  7.38% of the outline
    srb_part: Violated rules are : {'TM2.c'}
    srb_top, L: Using prBoundary (189/0) for chip area: 6471211.9008 um^2.
    srb_top, L: Violated rules are : {'AFil.g2', 'M3Fil.h', 'M4Fil.h', 'M5Fil.h', 'M2Fil.h', 'M1Fil.h'}
    fill: Metal2 41313 boxes on VSS

Not done
--------

- ``signoff`` was not run on the filled GDS. Its configuration names the unfilled GDS, and its
  drc allows fill in the top cell. LVS of the filled GDS was not run either.
- The kit's extra rules, which hold the fill's own width and space (AFil.a to AFil.i, MnFil.a1,
  MnFil.b and the like), ran on the filled partition only: ``sg13g2_maximal.drc`` in deep mode
  with one thread, 292 rules, no error, in 41 min 36 s. On the top they were not run, since
  that takes hours. Its fill is drawn by the same code to the same figures.
- The release top's GDS holds every standard cell's shapes twice, and those of the 67 via
  cells that share a name with the partition's: ``def_to_gds.py`` reads the kit's cell GDS and
  then the partition's, which carries the same cells, into one layout. The copies are equal in
  geometry, so DRC and LVS see the same layout, but the file is larger. The trial's stream does
  the same, since it uses the flow's script unchanged.
