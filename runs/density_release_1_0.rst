Density of release 1.0 (run D1)
===============================

Release 1.0 was signed off without metal or Activ fill, and ``signoff`` does not run the
kit's density rules unless asked to. We ran them by hand on the final GDS of both levels from
run S7 (``build_s7/srb_part/6_final.gds`` and ``build_s7/srb_top/6_final.gds``, the latter with
the four partition copies in place), as they are. The deck is the kit's ``density.drc``
through its own runner, with the kit's rule values (``sg13g2_tech_mod.json``).

The deck takes the layout's extent as the chip area when no prBoundary (189/0) is drawn, and
neither GDS has one. For the partition that is its outline, 1,620 x 797.58 um. For the top it
is the bounding box of the L, 3,528 x 2,445.66 um, a quarter of which is the empty notch.

Results
-------

Global density over the chip area, from the deck's log. Each row also gives the lowest and
highest 800 um window from ``scripts/density_windows.py``, which measures every window of the
deck's grid, since the deck lists only the windows that break a rule. The partition has no
window: it is 797.58 um tall, and the deck keeps only windows that lie inside the chip area.

.. list-table::
   :header-rows: 1

   * - Layer
     - Rule (min to max)
     - ``srb_part``
     - ``srb_top``, global
     - ``srb_top``, windows (lowest to highest)
     - Verdict
   * - Activ
     - 35 to 55%, windows 25 to 65%
     - 35.23%
     - 25.12%
     - 0 to 35.82%
     - partition pass, top fails AFil.g and AFil.g2 (16 windows)
   * - GatPoly
     - at least 15%
     - 18.90%
     - 14.93%
     - 0 to 24.44%
     - partition pass, top fails GFil.g
   * - Metal1
     - 35 to 60%, windows 25 to 75%
     - 32.95%
     - 22.23%
     - 0 to 33.96%
     - both fail M1.j, top fails M1Fil.h (20 windows)
   * - Metal2
     - 35 to 60%, windows 25 to 75%
     - 29.15%
     - 18.40%
     - 0 to 30.87%
     - both fail M2.j, top fails M2Fil.h (27 windows)
   * - Metal3
     - 35 to 60%, windows 25 to 75%
     - 34.68%
     - 21.87%
     - 0 to 37.51%
     - both fail M3.j, top fails M3Fil.h (26 windows)
   * - Metal4
     - 35 to 60%, windows 25 to 75%
     - 32.17%
     - 20.31%
     - 0 to 34.29%
     - both fail M4.j, top fails M4Fil.h (27 windows)
   * - Metal5
     - 35 to 60%, windows 25 to 75%
     - 20.04%
     - 12.90%
     - 0 to 22.58%
     - both fail M5.j, top fails M5Fil.h (all 48 windows)
   * - TopMetal1
     - 25 to 70%
     - 13.21%
     - 11.35%
     - 0 to 17.14%
     - both fail TM1.c
   * - TopMetal2
     - 25 to 70%
     - 0.00%
     - 41.66%
     - 0 to 56.00%
     - partition fails TM2.c, top passes

No maximum was broken at either level: no AFil.g1, AFil.g3, Mn.k, MnFil.k, TM1.d or TM2.d
marker, and the densest window of any layer (TopMetal2, 56.00%, at (400, 400)) is below the
70% global figure. A frozen block can mend a shortfall with fill, but not an excess, so this
was the finding to look for, and there is none.

Every failure is a minimum. The lowest window of every layer is 0% at (2000, 1200), inside
the notch. Of the top's flagged windows, those that touch the notch are judged partly on
empty area. Those that lie on the block alone are 1 of Metal1 (24.21%), 5 of Metal2 (lowest
15.43%), 4 of Metal3 (18.90%), 5 of Metal4 (16.22%) and 23 of Metal5 (11.47%), each lowest in
the southeast window at (2728, 0), over the east end of block T and of ``u_part1``. The
partition's TopMetal2 is empty by design, since the top runs its TopMetal2 straps across it.

Commands and run times
----------------------

Both deck runs asked for 3 threads and used 1.3 to 1.5 cores on average, since the deck's deep
mode keeps mostly to one::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
        --path=build_s7/srb_part/6_final.gds --topcell=srb_part --density_only --density_thr=3 \
        --run_dir=release_srb_part                                   # 2 min 9 s
    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
        --path=build_s7/srb_top/6_final.gds --topcell=srb_top --density_only --density_thr=3 \
        --run_dir=release_srb_top                                    # 34 min 5 s
    klayout -b -rd input_gds=build_s7/srb_top/6_final.gds -rd threads=1 \
        -rd output_file=release_srb_top_windows.txt -r scripts/density_windows.py   # about 15 min

``make density DENSITY_GDS=... DENSITY_TOP=... DENSITY_OUT=...`` runs the same two steps on
any GDS. Lines from the deck's logs::

    srb_part: No prBoundary found. Using layout extent for chip area: 1292079.5999999999 um^2.
    srb_part: Metal5     Density % = 20.04%  [Min = 35.00%,  Max = 60.00%]
    srb_part: Violated rules are : {'M4.j', 'TM1.c', 'M2.j', 'TM2.c', 'M3.j', 'M5.j', 'M1.j'}
    srb_top:  No prBoundary found. Using layout extent for chip area: 8628288.48 um^2.
    srb_top:  Activ      Density % = 25.12%  [Min = 35.00%,  Max = 55.00%]
    srb_top:  TopMetal2  Density % = 41.66%  [Min = 25.00%,  Max = 70.00%]
    srb_top:  Violated rules are : {'AFil.g', 'M3.j', 'M4.j', 'M3Fil.h', 'TM1.c', 'M5.j',
              'M5Fil.h', 'GFil.g', 'AFil.g2', 'M4Fil.h', 'M1.j', 'M1Fil.h', 'M2.j', 'M2Fil.h'}

The window report merges shapes before it measures, as the deck's windows do. The deck joins
drawn, fill and mask shapes without merging them for its global figure, which therefore reads
up to 0.05 points higher (Activ 35.18% in the report against 35.23%). On a hand-drawn L with 40% Metal2 stripes, the report
gave 30% over the extent, 0% in the notch and 40% in every window with a prBoundary drawn,
as the deck did (``make test-density-windows``, whose two expectations each fail on the
other case's report).

The slit rule Slt.i, which the same deck runs, gave no marker. LBE is not drawn.
