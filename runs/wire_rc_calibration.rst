Wire RC calibration
===================

In T11 the top's repair stage started from -2.418 ns of setup on the scaled extraction of the
routed top, while the placement and tree stages had seen the design met. The partition of P05
was read +0.866 ns at placement and +0.524 ns after the tree, and +0.170 ns once routed.
Both stages estimate wires from placement with the platform's per-um figures, which nobody
had held against the kit's extraction. We fitted those figures to the routed databases of
P05 and T11 (T10's route, with the corner SPEFs that T11's repair stage wrote) and timed
each stage's database again on the new figures. No stage was built again and nothing was
routed.

Method
------

- ``scripts/wire_rc_nets.tcl`` reads a routed database and writes, for every net, its routed
  length on each layer and its vias, and the placement estimate's Steiner tree: horizontal
  and vertical length, and the length from the driver to each load. The tree comes from two
  estimate passes with 1 ohm and 1 fF per um in one direction only.
- ``scripts/fit_wire_rc.py`` fits these to each corner's SPEF (slow 1.12, fast 0.88 and typ
  1.0 times the nominal capacitance) by least squares. The layer figures come from the
  routed wire: capacitance per um of each layer, resistance per um, and one resistance per
  cut. The estimate's figures come from the tree: capacitance per um of tree from each net's
  total, and resistance per um from the resistance between the driver and each load, so the
  vias along a route count as wire. Signal and clock nets are fitted apart, horizontal and
  vertical apart. Nets routed over twice their tree and 200 um beyond it are listed and left
  out (27 at the top, 37 in the partition).
- ``make wire-rc`` runs both and writes ``flow/lib/wire_rc.tcl``, with one block of
  ``set_layer_rc`` and ``set_wire_rc`` commands per level and corner. ``set_flow_settings``
  sources the platform's file as before and then applies the level's figures to every
  corner that the session defines. The platform's figures remain only for Metal1 and the
  top metals, which carry no routed signal.
- The clock figure now comes from the calibration too. The top's settings no longer set
  clock wires to Metal4, and the partition's tree stage no longer does so before building
  its tree. The top's router still keeps clock nets on Metal4 and Metal5.
- ``make wire-rc-check`` times the placed, tree, global route and routed databases of both
  levels on the platform's figures (clock on Metal4, as the stages had them) and on the
  calibrated ones, and holds them against the routed database on its slow SPEF.

What was off
------------

Layer figures at the slow corner, against the platform's. The resistance is the same on
every layer in the extraction, and a cut is ten times the platform's.

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform (ohm/um, fF/um)
     - Partition
     - Top
     - Fitted over platform, C (partition, top)
   * - Metal2
     - 2.535, 0.169
     - 0.439, 0.167
     - 0.434, 0.147
     - 0.99, 0.87
   * - Metal3
     - 1.543, 0.183
     - 0.441, 0.207
     - 0.441, 0.197
     - 1.13, 1.08
   * - Metal4
     - 0.631, 0.166
     - 0.436, 0.210
     - 0.440, 0.201
     - 1.26, 1.21
   * - Metal5
     - 0.684, 0.086
     - 0.440, 0.223
     - 0.440, 0.227
     - 2.61, 2.65
   * - Cut (ohm)
     - 2.0
     - 20.1
     - 20.1
     -

The estimate's figures per um of tree at the slow corner, horizontal and vertical. The fast
corner's capacitance is 0.88/1.12 of these and the typical corner's 1/1.12; resistance is the
same at every corner.

.. list-table::
   :header-rows: 1

   * - Class
     - Platform
     - Partition
     - Top
   * - Signal, ohm/um
     - 2.073
     - 0.80, 1.86
     - 0.61, 0.95
   * - Signal, fF/um
     - 0.173
     - 0.220, 0.229
     - 0.218, 0.242
   * - Clock, ohm/um
     - 2.486 (Metal4: 0.631)
     - 0.89, 1.37
     - 1.09, 1.16
   * - Clock, fF/um
     - 0.145 (Metal4: 0.166)
     - 0.229, 0.160
     - 0.166, 0.219

So the platform's estimate gave signal nets over 256 um of tree 21 to 28% too little
capacitance and 1.9 to 3.3 times their resistance from driver to load. With the fitted figures, the estimated capacitance of signal nets over 256 um of tree
is 0.92 to 1.05 of the extracted one, and of nets under 64 um 1.16 to 1.22, where the pins
dominate. Leaf clock nets are estimated with the signal figure, as the estimator does for
any clock net with a register on it, and read 12 to 31% high. Every figure is in
``build/wire_rc/fit.txt``.

The top's detours are the largest error, and no per-um figure can follow them. Nine nets with
both ends in the spine were routed 3.1 to 9.4 times their tree: out through the north channel,
down the west margin and back along the south edge, around ``u_part2`` and ``u_part0``. Two
nets of the final readout sum go around ``u_part1`` the same way, and three ``ev_data`` bits
take 2.1 to 2.2 times their tree. The worst is ``net4189``, from ``place4190`` (a ``buf_1``)
to ``pair_data[66]`` of ``u_part0`` and ``u_part1``: 829 um of tree, 7,763 um routed, 1.57 pF
of wire at the slow corner. The global route stage already read 1.43 pF on that driver, so
the detour is in the global route.

Before and after
----------------

Each database was timed by ``make wire-rc-check``. The error is the estimated less the routed
slack at the routed database's 200 worst setup endpoints: median, and how many lie within
0.2 ns. The placed database has ideal clocks and its scan enables are not yet connected, so 161 of
the partition's 200 endpoints exist there. The routed database on its own placement estimate shows the
estimate's error alone, on the very netlist that was extracted.

Partition (P05). Routed on the slow SPEF: setup +0.170 ns, TNS 0, hold +0.039 ns.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS, platform
     - Setup WNS, calibrated
     - TNS, calibrated
     - Error, platform
     - Error, calibrated
   * - Placed (3_place)
     - +0.866
     - +0.150
     - 0
     - +0.358, 1 of 161
     - +0.265, 49 of 161
   * - Tree (4_cts)
     - +0.524
     - -0.235
     - -2.621
     - +0.312, 89 of 200
     - -0.022, 87 of 200
   * - Global route (5_1_grt), on its guides
     - +0.117
     - -0.522
     - -11.681
     - +0.039, 111 of 200
     - -0.110, 73 of 200
   * - Routed (5_2_route), placement estimate
     - +0.669
     - -0.005
     - -0.005
     - +0.466, 64 of 200
     - -0.003, 134 of 200

Top (T11). Routed on the slow SPEF: setup -2.418 ns, TNS -14.104 ns, hold -0.202 ns.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS, platform
     - Setup WNS, calibrated
     - TNS, calibrated
     - Error, platform
     - Error, calibrated
   * - Placed (3_place)
     - +0.558
     - -0.060
     - -0.060
     - +0.950, 36 of 200
     - +0.438, 20 of 200
   * - Tree (4_cts)
     - -0.037
     - -0.583
     - -4.432
     - +0.729, 7 of 200
     - +0.058, 58 of 200
   * - Global route (5_1_grt), on its guides
     - -4.772
     - -3.263
     - -15.324
     - -0.117, 57 of 200
     - -0.157, 118 of 200
   * - Routed (5_2_route), placement estimate
     - +0.121
     - -0.369
     - -1.611
     - +0.725, 19 of 200
     - +0.050, 59 of 200

The top's worst routed endpoints, setup slack in ns:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Routed
     - Tree, platform
     - Tree, calibrated
     - Global route, calibrated
   * - ``u_part0/pair_data[66]`` (over ``net4189``)
     - -2.418
     - +5.791
     - +5.128
     - -3.263
   * - ``u_part0/pair_data[71]`` (over ``net4181``)
     - -1.765
     - +5.320
     - +4.771
     - -2.747
   * - ``u_reg_core/cfg_valid[3]`` (over ``u_reg_core/net6892``)
     - -0.804
     - +2.021
     - +0.517
     - -0.787
   * - ``u_reg_core/read_data[11]``
     - -0.690
     - +1.178
     - -0.233
     - -0.585
   * - ``u_reg_core/read_data[26]``
     - -0.685
     - +1.077
     - -0.368
     - -0.654

Hold after the tree, against the routed figure: the partition went from +0.074 to +0.042 ns
(routed +0.039), the top from +0.048 to -0.041 ns (routed -0.202).

What remains off
----------------

- The top's routed worst slack comes from the detoured spine nets, so the placement and tree
  stages still read it 1.8 to 2.4 ns too well. Leaving out the five worst endpoints whose
  paths cross a detoured net changes the median little (+0.056 ns at the tree), but the
  spread stays wide: the middle 80% of the errors lie between -0.85 and +0.53 ns. Long nets
  at the top are routed longer than their tree by a ratio that varies from net to net. On
  the routed database, the ``nor4_1`` at the head of ``read_data[11]``'s path was estimated
  at 0.111 pF and extracted at 0.137 pF, which is 0.49 ns of its delay.
- The partition's placement estimate meets the routed worst slack within 0.02 ns. Its tree
  stage reads 0.41 ns worse than the routed figure, because the global route stage repaired
  setup between the two databases (four resizes, a buffer and a pin swap, from -0.358 to
  +0.117 ns on its own estimate): ``u_hist/queue_count_q[42]`` reads -0.157 ns on the tree's
  database and +0.252 ns on the routed one with the same figures (+0.170 ns extracted). On the routed database the calibrated estimate is within 0.2 ns of the
  extraction at 134 of the 200 worst endpoints.
- The layer figures also move the global route stage's estimate. At the top it now follows
  the routed figure (118 of 200 endpoints within 0.2 ns, and the register core's read data
  within 0.2 ns, where the platform's figures had it 2.3 to 2.8 ns too well). In the
  partition it reads 0.69 ns worse than routed: the guides give nets under 64 um of routed
  wire 1.3 to 1.9 times their extracted capacitance. With the platform's figures, nets over
  256 um read 0.44 to 0.61 of theirs, which offset that. The next partition build will
  repair more at global route than before.
- Nothing was built with the new figures. Their effect on repair at placement and after the
  tree, on area and on the final slack is known only after the next build of both levels,
  which the changed stamps start from the floorplan. Sign-off was not run.
- The figures rest on one routed database per level. ``make wire-rc`` fits them again from
  the next routed run.
