Fill of release 1.1's ECO levels (run F2)
=========================================

Run F1 left one real shortfall on the top: the Metal1 window at (1600, 1600), 19.13% over its
part on the L, in the strip east of ``u_part3`` that holds rows of standard and filler cells.
Fill kept out of every standard cell's outline on Metal1, filler cells included, although a
filler cell draws no Metal1 but its two rails. And over the L's bounding box, as the deck
takes a layout without a prBoundary, the empty notch pulled Activ, GatPoly and Metal1 to
Metal3 under their global minima.

Two changes to ``scripts/gds_fill.py`` followed:

- Filler cells (``sg13g2_fill_*``) keep fill out on Activ only. Metal1 fill keeps its 0.8 um
  from their rails, which leaves a strip 1.74 um tall in each row of filler.
- The top's fill step draws the L outline on prBoundary (189/0) in the delivered GDS. The kit's
  density deck then takes the L as the chip area, as the chip's own deck will take the die.

We filled run E1's ECO levels (``build_e1``) with the new script into a folder of the run's
own, streaming the top again from its DEF with the filled partition in place, as ``make
top-fill`` does. E1's outputs were only read.

.. list-table:: Metal1 fill, F1 against F2
   :header-rows: 1

   * - Level
     - F1, pieces
     - F1, share of the outline
     - F2, pieces
     - F2, share of the outline
   * - ``srb_part``
     - 3,097
     - 4.57%
     - 7,737
     - 6.60%
   * - ``srb_top`` (own area)
     - 9,264
     - 2.77%
     - 38,527
     - 6.22%

Every other layer's fill is unchanged. The top holds 58,892 filler cells against 15,126
others.

Density
-------

.. list-table:: The kit's density deck on F2's GDS
   :header-rows: 1

   * - Layer
     - ``srb_part``
     - ``srb_top``, chip area the L (prBoundary)
     - ``srb_top`` windows over the L, lowest to highest
   * - Activ
     - 36.91%
     - 35.91%
     - 29.68 to 37.95%
   * - GatPoly
     - 18.90%
     - 19.91%
     - 17.42 to 30.27%
   * - Metal1
     - 39.56%
     - 41.13%
     - 36.85 to 43.65%
   * - Metal2
     - 36.22%
     - 37.55%
     - 29.57 to 47.25%
   * - Metal3
     - 40.25%
     - 40.82%
     - 31.62 to 50.87%
   * - Metal4
     - 47.50%
     - 47.55%
     - 39.07 to 54.09%
   * - Metal5
     - 53.27%
     - 52.53%
     - 41.87 to 58.83%
   * - TopMetal1
     - 35.04%
     - 37.49%
     - 34.45 to 46.01%
   * - TopMetal2
     - 0.00% (fails TM2.c, the top's layer)
     - 55.54%
     - 52.70 to 56.00%

- The top passes every global rule with the L as chip area. The Metal1 window at
  (1600, 1600) now has 43.65% over its part on the L.
- The deck still flags 7 windows of Activ (AFil.g2) and 6 or 7 of each of Metal1 to
  Metal5 (MnFil.h), every one of them crossing the notch's edge. It decides on each window's
  whole area, with the notch counted empty, while its marker text gives the density over the
  window's part inside the prBoundary: from 29.68% (Activ, at (1600, 1600)) to 58.83%,
  against the 25% minimum.
- ``scripts/density_limits.py`` checks the window report over the L against the kit's window
  limits (AFil.g2 and AFil.g3, MFil.h and MFil.k): every window of Activ and Metal1 to Metal5
  passes. On F1's report it fails on the Metal1 window at (1600, 1600), 19.13%.

DRC
---

The kit's fill tables (``run_drc.py --table metalnfiller --table activfiller --table
gatpolyfiller --table topmetal1filler``, and ``topmetal2filler`` at the top) found no
violation on either filled GDS: 62 s on the partition and 136 s on the top, at three
processes.

Commands
--------

With ``E=/var/cache/ouarza-srb/build_e1`` (run E1) and the output in the run's own folder::

    klayout -zz -rd input_gds=$E/srb_part_eco/6_final.gds -rd top_layer=TopMetal1 \
        -r scripts/gds_fill.py ...                                  # 25 s
    klayout -zz -rd def_file=$E/srb_top_eco/6_final.def ... -r scripts/def_to_gds.py   # 8 s
    klayout -zz ... -rd top_layer=TopMetal2 -rd blocks=srb_part -r scripts/gds_fill.py # 1 min 44 s
    run_drc.py --density_only --density_thr=4 ...                   # top 18 min 35 s
    klayout -zz ... -rd threads=4 -r scripts/density_windows.py     # top 6 min

Lines from the logs::

    gds_fill: top cell srb_top, outline 6471212 um2, instances block 4, filler 58892, standard 15126, via 138452
    gds_fill: Metal1       38527 shapes     402656 um2,  6.22% of the outline
    Metal1     Density % = 41.13%  [Min = 35.00%,  Max = 60.00%]
    density_limits: every window of Activ, Metal1, Metal2, Metal3, Metal4, Metal5 within the kit's limits over the prBoundary

The top's GDS here was filled before the prBoundary was part of the fill step, and the outline
was added to a copy for the deck, which holds the same shapes as the fill step now writes.
