Release 1.1 streams and the partition's density rules
=====================================================

Run R2's GDS repeated shapes at both levels. Release 1.0's stream reads the kit's standard
cells, the SRAMs and (at the top) the partition's GDS into one layout, and KLayout adds a
later file's shapes to a cell that an earlier file already defined. The top therefore held
every standard cell and via cell that the partition's GDS also holds twice over, and the
partition held the 36 SRAM subcells that both kit SRAM files carry twice over. The decks
passed, since a repeated shape is drawn on top of itself, but a chip team merging the block
would meet the same conflict.

Release 1.1's streams (``scripts/stream_gds.py``, used by ``make eco-part``, ``eco-top``
and ``top-fill``) now read each file with KLayout's ``SkipNewCell`` conflict mode. A cell
that an earlier file defined keeps that first definition, and the later copy is skipped.
The cells that the DEF places are made ghost cells before the kit's GDS is read, since
KLayout always fills a ghost cell from the file that defines it. Release 1.0's stream is
kept as released. ``make gds-cells`` counts, in each cell, the shapes that repeat another
shape of the same cell and layer, fails on any beyond what the kit's own GDS files hold, and
with a reference GDS takes the XOR of every layer from the top cell down.

In the same run the partition's configuration stopped asking for the kit's density deck
(design review R20), whose global minimums are the chip's, so that its TopMetal2, which the
partition carries none of by specification, is no longer judged at 0% against 25%.

Run G1
------

On R2's build at commit 8d92d7b and b5ffb7c: ``make eco-part part-fill eco-top top-fill
gds-cells`` with R2's filled GDS of both levels as references, then the partition's whole
sign-off into a folder of its own, ``signoff run signoff/srb_part_eco.toml -j 4``, 18 min.
Only the streams and the fill on them were redone, since the databases did not change.

.. code-block:: text

   gds build/srb_part_eco/6_final_fill.gds, top cell srb_part, 341 cells
   repeated shapes 506 in 40 cells below the top cell; the kit's own 506 in 40 cells; beyond the kit's 0 in 0 cells
   xor against .../srb_part_fill.gds: 43 layers compared, 0 differ
   gds build/srb_top_eco/6_final_fill.gds, top cell srb_top, 363 cells
   repeated shapes 560 in 42 cells below the top cell; the kit's own 560 in 42 cells; beyond the kit's 0 in 0 cells
   repeated shapes in the top cell srb_top, from its DEF: 2
   xor against .../srb_top_fill.gds: 48 layers compared, 0 differ

.. list-table::
   :header-rows: 1

   * - Level
     - Repeated shapes in R2
     - Repeated shapes in G1
     - Of which the kit's own
     - XOR against R2
   * - ``srb_part``
     - 2,063 in 74 cells
     - 506 in 40 cells
     - 506 in 40 cells
     - empty on all 43 layers
   * - ``srb_top``
     - 5,947 in 96 cells, and 2 in the top cell
     - 560 in 42 cells, and 2 in the top cell
     - 560 in 42 cells
     - empty on all 48 layers

The kit's own repeats stay, since they are in its standard-cell GDS as shipped. The two in
the top cell are the routed database's: the top's DEF draws one Metal2 and one Metal4 patch
of two nets twice (``net4662`` at 1,677.6 um, 1,045.38 um). The database is release 1.0's,
byte for byte, so they stay and are counted apart.

``make gds-cells`` was seen to fail on R2's own GDS (36 cells beyond the kit's own in the partition, 89 at the top) and
on the new partition GDS against R2's unfilled one (seven fill layers differ).

Each shared cell keeps the definition of the first file that holds it: the kit's
standard-cell GDS for every standard cell, ``RM_IHPSG13_1P_512x64_c2_bm_bist`` for the 36
SRAM subcells, and the top's own via cells for the vias that the partition's GDS also holds.

The partition's sign-off, with fill in its GDS and no density deck:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 890 s
           note: density was not checked
           note: nothing fails under the pending row srb_part_eco:drc:rule/TM2.c in signoff 1.6d: remove the row if its fault is mended
   PASS  mutants      2 of 2 items passed, 1099 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS srb_part_eco: 31 passed; not applicable: rebuilt, levels, faults

Every figure matched R2's (setup +0.253 ns, hold +0.035 ns, 22.97 mW, mutants 27 of 30 and
20 of 20 with the partition bench), and the ``TM2.c`` row was removed.

The top's ``lvs`` and ``levels`` were then run alone on the same build, with the partition's
report from this run (``signoff run --only lvs,levels``, 8 min). The partition is now a
checked block to the command, and both rows that its OPEN verdict had caused pass:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 458 s
           note: black boxes, not checked inside: srb_part (passed in build/signoff_s21/srb_part_eco/report.json)
   PASS  levels       1 of 1 items passed, 0 s

Its ``drc`` alone followed (``signoff run --only drc``, 28 min, against about 2 h 50 min in
R2, where the command checked the partition's inside flat). Only the two ``tool:`` rules of
the notch's edge fail, and ``metal1_pin_Offgrid`` in the kit's SRAM cell is gone, since the
command no longer looks inside a partition that passed:

.. code-block:: text

   OPEN  drc          3 of 9 items passed, 1698 s
           fail rule/AFil.g2: 7 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (3128.00, 1200.00) in srb_top, ...
           fail rule/M1Fil.h: 6 of ... (M2Fil.h 7, M3Fil.h 6, M4Fil.h 7, M5Fil.h 6)
           note: black boxes, not checked inside: srb_part (passed in build/signoff_s21/srb_part_eco/report.json)
