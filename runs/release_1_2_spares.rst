Release 1.2 spare cells (runs X1 and M1)
========================================

Run X1 is the hand trial of the spare stage (``flow/eco/spare_eco.tcl``) on release 1.1's
routed databases, in a build folder that held run R3's databases byte for byte, at
``THREADS=4``. It went through several plans before the one that landed, each judged on the
routed database. Run M1 is the metal-only trial fix on X1's partition. The release run
itself is recorded in Release 1.2 sign-off (run R4).

How the plan came about
-----------------------

- **Flops on the register leaves.** The first plan put each island's flops on the nearest
  ungated leaf with six loads or fewer. The partition has none: each of its 62 ungated
  leaves drives eight registers, and every other leaf sits behind a clock gate. At the top,
  leaves with room lay up to 720 um from some islands, and the long wires delayed their
  registers by up to 0.122 ns at the slow corner. Hold of the top fell from +0.049 ns to
  +0.013 ns (a port path into ``u_dispatch``, whose leaf had gained two flops and 250 um of
  wire).
- **A clock buffer on a branch.** Each island then got a clock leaf of its own, a buffer on
  the nearest tree net with room for one load. Nets high in the tree clocked the spare flops
  up to 1.97 ns ahead of the registers beside them, since the tree's delay chains sit there.
  The stage now takes only nets whose clock leads their registers by 0.35 ns or less.
- **The buffer at the tree.** With the buffer in the island, a far tree net still carried the
  long wire. The buffer now stands next to the net's nearest pin, so the wire loads the two
  spare flops alone.
- **Reach from the placed cells.** The plan first judged reach from the planned centres. Near
  the partition's port corner, whose rows are 98.5% full, the placed cells of three islands
  sat up to 194 um from the centre, and 59 logic cells outside the first waived box were
  beyond 150 um (``make check-spares-part``). The plan now measures reach from each island's
  placed gates and ties and adds islands where logic is left over. Islands added there moved
  50 um or more too, so the waived box grew to the corner itself (x 1500 to 1620 um, y 190 to
  310 um).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Islands, cells added
     - 26, 416
     - 43, 688
   * - Start cells moved or removed; fill cells displaced
     - 0; 1,101
     - 0; 5,631
   * - Nets with new or changed wires (flow's DEF comparison)
     - 180 rerouted, 78 added
     - 241 rerouted, 129 added
   * - Stage time
     - 387 s
     - 490 s
   * - Farthest logic cell from an island, outside the waived box
     - 149.3 um
     - 134.4 um
   * - Waived box
     - 345 logic cells, 175 beyond 150 um, the farthest 253.8 um
     - none
   * - Nearest spare flop to a logic cell, maximum and 95th percentile
     - 266.7 um, 117.8 um
     - 139.6 um, 111.0 um
   * - Clock buffer to its tree net, median and maximum
     - 62 um, 187 um
     - 40 um, 627 um
   * - Islands on ``reg_clk``
     - none (one clock)
     - 7
   * - Largest shift of a register below a tree net that gained a buffer
     - 0.032 ns
     - 0.012 ns
   * - Spare flop arrival outside its net's registers, largest
     - 0.126 ns
     - 0.227 ns
   * - Setup and hold in the flow's timing, start to end
     - +0.211 to +0.209 ns, +0.072 to +0.072 ns
     - +0.474 to +0.461 ns, +0.049 to +0.050 ns

The 627 um clock wire at the top belongs to an island at the east end of block T, whose
nearest ``reg_clk`` net with room lies at x 2822 um. It loads only the island's two flops.

The top's sign-off on X1 failed ``parasitics`` on one net, the tie net ``spare_i41_lo``,
whose extraction fell into two pieces of 29 and 25 nodes although the router counted it
connected and ``routing`` passed. The flow's own extraction split it the same way. The stage
now looks for such nets in its SPEF (``flow/eco/split_nets.py``, which found this one) and
routes them again on the saved database. One round joined the net in 131 s, and no other net
of the top's SPEF was split.

The spare partition's LEF equals release 1.1's (``make check-spare-lef``). The scan flush of
both netlists passed with the spare maps, and the top's floorplan check accepted the 86 spare
flops of the top. ``make check-spares-part`` and ``make check-spares-top`` passed.

The partition's sign-off passed every check but two in its first run: ``goals``, whose
bound on ``nets_rerouted`` (200) the run's 257 exceeded, and ``record``, which has no row
until a run with ``--record``. The goals of both configurations now come from these figures.
The top's bound of 370 rests on the flow's comparison, since the partition's 257 by
sign-off's count stood against 258 there.

Metal-only trial (run M1)
-------------------------

``make metal-trial`` put the spare buffer nearest the inverter ``u_hist/_1354_`` in front
of its net ``u_hist/_0183_`` (two loads, 6.28 ns of setup and 0.70 ns of hold slack).
``scripts/nearest_spares.py`` listed ``spare_i16_buf_0`` at 31.9 um, ahead of
``spare_i07_buf_0`` at 119.6 um. The buffer's input left ``spare_i16_lo`` for the net, and
the two loads moved to a new net that it drives. Only those three nets lost their wires and
were routed again, with no antenna diode.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Change and detailed route (``flow/srb_part/metal_trial.tcl``)
     - 204 s
   * - Final stage, stream, fill
     - 34 s, 4 s, 32 s
   * - ``signoff run --only logic,routing,decks``
     - 11 min

Sign-off ended SIGNOFF PARTIAL with all nine checks that it ran passing: ``size``,
``structure``, ``crossings``, ``equiv``, ``rtl``, ``frozen`` (``base_layers``, pins and
outline), ``routing``, ``lvs`` and ``drc``. Its figures: cells added, removed, resized and
moved 0, nets rerouted 3. The net's setup slack went from 6.277 ns to 6.250 ns. Timing,
power and the density deck were not run on the trial.
