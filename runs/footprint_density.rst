Density over the partition footprints (run F4)
==============================================

The partition's own sign-off no longer runs the kit's density deck, so its fill is judged only
in the top's density run, with the four copies of ``srb_part`` in place in the L. Run F4 shows
which of the deck's windows lie over each copy, which of them the deck decides, and the density
of every layer over each footprint and in each of those windows. It ran
``make top-footprint-density`` and ``make test-footprint-density`` at THREADS=4 on run R2's
filled top (the stable copy ``r2_ref/srb_top_fill.gds``) and R2's DEF
(``build_r2/srb_top_eco/6_final.def``), with outputs in ``build_density``. The kit's deck was not
run again. Its log and markers from R2's sign-off of the top were read instead.

Windows and footprints
----------------------

The deck reads the L from prBoundary (189/0) and steps 800 um windows by 400 um from its lower
left corner, with a last row and column ending on the top and right edges. This gives 48 windows
over the L's bounding box (3,528 x 2,445.66 um). R2's markers confirm the placement, for example
(2728, 800) to (3528, 1600) and (1600, 1645.66) to (2400, 2445.66). Windows are drawn over the
whole bounding box, and because the deck sets no padding mode, the part of a window in the notch
(x over 1,904.16 um and y over 1,117.28 um) counts as empty. Window rules exist for Activ
(AFil.g2, AFil.g3) and Metal1 to Metal5 (MnFil.h, MnFil.k) only. GatPoly, TopMetal1 and TopMetal2
have only global rules, which are judged over the L.

Nine windows lie wholly in the notch. Each of the other 39 overlaps at least one footprint. We
call a window "deck" when it lies wholly inside the L and "edge" when it crosses the notch's edge.

.. list-table:: Windows over each footprint
   :header-rows: 1

   * - Instance
     - Footprint (um)
     - Windows
     - Deck
     - Edge
     - Footprint outside every window on the L
   * - ``u_part0`` (N)
     - (44.16, 3.78) to (1664.16, 801.36)
     - 15
     - 11
     - 4
     - none
   * - ``u_part1`` (FN)
     - (1904.16, 315.92) to (3524.16, 1113.50)
     - 15
     - 5
     - 10
     - none
   * - ``u_part2`` (N)
     - (44.16, 831.36) to (1664.16, 1628.94)
     - 20
     - 12
     - 8
     - none
   * - ``u_part3`` (N)
     - (44.16, 1643.94) to (1664.16, 2441.52)
     - 15
     - 9
     - 6
     - none

Across the four copies, 23 windows are deck windows and 16 are edge windows. Each of the 16 is
checked over its part on the L by ``make top-density-windows``, which covers all 39 windows, so
no window over a footprint is left unjudged. We note three limits on that result:

- The pending rows ``rule/AFil.g2`` and ``rule/M*Fil.h`` hold whole rules, so a deck window under
  25% would add a marker but would leave the top's verdict OPEN. For the window minimums, the
  verdict on every window therefore rests on ``make top-density-windows``, not on the deck. The
  maximums (AFil.g3, MnFil.k) are not pending, and the deck decides them in deck windows.
- For an edge window, the deck's pass on a maximum means little, because it divides by the whole
  window. Only the project's checks judge the maximum over the part on the L.
- The rule says "any" 800 um window. The deck samples them on its 400 um step, and so do the
  project's scripts. A window between two grid positions is judged by neither.

Figures
-------

Every window uses its part inside the L, which for a deck window is the whole window. Global
figures are over the footprint alone and are compared with the chip's global limits only for
reference, because no global rule applies to one footprint. The four copies hold the same
partition, so they differ only in the top's straps on TopMetal1 and TopMetal2.

.. list-table:: ``u_part1``, the copy under the notch (run F4)
   :header-rows: 1

   * - Layer
     - Global
     - Chip's global limits
     - Lowest window
     - Highest window
     - Window limits
   * - Activ
     - 36.86%
     - 35 to 55%
     - 33.37%, (2728, 0), deck
     - 37.95%, (2400, 400), edge
     - 25 to 65%
   * - GatPoly
     - 18.90%
     - 15% min
     - 17.96%, (2400, 800), edge
     - 24.44%, (2728, 0), deck
     - none
   * - Metal1
     - 39.52%
     - 35 to 60%
     - 36.85%, (2400, 800), edge
     - 42.68%, (2728, 0), deck
     - 25 to 75%
   * - Metal2
     - 36.22%
     - 35 to 60%
     - 29.57%, (2000, 0), deck
     - 42.89%, (2728, 0), deck
     - 25 to 75%
   * - Metal3
     - 40.25%
     - 35 to 60%
     - 31.62%, (2000, 0), deck
     - 47.27%, (2728, 800), edge
     - 25 to 75%
   * - Metal4
     - 47.50%
     - 35 to 60%
     - 39.07%, (1600, 400), edge
     - 54.09%, (2728, 0), deck
     - 25 to 75%
   * - Metal5
     - 53.27%
     - 35 to 60%
     - 41.87%, (2000, 0), deck
     - 58.83%, (2000, 800), edge
     - 25 to 75%
   * - TopMetal1
     - 35.05%
     - 25 to 70%
     - 34.56%, (2728, 800), edge
     - 42.01%, (1600, 0), deck
     - none
   * - TopMetal2
     - 54.90%
     - 25 to 70%
     - 52.70%, (2728, 800), edge
     - 55.81%, (1200, 400), edge
     - none

Over every footprint, Activ is 36.86%, GatPoly 18.90% and Metal1 to Metal5 are 39.52, 36.22,
40.25, 47.50 and 53.27%. TopMetal1 is 35.04% (35.05% on ``u_part1``). TopMetal2 is 55.92, 54.90,
55.87 and 56.17% on ``u_part0`` to ``u_part3``. The lowest window over any footprint is
Activ's at (1600, 1600), an edge window over ``u_part2`` and ``u_part3``, with 29.68%. The highest
is Metal5's at (2000, 800) with 58.83%. Both figures, and the lowest and highest window of every
layer, are the same as in R2's window report from ``make top-density-windows``. Metal2 over a
footprint, 36.22%, equals the deck's figure on the filled partition alone (run F2). Activ is
36.86% here against the deck's 36.91%, because the deck counts overlapping shapes twice.

The check
---------

``make top-footprint-density`` runs ``scripts/footprint_density.py``. It fails on any of these:

- a window over a footprint below 25% on Activ or Metal1 to Metal5
- an edge window above 65% (Activ) or 75% (metals)
- a part of a footprint that lies in no window on the L
- a DEF place with no copy of the partition in the GDS

On R2 it passed::

    footprint_density: every window over every srb_part footprint judged and within the kit's window limits

``make test-footprint-density`` takes every fill shape over the window at (2000, 400) out of the
top cell and out of a copy of the partition placed as ``u_part1``. It also moves ``u_part3``
300 um east in the DEF, across the notch's edge. The check failed as expected::

    miss: u_part3: no copy of srb_part (by its outline) in the GDS at its DEF place (344.16,1643.94;1964.16,2441.52)
    miss: u_part3: 47855 um2 of its footprint in no window inside the prBoundary, judged by neither
    miss: u_part1 Metal5 window at (2000, 400) (edge) has 21.52%, under M5Fil.h 25%
    miss: u_part1 Metal5 window at (2000, 800) (edge) has 20.65%, under M5Fil.h 25%

Activ and Metal1 to Metal4 stayed above 25% in that window without their fill. The second Metal5
miss comes from the window above it, whose part on the L lies within the cleared area.

.. list-table:: Run times at THREADS=4
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make top-footprint-density``
     - pass
     - 8 min 44 s
   * - ``make test-footprint-density``
     - the case fails as expected
     - 9 min 38 s

Not checked
-----------

- The GDS that was measured is R2's top streamed again after commit 8d92d7b, when each cell's
  first definition began to be kept. It differs from the copy that R2's sign-off deck read only
  in the definitions of the kit's SRAM subcells. No layout XOR was taken between the two. Every
  window extreme above agrees with R2's window report on the earlier stream to 0.01%.
- Neither target is part of ``make signoff`` or ``make test``. Each needs the top's filled GDS
  and takes about 9 minutes.
