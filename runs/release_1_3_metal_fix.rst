Release 1.3 metal-only fix (hand trial H1)
==========================================

Release 1.3 rejects a pair with a saturated single and reads ``ID`` 0x53524203
(specification, Metal-only fix). Hand trial H1 decided how the fix is routed, on a build
folder that held run R4's databases byte for byte: R4's level folders were copied, and
``make spare-top spare-part-views`` then found nothing to do. Every run here used four
threads.

Mapping onto the spares
-----------------------

Release 1.3's RTL synthesizes to release 1.2's netlist in every module but the pair stage
and the register core. The change lists in ``eco/`` were written by hand.

- Partition. ``u_pair/in_photopeak`` and ``u_pair/in_scatter`` are named nets of the routed
  partition. Simulating the routed netlist found one net besides ``energy_scaled[12]`` with
  its function, ``u_pair/net3170``, the output of a placement buffer beside the pair stage.
  ``energy_scaled[12]`` runs on Metal4, so the NOR2 gates take ``u_pair/net3170``. Island
  i24 lies 29 to 48 um from the window logic (``make nearest-spares SPARES_AT=1534,600``).
- Top. No routed net equals the core's ID decode alone. Simulating the routed top with the
  address register mostly at zero gave the pair ``u_reg_core/_0567_`` (local read: decode,
  read, address below 0x800) and ``u_reg_core/_0579_`` (address 0 or no local read), whose
  AND is the ``ID`` term of ``read_data[1]``. Reading the gates confirmed both functions.
  The decode sits in the spine, 1 mm from ``read_data[1]_reg`` in block T, so the OR is made
  at the bit's NAND4 output ``u_reg_core/_0314_`` in the spine, with island i24's AOI21 and
  an inverter (45 to 63 um away).

Routing method
--------------

.. list-table::
   :header-rows: 1

   * - Level, method
     - Time
     - Result
   * - Partition, held nets made special with their ordinary wires
     - 94 s
     - Clean by the router's count, but ``check_drc`` on the spliced database found 99 shorts
       with held wires: the router does not see a special net's ordinary wire.
   * - Partition, held nets as special wires (231,271 shapes), touched nets on Metal2 and Metal3
     - 26 min 40 s
     - One Metal2 spacing violation between ``u_pair/net3170`` and the held
       ``energy_scaled[5]`` at (1515.4, 652.2) um, left after 57 rounds. The stage fails.
   * - Partition, the same on Metal2 to Metal4
     - 43 min 48 s
     - One violation left after every round. The stage fails.
   * - Partition, in the database, detailed router held to Metal2 and Metal3
     - 4 s
     - The router stops (DRT-0415) on nets that already have wires on higher layers.
   * - Partition, in the database, edits inside an incremental global route kept off Metal4
       and Metal5
     - 163 s
     - No violation. Only the 8 touched nets change. The router adds two vertical Metal4
       hops of 5 and 18 um to ``u_pair/in_photopeak`` and ``release_1_3_net_2``, although
       their global routes lie on Metal1 to Metal3.
   * - Top, held nets as special wires (247,950 shapes), Metal2 and Metal3, island i24's ``inv_0``
     - 18 min 54 s
     - Two shorts with the held ``u_reg_core/_0463_`` on the inverter's output pin, left after
       every round. The stage fails.
   * - Top, in the database, ``inv_0`` and then ``inv_1``
     - 216 s
     - No violation, but the router moves six and then five neighbours (among them
       ``part_drain_data[48]`` on Metal4 and Metal5). The wire comparison fails.
   * - Top, held nets as special wires, Metal2 and Metal3, ``inv_1``
     - 433 s
     - No violation. Only the 6 touched nets change, and ``check_drc`` around them finds no
       marker.

A free spare's output pin has no net in release 1.2, so its routers were free to run other
nets' wires over it. The held wire over ``inv_0``'s output is the case at the top. We take
``inv_1`` there, whose pin is open.

The partition is built in the database (``METAL_PART_METHOD = direct``) and the top by the
held-wire method (``METAL_TOP_METHOD = held``), as ``flow/metal_eco.mk`` sets. The wire
comparison of each final stage fails if any net beyond the touched ones changed, so neither
method can release a held net without failing the build. The database that the top's splice
writes keeps its module hierarchy: only the six touched nets' wires are copied into release
1.2's database, by wire.

The pictures show every shape of Metal1 to Metal4 and Via1 to Via3 that differs from
release 1.2, over Activ, around island i24 of each level (partition x 1490 to 1570 um,
y 585 to 665 um; top x 1690 to 1830 um, y 320 to 440 um). They were drawn by
``scripts/fix_picture.py`` from both levels' unfilled GDS of H1 and R4.

.. image:: images/srb_part_1_3_fix.png
   :width: 45%

.. image:: images/srb_top_1_3_fix.png
   :width: 45%

Layers beyond Metal3
--------------------

The aim was Metal1 to Metal3 with Via1 and Via2. Both levels also change Via3 and Metal4:

- In the partition the router adds the two Metal4 hops above. Holding the detailed router
  to Metal2 and Metal3 stops it on the routed database, and the held-wire method on Metal2
  and Metal3 leaves a violation against a held wire.
- At the top the island's tie-low net ``spare_i24_lo``, which release 1.2's spare stage
  routed partly on Metal4, loses four of its pins to the fix and is routed again on Metal2
  and Metal3. Its Metal4 and Via3 shapes go. The top's GDS also holds the partition's.

Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and TopVia2 are unchanged at both levels.

Results
-------

Both levels were then built by make from the committed stage, filled and checked:

- ``make check-metal-lef``: release 1.3's partition LEF equals release 1.2's.
- ``make check-metal-views``: 965 arcs of each corner's partition view compared with
  release 1.2's, none moved by more than 0.5 ps. The same comparison finds release 1.2's
  known moves against release 1.1 (97.6 ps on ``core_clk``'s earliest tree path), and fails
  on a view without its ``idle`` pin (negative case ``metal_views_pin``).
- ``make check-masks``: no base mask changed at either level. The changed masks are
  Metal1 to Metal4 and Via1 to Via3 at both, with the XOR areas of
  ``build/masks/LEVEL.txt`` (partition 62 um2 of Metal2 and 99 um2 of Metal3 wiring, 4.7 um2
  of Metal4, and fill made again beside them).
- Flow timing after the final stage equals release 1.2's at both levels (partition +0.209
  and +0.072 ns, top +0.461 and +0.050 ns).

Sign-off of the partition on these databases (``signoff run signoff/srb_part_metal.toml``)
passed every check but ``record``, which has no row until a run with ``--record``. Run again
with ``--record``, it ended SIGNOFF PASS (30 passed), and its rows are in
``runs/signoff.csv``. The checks passed include
``equiv`` against release 1.3's synthesised netlist, ``frozen`` with ``base_layers``, pins,
pin order, outline and clock tree, ``goals`` (cells added, removed, moved and resized 0,
nets rerouted 8), bench, coverage, gate-level simulation, mutants, timing, power, IR drop,
``lvs`` and ``drc``.

.. list-table::
   :header-rows: 1

   * - Figure, partition
     - H1
     - R4 (release 1.2)
   * - Setup, hold
     - +0.2517 ns, +0.0326 ns
     - +0.2517 ns, +0.0326 ns
   * - Power
     - 23.42 mW
     - 23.42 mW
   * - IR drop
     - 0.329%
     - 0.329%
   * - Clock skew
     - 0.345 ns
     - 0.345 ns
   * - Mutants caught
     - 27 of 30 and 20 of 20
     - 27 of 30 and 20 of 20

Sign-off of the top on these databases passed every check but three. ``drc`` was OPEN on
the notch-edge density rows alone (the same 39 markers as R4, on ``AFil.g2`` and
``M1Fil.h`` to ``M5Fil.h``), so signoff 1.6d gives the ``tool:`` rows the same result again.
``levels`` failed because the partition's report, from a run without ``--record``, said FAIL,
and ``record`` had no row. ``equiv``, ``frozen`` and ``goals`` passed (cells added, removed,
moved and resized 0, nets rerouted 6). Run again with ``--record`` after the partition's
``--record`` run, the top ended SIGNOFF OPEN with 30 passed, open on ``drc`` alone (the same
39 markers), ``levels`` and ``record`` passing.

.. list-table::
   :header-rows: 1

   * - Figure, top
     - H1
     - R4 (release 1.2)
   * - Setup, hold
     - +0.637 ns, +0.066 ns
     - +0.637 ns, +0.066 ns
   * - Power
     - 107.91 mW
     - 107.90 mW
   * - IR drop
     - 0.318%
     - 0.318%
   * - Mutants caught
     - 26 of 30 and 18 of 20
     - 26 of 30 and 19 of 20

The top's new control survivor is ``u_part0.cfg_valid_q`` left without reset. Sign-off
proved it equivalent on release 1.1's RTL, and its proof did not finish on release 1.3's.
The top holds ``cfg_valid`` low through reset, so no top port shows it, and the partition
bench's reset test catches it.

The spare checks pass on both levels' nine-column maps. Reach of the free spares against the
same islands with every spare free, where it changed:

.. list-table::
   :header-rows: 1

   * - Level, kind
     - Free
     - Farthest logic cell, free spares
     - Every spare free (R4)
   * - Partition, ``inv``
     - 50 of 52
     - 170.3 um
     - 140.0 um
   * - Top, ``a21oi``
     - 42 of 43
     - 223.1 um
     - 138.2 um

Every other kind, and the reach of the islands as a whole (149.3 um and 134.4 um), is as in
R4.

Paths through the used spares, on sign-off's extraction (``make metal-spare-paths``):

::

    spare_i24_inv_0    release_1_3_net_1    setup    4.446 ns  u_correct/energy_q[12]_reg/Q to u_pair/counted_q_reg/D  (slow)
    spare_i24_nor2_1   release_1_3_net_4    setup    4.095 ns  u_correct/energy_q[12]_reg/Q to u_pair/counted_q_reg/D  (slow)
    spare_i24_nor2_0   release_1_3_net_2    hold     0.207 ns  photopeak_low_q[11]_reg/Q to u_pair/first_photopeak_q_reg/D  (fast)
    spare_i24_nor2_1   release_1_3_net_4    hold     0.298 ns  scatter_low_q[11]_reg/Q to u_pair/first_scatter_q_reg/D  (fast)

At the top both used spares lie on one path, into the ``core_clk`` register
``u_reg_core/read_data[1]_reg``::

    spare_i24_a21oi_0  release_1_3_net_1    setup    1.753 ns  u_reg_core/cfg_addr[7]_reg/Q to u_reg_core/read_data[1]_reg/D  (slow)
    spare_i24_a21oi_0  release_1_3_net_1    hold     0.774 ns  u_reg_core/u_counted/count[1]_reg/Q to u_reg_core/read_data[1]_reg/D  (fast)
    spare_i24_inv_1    release_1_3_net_2    setup    1.753 ns  (the same path)  (slow)
    spare_i24_inv_1    release_1_3_net_2    hold     0.774 ns  (the same path)  (fast)

Own checks on H1's build
------------------------

``make signoff-checks THREADS=4`` on H1's signed-off levels first failed three of its checks,
each a fault of the checks' set-up for release 1.3, not of the design:

- ``xreset``: the four-state reset run expected release 1.2's ``ID`` and read 0x53524203.
  It now takes the release's ``ID`` (``XRESET_ID``).
- ``flat_timing_cases``: the spare negative cases read the default level folders, which are
  release 1.3's metal levels, and found no DEF there or no spare-stage database. They now
  run as a step of their own, ``spare_cases``, on release 1.2's spare levels.
- ``spares_used``: ``make test-spares`` counted the spares marked in release 1.3 and found
  the fix's own beside the test's. Its counts now add to the spares that the map already
  lists as used.

At commit 2a2ef88 all 23 own checks passed on the same build (``SIGNOFF SUMMARY PASS``),
``spare_cases`` (17 cases) among them. Before that, at commit 25de612, ``make handoff
HANDOFF_ACCEPT_TOOL_OPEN=1 HANDOFF_MASKS=1`` wrote 35 files on H1's build, its manifest
naming the partition PASS, the top OPEN with its six ``tool:`` rows, and the changed masks
of both levels (Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4).

Not run in H1
-------------

H1 is a hand trial, not the release run. The release run R5 is recorded in Release 1.3
sign-off (run R5).
