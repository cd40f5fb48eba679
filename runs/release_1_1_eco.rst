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

Run R2: release 1.1's make signoff
----------------------------------

R2 is ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build
folder. To start early, the clone first built release 1.0's levels and the ECO partition at
commit 020c891 (``make part-gds part-views``, then ``make eco-part eco-part-views`` beside
``make top-gds``, 08:59 to 11:19). The clone was then brought to 6acaeb1 and ``make signoff``
ran from 11:19 to 13:19. The commits between them add the fill of filler rows, the top's
prBoundary, the density window check, the power runs and pending rows; none is an input of
release 1.0's levels or of the ECO partition, and the content stamps rebuilt nothing of them.

::

    # make signoff, release 1.1, commit 6acaeb1, THREADS=4
    pass  build_part
    pass  build_part_eco
    FAIL  srb_part_eco  SIGNOFF OPEN srb_part_eco (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    pass  build_top
    pass  build_top_eco
    pass  top_kept
    FAIL  srb_top_eco  no verdict, see build/signoff/srb_top_eco.log
    pass  scanflush_part ... pass  density_windows_top, pass  pictures    (all 14 own checks)
    SIGNOFF SUMMARY FAIL

- Release 1.0's ``6_final.odb`` of both levels equals S7's byte for byte, and the ECO
  partition's equals E1's.
- The partition ended OPEN on ``drc:rule/TM2.c`` alone, its ``tool:`` row. Figures equal E1's
  (setup +0.253 ns, hold +0.035 ns, 22.97 mW, 0.329%, goals 7, 6, 0 and 33).
- The top's run was killed by the kernel out of memory, in its ``drc``, while two more top
  runs (the run below and a ``--release`` run) were loaded beside it: each holds four KLayout
  processes of 7 to 11 GB. Before that it had shown that the top's ``lvs`` does not take the
  partition's GDS as clean while the partition's run is OPEN (``inside/srb_part``), which
  56715a4 adds as ``tool:`` rows with ``drc`` and ``levels``.
- The own checks ran on the top's sign-off folder as far as it got (its layout, parasitics
  and ir outputs were written), and all 14 passed.

The top's sign-off ran again at 56715a4 alone in its own folder (``signoff run
signoff/srb_top_eco.toml -j 4 --record --out build/signoff_rerun/srb_top_eco``, 12:19 to
13:49)::

    OPEN  frozen       0 of 1 items passed, 6 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    OPEN  lvs          10 of 11 items passed, 1842 s
            error inside/srb_part: nothing shows that this macro is clean: ... [open: tool: ...]
    ERROR drc          2 of 3 items passed, 5164 s
            error run: klayout exited with -9: no output; see .../drc/extra4.log
    OPEN  levels       0 of 1 items passed, 0 s
            fail srb_part: build/signoff/srb_part_eco/report.json says OPEN [open: tool: ...]
    SIGNOFF FAIL srb_top_eco (not signed off): 27 passed; failed: drc; open: frozen, lvs, levels; not applicable: rebuilt, faults, record

Its ``drc`` lost one extra-rule process to the out-of-memory killer, like the first run's,
since the first run and a ``--release`` run of the top were still loaded when it started.
The ``--release`` run was stopped then. The deck's density part finished and marked exactly
F2's windows (AFil.g2 7, M1Fil.h to M5Fil.h 6 or 7 each). Every other check passed with E1's figures: setup +0.655 ns,
hold +0.062 ns, 105.52 mW, 0.313%, mutants 26 of 30 and 19 of 20, coverage 99.3% and 99.0%.
A top run with the machine to itself is still needed for its ``drc``.

``make handoff HANDOFF_ACCEPT_TOOL_OPEN=1`` then stopped at its gate on the top's FAIL, as
it must. ``make power-reports`` ran on both levels' sign-off folders.

The partition's ``signoff run --release`` (at 6acaeb1, whose partition configuration and
rows 56715a4 leaves as they are) took 15 min 37 s::

    FAIL  drc          3 of 4 items passed, 505 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: tool: ...]
    SIGNOFF FAIL srb_part_eco (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

Every other check passed under the release bars, ``record`` included (19 figures within
their recorded values).

The top's sign-off alone
~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off then ran on R2's build with the machine to itself, at 82ca5d7 (whose
configuration and rows are 56715a4's), with 16 GB of swap added to the machine's 47 GB:
``signoff run signoff/srb_top_eco.toml -j 4 --record --out build/signoff/srb_top_eco``,
14:59 to 17:44 (2 h 45 min), its ``drc`` ending last. The machine held up to 45 GB in memory
and 10.6 GB in swap, most of it in four KLayout processes of the ``drc`` (up to 17.7 GB
each), so without the swap it would have been killed a third time. From 16:12 two, then
five, of the power sub-window runs below shared the machine::

    OPEN  frozen       0 of 1 items passed, 64 s          [open: tool: ...]
    OPEN  lvs          10 of 11 items passed, 3706 s      inside/srb_part [open: tool: ...]
    PASS  gatesim      20 of 20 items passed, 8820 s
    PASS  mutants      2 of 2 items passed, 9749 s
    FAIL  drc          3 of 10 items passed, 9870 s
            fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid
                 (All features are on a drawing grid of 5 nm)' at (1627.16, 1804.86) in srb_top ...
            fail rule/AFil.g2: 7 ..., rule/M1Fil.h to M5Fil.h: 6 or 7 each  [open: tool: ...]
            note: nothing fails under the pending row srb_top_eco:drc:inside/srb_part
    OPEN  levels       0 of 1 items passed, 0 s           [open: tool: ...]
    SIGNOFF FAIL srb_top_eco (not signed off): 27 passed; failed: drc; open: frozen, lvs, levels;
        not applicable: rebuilt, faults, record

Every extra rule (six processes) and every other main rule passed; the density markers are
F2's windows on the notch's edge. Every figure equals R2's second top run: setup +0.655 ns,
hold +0.062 ns, 105.52 mW, 0.313%, clock skew 0.273 ns, mutants 26 of 30 and 19 of 20,
coverage 99.25% and 98.97%.

``metal1_pin_Offgrid`` is new, and lies wholly in the kit's SRAM. The command does not
accept the partition as clean, since its run is OPEN on TM2.c, so it checks the partition's
inside flat, and with it the inside of the kit's SRAM macros, which it otherwise keeps as
black boxes (its note at both levels: "black boxes, not checked inside:
RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)"). Read
by hand with KLayout's Python module:

- the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist.gds`` holds 256 Metal1 pin boxes (8/2) 1 nm
  off the 5 nm grid, all in its cell ``RM_IHPSG13_1P_BLDRV`` (``box (1,3900;601,4500)`` in
  nm); its ``RM_IHPSG13_2P_1024x32_c2_bm_bist.gds`` holds none;
- the GDS that the deck read (``drc/checked.gds``) holds 2,048 such boxes, those of the 8
  single-port SRAMs of the four partition copies, and no other off-grid Metal1 pin shape;
- each of the 8,192 markers lies on an off-grid corner of one of those boxes (8,192 corners,
  none left over).

So it is one more fault of the partition-acceptance cascade, and ba5698b puts it in
``signoff/pending`` as ``srb_top_eco:drc:rule/metal1_pin_Offgrid``, a ``tool:`` row, in place
of ``drc:inside/srb_part``, which the command reports as matching nothing. Release 1.0's
top never met it, since its partition passed and was kept as a black box whole.

With that row, the top's sign-off ran once more alone on R2's build, at ba5698b:
``signoff run signoff/srb_top_eco.toml -j 4 --record --out build/signoff_open/srb_top_eco``,
17:54 to 20:43 (2 h 49 min, with the power sub-window runs below beside it)::

    OPEN  frozen       0 of 1 items passed, 3 s           [open: tool: ...]
    OPEN  lvs          10 of 11 items passed, 444 s       inside/srb_part [open: tool: ...]
    PASS  gatesim      20 of 20 items passed, 9075 s
    OPEN  drc          3 of 10 items passed, 10150 s      metal1_pin_Offgrid, AFil.g2, M1Fil.h to M5Fil.h [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 10158 s
    OPEN  levels       0 of 1 items passed, 0 s           [open: tool: ...]
    SIGNOFF OPEN srb_top_eco (not signed off): 27 passed; open: frozen, drc, lvs, levels;
        not applicable: rebuilt, faults, record

The same 8,231 drc markers (8,192 in the kit's SRAM pin boxes, 39 density windows), the
same figures, and ``record`` wrote the same 17 figures to ``runs/signoff.csv`` (the file did
not change). Every open item is a ``tool:`` row.

Hand-off: ``make handoff THREADS=4 HANDOFF_ACCEPT_TOOL_OPEN=1
HANDOFF_SIGNOFF_srb_top=build/signoff_open/srb_top_eco`` on R2's build at ba5698b (20:49,
under two minutes: only the top's SDC and port comparison were written again, the rest
equalled the products of R2's first attempt). The manifest lists 33 files, both verdicts
OPEN and each open row. The port comparison of the top's views against its sign-off::

    slow setup inputs :  88 ports, worst view slack 1.011 at rd_ready, worst sign-off slack 0.655 at rd_ready
    slow hold  inputs : 132 ports, worst view slack 0.435 at reg_addr[5], worst sign-off slack 0.410 at reg_addr[1]
    fast hold  inputs : 133 ports, worst view slack 0.145 at ev_data[56], worst sign-off slack 0.104 at ev_data[56]
    fast hold  outputs: 104 ports, worst view slack 0.179 at scan_out[2], worst sign-off slack 0.131 at scan_out[2]

At 32fcb17, whose hand-off scripts take their SHA-256 from ``scripts/script_io.py``, the same
``make handoff`` ran again on R2's build (22:38 to 22:40): the change sent its 12 SDC
sessions through again, and each of the 33 files came out byte for byte as before; only the
manifest's time and commit changed.

One mistake touched R2's build folder after the run: a ``make power-windows`` at
``THREADS=5`` began to rebuild release 1.0's partition there (the stamps hold the thread
count, and the sub-window rules depend on the ECO partition's database and so on the whole
flow). It was stopped at the partition's scan stage. The files that it had rewritten (the
partition's synthesis, floorplan and placement, the top's synthesis) and every stamp of
both release 1.0 folders were put back from S7's build folder, whose files R2 had repeated;
no final database, SPEF or GDS was touched, and the sign-off runs read none of the rewritten
files. The power runs then took the databases by absolute path.

The top's ``signoff run --release`` ran later, alone on R2's build at 52ba6dc
(whose configurations and rows are ba5698b's):
``signoff run signoff/srb_top_eco.toml --release -j 4 --out build/release/srb_top_eco``,
21:14 to 22:22 (1 h 8 min; the largest process held 15.2 GB, a KLayout process of the
``drc``, and the machine about 30 GB at most). A release leaves out the kit's extra rules
above 10,000 cells, so its ``drc`` took 3,994 s against 10,150 s. From 21:16 to about 22:12
the trial below ran beside it, on two threads::

    ERROR frozen       0 of 1 items passed, 78 s          [open: tool: ...]
    ERROR lvs          10 of 11 items passed, 1182 s      inside/srb_part [open: tool: ...]
    PASS  power        4 of 4 items passed, 3326 s
    PASS  gatesim      20 of 20 items passed, 3437 s
    PASS  ir           2 of 2 items passed, 3447 s
    FAIL  drc          3 of 10 items passed, 3994 s       AFil.g2 (7), M1Fil.h to M5Fil.h (6 or 7 each),
                                                          metal1_pin_Offgrid (8,192) [open: tool: ...]
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 4080 s
    FAIL  levels       0 of 1 items passed, 0 s           [open: tool: ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL srb_top_eco (not signed off): 28 passed; failed: frozen, drc, lvs, levels;
        not applicable: rebuilt, faults

A release takes no ``tool:`` row as open, so every row fails or errs, and nothing else does:
the drc markers are the same 8,231 as in the full runs, and ``record`` holds all 19 figures
within their recorded values (setup +0.655 ns, hold +0.062 ns, 105.52 mW). With the
partition's ``--release`` above, both ECO levels fail their release run on their ``tool:``
rows alone.

The partition's row was tried again the same evening with the same signoff 1.6d
(``signoff run signoff/srb_part_eco.toml --only drc -j 4``, 651 s, on R2's build): OPEN,
3 of 4 items passed, TM2.c alone open, as before.
The top's ``frozen`` stopped with the same message in every run on R2's build, the
``--release`` run with that version included.

Stricter antenna deck on release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO rerouted nets of the partition, and the top's GDS now holds the ECO partition's
layout, so the stricter antenna deck (the kit's antenna deck counting a diode only where it
protects the gate, as the signoff command's notes give it; ``top_signoff.rst``, T09) was run
again by hand with KLayout on R2's filled GDS of both levels, the top's with the filled
partitions in place (``srb_part_eco/6_final_fill.gds`` and ``srb_top_eco/6_final_fill.gds``
of R2's build)::

    klayout -b -r strict.drc -rd input=GDS -rd topcell=TOP -rd report=TOP.lyrdb

    srb_part  31 rule categories, 0 markers, 3 min 29 s, 1.4 GB
    srb_top   31 rule categories, 0 markers, 7 min 50 s, 1.9 GB

No marker at either level. The run is not part of ``make signoff``.

The partition's SPICE in place of its run (trial)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's ``lvs`` item ``inside/srb_part`` answers "give its SPICE as netlist, or give its gds
and sign that off first", and the command's help (decks, Macros and pads) allows a macro's
``netlist`` in place of a passing run. That route was tried on R2's build at 52ba6dc, to see
whether the top's ``lvs`` could judge the partition's inside itself while the partition's run
stays OPEN on TM2.c. The SPICE was written by OpenROAD's ``write_cdl`` from the ECO
partition's ``6_final.odb``, with the kit's cell and SRAM CDL as masters for the pin order
(14,957 instances, fillers left out), and a scratch copy of ``signoff/srb_top_eco.toml`` in
the build folder named it as the macro's ``netlist`` in place of ``report``; run with
``--only lvs -j 2`` beside the top's ``--release`` run above. Nothing of it is committed.

- First try: ``FAIL inside/srb_part``: the SRAM instances use
  ``rm_ihpsg13_1p_512x64_c2_bm_bist`` and ``rm_ihpsg13_2p_1024x32_c2_bm_bist``, "neither a
  defined subcircuit nor a device of the kit" (420 s).
- Second try, with a port-only subcircuit for each of the two SRAMs (their pin lists from
  the kit's CDL): the command flattened the partition, the SRAMs' insides included, into one
  2.2 GB GDS for Magic to extract at transistor level, against a netlist in which the SRAMs
  are black boxes. Magic was still reading that GDS after 40 minutes, on one core, and the
  run was stopped.

So the route does not serve this design: the SRAMs' transistors would have to be in the
netlist as well (the kit's CDL, about 6,500 lines for each SRAM), and a flat extraction and
transistor-level comparison of a partition with four SRAMs would add hours to a top run
that already takes nearly three; this is reasoned from the trial, which was not run to its
end. The ``tool:`` rows ``lvs:inside/srb_part`` and ``levels:srb_part`` stand; the levels
check needs the partition's run to say PASS in any case (the command's help, levels).

Repeated shapes in R2's GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The filled GDS of both levels hold repeated shapes, each an exact copy of another shape of the
same cell and layer, so the decks see the same layout. We counted them in R2's
``6_final_fill.gds`` of both levels, per cell and layer, first by hand and then with ``make
gds-cells`` (run G1, whose figures the table gives):

- The kit's own GDS holds some already: 606 in 42 cells of the standard-cell file, and 29 and
  60 in the two SRAM files. Each level keeps those of the cells that it uses.
- Release 1.0's stream (``scripts/def_to_gds.py``) reads the GDS files one after the other,
  and KLayout adds the shapes of a cell that an earlier file defined to that cell. In the
  partition the two SRAM files share 36 subcells. Their geometry is the same in both (the XOR
  of each layer is empty), but their labels differ in text alignment, so those labels appear
  twice at the same place. At the top the partition's GDS repeats every standard cell and via
  cell that the top also uses.

.. list-table::
   :header-rows: 1

   * - GDS of R2
     - Repeated shapes
     - Cells holding them
   * - ``srb_part_eco``
     - 2,063
     - 74
   * - ``srb_top_eco``
     - 5,949
     - 97 (2 shapes in the top cell itself)

Release 1.0's stream stays as released, since changing it would rebuild release 1.0's GDS.

After R2
--------

Two changes after R2 altered what release 1.1's sign-off sees, and run G1 tried both on R2's
build (run record Release 1.1 streams and the partition's density rules):

- The partition's configuration no longer runs the kit's density deck (commit b5ffb7c). The
  deck's global minimums are the chip's, and the partition carries no TopMetal2, so its global
  TopMetal2 density could only read 0%. The partition's fill is judged in the top's density
  run, which holds every copy in place, and by ``make top-density-windows`` (run F4). With the
  partition's run at PASS, the top's rows ``lvs:inside/srb_part``, ``levels:srb_part`` and
  ``drc:rule/metal1_pin_Offgrid``, which followed only from its OPEN verdict, were removed with
  ``TM2.c`` (commit 9b03d4b).
- Release 1.1's streams keep the first definition of a cell that two GDS files hold
  (``scripts/stream_gds.py``, commit 8d92d7b). Only the kit's own repeated shapes are left,
  and the XOR of every layer against R2's GDS is empty at both levels.

Run R3, release 1.1's release run, measured both (run record Release 1.1 sign-off).
