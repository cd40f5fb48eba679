Top global route detours
========================

T11 passes flat timing by 15 ps, and its worst flat setup path is the readout sum's last stage:
5.2 ns of adder logic from ``u_sum_south/sum_data[33]_reg``, then eleven repeaters
(``u_sum_final/wire6800`` to ``wire6810``) that the global-route stage's first repair put on
the adder's output net. The adder output ``u_sum_final/_0795_`` sits at (1885, 563) um in front
of the port band of ``u_part1`` and its register at (2006, 299) um in block T, 387 um apart, yet
the repeaters run north along the spine to y = 1,111 um, level with the top of ``u_part1``,
east along the 4 um strip between ``u_part1`` and the notch, south down the 3.8 um core margin
east of ``u_part1`` and back west through block T. In T11's flat timing that net costs
2.97 ns, and at global route 3.40 ns (-0.746 ns slack on the stage's own parasitics).

T12 is a set of trials on T11's netlist and partition views, followed by the committed change
rebuilt from the floorplan by ``make top-grt``. All figures are from global route unless
stated.

Measure
-------

The global-route stage now reports detoured nets after the first route and at its end, in
``reports/grt_unrepaired_detours.rpt`` and ``grt_detours.rpt``, and ``make top-detours`` reads
any globally routed database. A net counts as detoured when its route, summed from its guides, is
more than twice its half-perimeter and more than 300 um longer. The same limits apply to
chains of single-load repeaters whose hops add up to far more than the distance from their
driver to their loads.

On T11's own ``5_1_grt.odb``::

    detours 5_1_grt: 49 of 14174 routed nets over 2x and 300 um beyond their half-perimeter, 80705 um in excess
    detours 5_1_grt: 20 repeater chains with hops over 2x and 300 um beyond their driver-to-load distance

The 49 nets are counted to the module of their driver, or of their loads where a top-level
repeater drives them: nets between top-level repeaters (13), ``u_part1`` (9), ``u_reg_core``
(9), ``u_part0`` (6), ``u_sum_final`` (4) and five more modules. The sum path's chain leads
the chains with 4,882 um of hops for 387 um. The longest detours are not in the sum at all.
A pair data net to ``u_part0`` and ``u_part1`` (``net4189``) is routed 8.6 mm for a
half-perimeter of 824 um: up the spine, west along the channel between ``u_part2`` and
``u_part3``, down the west margin and east again under ``u_part0``.

The global-route stage alone was rerun on T11's ``5_eco.odb`` and repeated T11 exactly. Its
first route needed 48 of the 50 extra iterations, and it already had 38 detoured nets
(110.9 mm in excess, 7 of them in ``u_sum_final``) before any repair. The detours therefore
come from the router, and the first repair only fixes them in place by buffering along them.

Cause
-----

The router clears overflow in the spine by leaving it. The band of spine between the port
band of ``u_part0`` (west edge, y = 214 to 396 um) and that of ``u_part1`` (east edge, y = 527
to 709 um) is crossed by about 420 nets, counted from the pin boxes of the eco database at
any line from y = 400 to 500 um. The spine is 240 um wide, about 500 tracks a layer. The
TopMetal1 via stacks of its eight power straps take about a fifth of the vertical tracks, and
the layer adjustments held back 65% of Metal2 and 15% of Metal4, which leaves about 17
vertical tracks a gcell, the capacity that the congestion report of T11's build gives at the
spine's east edge. That is about 450 tracks across the spine (an estimate from these
settings), too few for 420 crossing nets and the local wiring of the logic placed there.

The trials bear this out. With the west margin and the core margins obstructed, so that the
router must stay in the spine, the first route ended with 130 overflow after 50 iterations
(GRT-0116), and with 156 when allowed 100 (it stopped at iteration 64). Spreading the logic
leaves the crossing count as it is and helps only as far as it frees local tracks. Moving the
final sum raises it.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial (T12, on T11's netlist)
     - Extra iterations, first route
     - Overflow left
     - Detoured nets, first route / end
     - Setup WNS, unrepaired / end (ns)
   * - T11, global-route stage rerun
     - 48
     - 0
     - 38 / 49
     - -9.401 / -4.772
   * - ``u_sum_final`` in a placement region at the bend
     - placement stopped, GPL-0304
     -
     -
     -
   * - ``u_sum_final``'s adder held at the bend while the rest is placed again
     - 50
     - 1,879, GRT-0116
     -
     -
   * - Soft blockages 30 um deep in front of every port band
     - 50
     - 0
     - 45 / 61
     - -15.298 / -6.788
   * - Margins obstructed
     - 50
     - 130, GRT-0116
     -
     -
   * - ``-critical_nets_percentage 10``
     - 48
     - 0
     - 38 / 49 (identical to T11)
     - -9.401 / -4.772
   * - Placement density 0.45 (0.55 in T11)
     - 50
     - 25, GRT-0116
     -
     -
   * - Placement density 0.35
     - 19
     - 0
     - 20 / 20
     - -2.138 / -0.474
   * - Routability-driven global placement
     - 8
     - 0
     - 14 / 15
     - -0.048 / +0.172
   * - Metal2 adjustment 0.5
     - 4
     - 0
     - 0 / 0
     - -0.088 / +0.108
   * - Metal2 adjustment 0.5 and margins obstructed (committed)
     - 4
     - 0
     - 0 / 0
     - -0.126 / +0.192

Notes on the trials:

- The placement region (0.044 mm2 at the bend, the 621 cells of ``u_sum_final``) fails in its
  first Nesterov step with GPL-0304. The region's placer counts 2.35 mm2 of fixed area, the
  sum of every placement blockage in the die, so its utilization comes out negative. With the
  flow's own blockages removed it still counts 2.15 mm2, about the notch, whose blockage
  OpenROAD makes for the L die and will not delete (ODB-1112). Timing-driven mode was never
  reached. A region is therefore not usable on this die with this OpenROAD.
- Moving the final sum to the bend makes things much worse. Its 128 input bits then cross the
  spine instead of its 64 output bits, and the router could not converge.
- The soft blockages in front of the port bands did not help. In the trial with the margins
  obstructed, the overflow lies across the whole width of the spine between y = 396 and
  532 um, between the bands rather than in front of them.
- Removing the detoured repeater chains (14 chains, 70 repeaters, from the rerun's state after
  the first repair) and repairing again on placement estimates added one repeater. The merged
  nets were then routed again with worse detours (55 nets, 230 mm in excess), and the next
  repair stopped with EST-0104 (inconsistent parasitics state). A chain repair does not reach
  the cause, and it was not kept.
- Routability-driven placement is the best placement-only change. It was not taken because the
  global placement script is shared with the partition, whose signed-off build would then
  rerun, and because 15 detours remain.

Fix
---

- ``flow/srb_top/setup.tcl``: the top holds back 50% of Metal2 instead of 65%, which gives the
  spine about 19 vertical tracks a gcell. The partition and the event channel check keep
  their own 65%.
- ``flow/srb_top/floorplan.tcl``: Metal1 to Metal5 are obstructed over the west margin
  outside the event channel, under ``u_part0``, above ``u_part3``, and in the core margins
  between ``u_part1`` and the notch and east of ``u_part1``. The top then routes in the spine,
  block T and the channels only, as the specification's floorplan section says, and a lack of
  capacity shows as overflow instead of as detours.
- ``flow/srb_top/detours.tcl`` and ``global_route.tcl``: the detour and chain report after the
  first route and at the end of the stage, and ``make top-detours``.

Placement is unchanged: the placed databases of T11 and T12 time the same (+0.558 ns at
placement), and the sum path's cells sit where they were.

Result
------

T12 rebuilt from the floorplan by ``make top-grt``, against T11.

.. list-table::
   :header-rows: 1

   * - Figure
     - T11
     - T12
   * - Extra iterations, first route
     - 48
     - 4
   * - Overflow after global route
     - 0
     - 0
   * - Global route wire length
     - 2,023,171 um
     - 1,840,406 um
   * - Detoured nets, first route
     - 38 (110.9 mm in excess)
     - 0
   * - Detoured nets, end of stage
     - 49 (80.7 mm in excess)
     - 0
   * - Detoured repeater chains, end of stage
     - 20
     - 0
   * - Repeaters from the first repair
     - 98 in 44 nets
     - 21 in 21 nets
   * - Setup WNS before repair, slow corner
     - -9.401 ns (TNS -241.1)
     - -0.126 ns (TNS -0.126)
   * - Setup WNS at the end of the stage
     - -4.772 ns (TNS -9.905), ``u_part0/pair_data[71]``
     - +0.192 ns (TNS 0), ``u_fifo/rd_data[43]``
   * - Hold WNS at the end of the stage, before hold repair
     - -0.078 ns
     - +0.012 ns
   * - Sum path, ``_0795_/Y`` to ``sum_data[37]_reg/D``
     - 3.40 ns through 11 repeaters, slack -0.746 ns
     - 0.024 ns, no repeater, slack +0.199 ns
   * - Global route run time
     - 653 s
     - 87 s
   * - Flat path start ``u_sum_south/sum_data[33]_reg``
     - (1846.1, 563.2)
     - (1846.1, 563.2)
   * - Flat path end ``u_sum_final/sum_data[37]_reg``
     - (2006.4, 298.6)
     - (2006.4, 298.6)

From ``build/srb_top/logs/global_route.log`` of T12::

    detours grt: 0 of 14041 routed nets over 2x and 300 um beyond their half-perimeter, 0 um in excess
    detours grt: 0 repeater chains with hops over 2x and 300 um beyond their driver-to-load distance
    stage grt
    worst slack max 0.192
    tns max 0.000
    worst slack min 0.012

The adder output now drives its register directly, an ``o21ai_1`` with 66 fF and 1.01 ns of
slew at the register (the slow corner's limit is 2.5 ns).

Detailed routing was run on T12 (``make top-route``) to see whether Metal2 still has room for
it. It ended with no violation after its first pass and two antenna rounds, as T11's did.

.. list-table::
   :header-rows: 1

   * - Detailed route
     - T11
     - T12
   * - Violations, first pass by iteration
     - 7,064, 1,100, 911, 21, 3, 3, 0
     - 6,798, 1,344, 1,152, 20, 2, 2, 0
   * - Violations and antenna violations at the end
     - 0 and 0
     - 0 and 0
   * - Wire length
     - 1,674,597 um
     - 1,520,347 um
   * - Wire on Metal2
     - 283,617 um
     - 322,303 um
   * - Run time
     - 709 s
     - 972 s

Not run or not checked
----------------------

- The repair stage, the final stage, GDS, sign-off and flat timing were not run on T12, so
  the flat path's new figure and the routed timing are not known. T11 remains the signed-off
  top, and ``build/srb_top`` now holds T12 up to detailed routing.
- The detour counts read global-route guides only. The detailed routes of T12 were not
  measured against them.
- The CI flow (``make test-flow``) and ``make top-channel`` were not run. The channel check
  keeps its own adjustments and does not read the margins.
