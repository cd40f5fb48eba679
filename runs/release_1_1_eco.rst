Release 1.1 ECO on the routed partition
=======================================

Release 1.1 counts a mixed pair in the scatter window (specification, Releases). We made
the change on release 1.0's routed partition, the final database of run S7 (commit
d7e8317, ``THREADS=4``), which is the database that make rebuilds for release 1.0. All
runs here read a copy of S7's build folder and wrote into folders of their own.

Patch
-----

The patched RTL synthesizes to the same netlist as release 1.0 in every module but
``srb_pair_stage``, whose 458 cells ABC maps again into 456 with new gate names.
``flow/eco/cones.py`` simulates release 1.0's routed netlist and the new synthesized
netlist on the same 2,048 random vectors from the register, macro and port values, and
compares every register input, macro input and output port by name:

::

    endpoints compared: 4540
    endpoints changed: 1
        u_pair/counted_q_reg/D from u_pair/_000_ to release_1_1_net_1
    cells added: 7
    cells removed: 6

The new cone of ``counted_q`` is copied gate by gate down to the first nets that the routed
netlist already carries (``in_photopeak``, ``in_scatter``, both first-single registers and
the axial and field-of-view terms), so seven gates are added. Six gates of the old cone
then drive nothing and are swept. The scan outputs, which synthesis ties, are left out of
the comparison. The random vectors only propose the cut: sign-off's ``equiv`` proves the
final netlist against the new synthesis.

The seven gates are placed at the middle of the pins that they connect to and legalized
with every other cell locked. They displace 16 filler cells, and no other cell moves.

Routing method
--------------

We tried three ways of routing the 22 touched nets (15 existing nets whose pins changed and
7 new ones), each on the same placed patch, at four threads.

.. list-table::
   :header-rows: 1

   * - Method
     - Time
     - Result
     - Nets whose wires changed
   * - Every other net held as special wires, in a scratch session from the DEF, the touched
       nets routed and spliced back into the DEF
     - 14 min over three rounds
     - The router ended on 12 violations against held wires, then 1; each round released
       the held nets that it named (six, three of them clock leaf nets) and the third
       round was clean. The database read back from the spliced DEF had lost OpenROAD's
       module hierarchy, so its own SPEF left most nets unannotated (STA-1650).
     - 21 and the 13 added or removed
   * - The touched nets routed in the database among every other net's wires
     - 3 min 48 s for the whole stage
     - Clean in one round, no antenna violation. The router moved five neighbours: two
       clock leaf nets, two repair nets and ``first_crystal_q[4]``.
     - 20 and the 13 added or removed
   * - Every signal net routed again on its updated guides, as the repair stages do
     - 44 min 27 s
     - Two antenna violations needed diodes and a second full route.
     - 5,311 and the 13 added or removed, with 2 diodes placed

The held method ends with the same neighbourhood released as the router moves on its own,
because the new gates sit among full Metal2 tracks, and it needs the routes taken back into
the database by wire rather than by DEF. Routing every net again costs three quarters of
an hour and a third of the partition's wires. We route the touched nets in the database
and let the router move the neighbours that it needs, and ``flow/eco/wire_changes.py``
lists every net whose wires differ from release 1.0's DEF.

Build
-----

Run E1 is the make flow of the ECO (``make eco-part eco-part-views eco-top``) on the copy
of S7's build folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis, cones
     - 16 s
     - 1 endpoint changed, 7 gates added, 6 swept
   * - ECO stage (patch, placement, route, extraction)
     - 227 s
     - 0 routing violations, 0 antenna violations, no slew, capacitance or fanout
       violation on the 29 cells of the rerouted nets
   * - Final stage (release 1.0's script)
     - 39 s
     - setup +0.211 ns, hold +0.072 ns, as release 1.0's final stage; chains traced
   * - Wire comparison with release 1.0
     - 2 s
     - 20 nets rerouted, 7 added, 6 removed, of 14,974

The flow's figures equal release 1.0's because the worst paths lie elsewhere. At
``u_pair/counted_q_reg/D`` the setup slack went from +4.372 to +4.189 ns and the hold
slack from +0.179 to +0.243 ns (flow's final report, slow and fast corners).

Sign-off
--------

Both ECO levels were signed off in E1 at four threads, each with its own output folder.

::

    SIGNOFF PASS srb_part_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL srb_top_eco (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, faults, record
    ERROR frozen       0 of 1 items passed, 102 s
            error run: frozen.start is the final layout itself

At the partition, ``frozen`` kept placement, pins, pin order, outline and clock tree, with
the six swept gates as its only exceptions, and reported cells added 7, removed 6,
resized 0, moved 0 and nets rerouted 33, which the goals now bound. ``equiv`` proved the
final netlist against the patched synthesis, and ``rtl`` against the patched RTL. The
figures other than power equal S7's to the last digit: setup +0.253 ns, hold +0.035 ns,
skew 0.233 ns, IR drop 0.329%. Power is 22.97 mW against 22.96 mW, from the new bench's
workload run. The release 1.1 bench caught 26 of 30 mutants and 19 of 20 in control.

At the top, every check passed but ``frozen``. The ECO top's database is release 1.0's
file, copied, and the command refuses to compare a layout with itself. A start given as
release 1.0's DEF could not be read (ODB-0167, the grid's via rule ``viaTop1Array``). The
check stays open with a ``tool:`` row in ``signoff/pending``, and ``make check-top-kept``
compares the two databases byte for byte instead; a negative case shows it failing on two
different files. Run again with the row in place, the top ended
``SIGNOFF OPEN srb_top_eco (not signed off): 31 passed; open: frozen``. ``levels`` passed on the ECO partition's own report. The top's figures
equal S7's: setup +0.655 ns, hold +0.062 ns, IR drop 0.313%, power 105.52 mW.

``make signoff-checks`` then ran every check of the project's own on the ECO design:
scan flush of both netlists, flat timing (setup +0.211 ns, hold +0.072 ns, as in S7), the
clock report, the flat timing cases, current density (36.51% and 27.11% of the DC limit),
the merged grid (worst copy 0.8615%, ``u_part1`` VDD), both floorplan checks, the power
sources and the four-state reset simulation of the patched RTL: ``SIGNOFF SUMMARY PASS``.

Fill
----

``make part-fill`` then filled E1's partition GDS (33 s) and ``make top-fill`` streamed the
top with it and filled the top's own area (106 s). ``signoff run --only drc,lvs`` on the
filled partition, with ``[decks] density``:

::

    PASS  lvs          11 of 11 items passed, 538 s
    FAIL  drc          3 of 4 items passed, 759 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (810.00, 398.79) in srb_part

Every other density rule and the main deck pass. The partition carries no TopMetal2, which
is the top's layer and runs over every copy, so the item stands as a ``tool:`` row and the
top's density run judges TopMetal2. The partition's full sign-off has not been run again on
the filled GDS, so the top's ``levels`` check cannot pass on it yet.

``make handoff HANDOFF_ACCEPT_TOOL_OPEN=1`` then handed off E1's ECO levels before the fill
(manifest: ``signoff srb_part PASS``, ``signoff srb_top OPEN`` with the frozen row listed).
Run R1 repeats the whole chain from a fresh clone at commit 02f3946, before the fill.

Run R1: make signoff from a fresh clone
---------------------------------------

R1 is ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 02f3946
with an empty build folder, from 04:23 to 07:44 (3 h 21 min, beside other work). That commit
has the ECO flow and both ECO configurations but not yet the frozen row, the fill or the
density rules.

::

    pass  build_part
    pass  build_part_eco
    pass  srb_part_eco  SIGNOFF PASS srb_part_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    pass  build_top
    pass  build_top_eco
    FAIL  srb_top_eco  SIGNOFF FAIL srb_top_eco (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, faults, record
    pass  scanflush_part ... pass  pictures    (all 13 own checks)
    SIGNOFF SUMMARY FAIL

Release 1.0's partition came out bit for bit as S7's (``5_3_repair.odb`` and ``6_final.odb``
have the same checksums), and so did release 1.0's top. The ECO partition's final database
is bit for bit E1's, and its wire report the same, so the frozen exceptions, which name
release 1.0's gates, hold for a fresh build. The figures that R1 recorded equal E1's. The
top failed only on ``frozen``, which later commits carry as a ``tool:`` row.
