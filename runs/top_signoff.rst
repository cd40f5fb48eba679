Top sign-off
============

T06 is the top of commit 97c9d6c taken to GDS and through the whole sign-off by ``make
signoff`` (run S1): scan stitched with lockup latches, the tree balanced against the
routed partition's views, global and detailed routing with the antenna rounds, and the
partition's own GDS in the top's. Global route had no overflow, and detailed routing
ended with no violation after three antenna rounds.

From the verdict::

    FAIL  electrical   7 of 19 items passed
            fail slew/func/slow_1p08V_125C: 10 pins over; worst u_reg_core/wire7007/A 3.588 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 5 pins over; worst place4224/X 426.1 fF (at most 300)
    FAIL  slack        39 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.2788 ns, u_reg_core/cfg_addr[7]_reg/Q to u_reg_core/read_data[11]_reg/D
            fail hold/func/fast_1p32V_m40C: -0.000973 ns, u_part0/drain_data_valid to u_sum_south/sum_valid_reg/D
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 229.25 ps (at most 150), u_reg_core/cfg_addr[3]_reg/CLK; 4 of 2818 pins over
    SIGNOFF FAIL srb_top (not signed off): 26 passed; failed: slack, clocks, electrical, record; open: mutants

Everything else passed, among it DRC and LVS with the partition's GDS in place, routing,
antennas, equivalence and the RTL comparison with the scan held off, crossings, gate-level
simulation, coverage and IR drop from the five taps (0.174% at the workload's power).

Diagnosis.

- The setup miss and most of the slew misses are in the register core's read multiplexer,
  where single-strength gates drive 120 fF of spine wiring (a ``nor3_1`` read 2.35 ns of
  slew). The global route had estimated those wires shorter than they were routed, and the
  flow had no repair after detailed routing at the top.
- The clock slew is at registers that the tree builder hung on its upper nets. One net of
  level 5 drove five leaf buffers and ``u_reg_core/cfg_addr[3]_reg`` directly, 700 um from
  the driver. The late, slow clock at ``cfg_addr`` also launches the failing setup path.
- The hold miss of 1 ps becomes 109 ps when timed flat (run S1): the partition's fast view
  gives its drain valid later than the flat netlist does.

Fix (T07). A repair stage on the routed database, ``flow/srb_top/route_repair.tcl``. It
extracts the routed top, gives each register farther than 150 um from its clock driver a
leaf buffer beside it (57 registers), repairs slew and capacitance with a 30% margin,
setup with 0.3 ns and hold with 0.15 ns of margin, and routes every signal net again. The
first attempt extracted without reading the result back into the timer, so it repaired
against wireless nets; the second left the new clock nets without guides, because they
were made before the incremental global route began, and the router left them open. Both
are fixed in the stage as committed.

T07, the stage's first complete run, against T06 (whole sign-off each time)::

    PASS  clocks       16 of 16 items passed
    FAIL  electrical   15 of 19 items passed
            fail slew/func/slow_1p08V_125C: 5 pins over; worst part_diode_252/A 3.294 ns (at most 2.507), wire7071/A 3.234 ns
    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.49659 ns (at least 0), rd_ready to u_fifo/rd_data[8]_reg/D; 14 of 6188 endpoints miss
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL srb_top (not signed off): 28 passed; failed: slack, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - T06
     - T07
   * - Setup slack, func, slow
     - -0.279 ns (1 endpoint)
     - -0.497 ns (14 endpoints)
   * - Hold slack, fast
     - -0.001 ns
     - +0.068 ns
   * - Clock slew, worst pin
     - 229 ps (4 pins over 150)
     - 64 ps
   * - Slew and capacitance misses, slow corner
     - 10 and 5 pins
     - 5 and 0 pins
   * - Hold buffers added by the repair stage
     -
     - 1,126
   * - Mutants caught, all and control
     - 25 of 30, 19 of 20
     - 26 of 30, 19 of 20 (after the bench change of 011cc17)

The clock and hold fixes held. The new setup miss is on the readout ready input: hold
repair at 0.15 ns of margin put a ``dlygate4sd3_1`` (0.65 ns) before each ``rd_data``
register of the FIFO, on a path that reaches them through five weak buffers. The remaining
slew misses are nets that the global route estimate had short and that ``repair_design``
still planned on its own estimate.

Fix (T08). Hold is repaired with the usual 0.08 ns of margin, while the partitions' arcs
are taken 10% faster (the flat figure), and every net over the slew margin on the
extracted wires gets a ``buf_8`` beside its driver, as the partition's repair does. The
stage then added 116 hold buffers instead of 1,126, and 14 driver buffers.

T08 against T07, whole sign-off each time::

    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.32521 ns (at least 0), rd_ready to u_fifo/rd_data[8]_reg/D; 8 of 6188 endpoints miss, by 1.09 ns in all
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL srb_top (not signed off): 29 passed; failed: slack, record

.. list-table::
   :header-rows: 1

   * - Figure
     - T07
     - T08
   * - Setup slack, func, slow
     - -0.497 ns (14 endpoints)
     - -0.325 ns (8 endpoints)
   * - Hold slack, fast
     - +0.068 ns
     - +0.070 ns
   * - Slew and capacitance misses
     - 5 and 0 pins
     - none
   * - Clock slew and skew
     - 64 ps, 0.55 ns
     - 63 ps, 0.61 ns
   * - Power, IR drop at the workload's power
     - 48.9 mW, 0.182%
     - 48.8 mW, 0.182%
   * - Flat timing (``make flat-timing``)
     - not run
     - hold and shift pass; setup -0.018 ns inside ``u_part0``

Left open after T08. Every remaining setup miss runs from ``rd_ready``, which the SDC gives 4.9 ns
of the period, through the FIFO's read enable to its 64 output registers. The enable still
fans out through five ``buf_1`` and ``buf_2`` (about 2.5 ns), and some of those registers
keep the delay cells that hold repair put on them. The next step is a repair that sizes that
tree and keeps hold repair off their setup slack; it was not run in this session.

Flat timing finds one more miss that the two levels' own runs do not: 18 ps on five paths
inside ``u_part0`` (``u_hist/hit_q[1]`` to ``queue_count_q[42]``), which meet by 0.276 ns in
the partition's own sign-off. Both stood in ``signoff/pending``.

T09: the read enable's path
---------------------------

Diagnosis, from T08's own reports and a timing session on its final database.

- At the slow corner, the worst path went ``rd_ready`` (at 7.65 ns, its 4.9 ns budget after
  the mean clock arrival), two gates, five ``buf_1``/``buf_2`` in a chain (about 2.6 ns), the
  FIFO's output multiplexer and two ``dlygate4sd3_1`` (0.65 ns each) to ``rd_data[8]``.
- The delay cells were there for hold of the FIFO words, not of ``rd_ready``: at the fast
  corner the FIFO entries' gated clocks arrive 0.43 ns before the ``rd_data`` registers'
  (0.92 against 1.36 ns), while at the slow corner they arrive 0.36 ns after them. The
  register tree's branches are long wires, whose delay scales less between corners than
  the gated branches' cells do. Timed at the fast corner without its delay cell,
  ``rd_data[8]`` still held by +0.056 ns; the cells came from a hold margin of 0.08 ns.
- Hold repair put the delay at the ``D`` pin, where the words and the read enable meet,
  and the tree stage's hold repair had done the same before the repair stage saw the path.
- ``repair_design`` had built the enable's fanout of 83 loads as a chain, each buffer
  hanging the next one among its eight loads; ``repair_timing`` resizes single cells and
  left the chain in place.

Fix, in ``flow/srb_top/route_repair.tcl`` and ``flow/srb_top/fanout_trees.tcl``
(commit a984d13). Ahead of the incremental global route, the stage takes the delay cells
off every path under its 0.3 ns setup margin, and takes out buffer chains on those paths
that are deeper than a balanced tree of eight-load buffers; the chains are built again by
location inside the incremental route. Hold repair keeps the setup margin, so it puts its
delay where setup allows. Setup is repaired once more on placement estimates after the
last edits, since new nets have no extracted wires. Taking the buffers out inside the
incremental route stopped it with GRT-0703, and rebuilding them before it left their new
nets without wire in the repair's timing (their single-strength drivers then took 0.12 pF);
both are why the stage is split as it is.

In T09 the stage took 12 delay cells off the read enable's paths. With those gone, the
FIFO's paths were above the margin and only the register core's read-data tree (18 loads,
two buffers deep) was rebuilt. Hold repair added 130 delay cells, none of them on a path
under the setup margin.

T09 through ``make signoff`` (run S2), against T08::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS srb_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - T08
     - T09
   * - Setup slack, func, slow
     - -0.325 ns (8 endpoints)
     - +0.218 ns
   * - Hold slack, worst (shift, fast)
     - +0.070 ns
     - +0.072 ns
   * - Clock slew and skew
     - 63 ps, 0.61 ns
     - 62 ps, 0.59 ns
   * - Power, IR drop at the workload's power
     - 48.8 mW, 0.182%
     - 48.8 mW, 0.182%
   * - Current density at 1.25 x peak, top alone
     - not run
     - 26.9% of the DC limit (VDD, Metal1 pin of a delay cell)
   * - Flat timing
     - setup -0.018 ns inside ``u_part0``
     - setup -0.018 ns inside the partitions (the same path in ``u_part1``); hold and shift pass

The top is signed off at T09 (commit a984d13), and its figures are recorded in
``runs/signoff.csv``.

Stricter antenna deck on T09. The kit's antenna deck passes a gate as soon as any diode sits
on its net, even one that only a higher metal joins; sign-off does not see the diodes of the
partition-edge nets either. A copy of the deck that counts a diode only where it protects the
gate (the substitution given in the signoff command's notes, ``signoff help closing``) was run by hand with KLayout on
the T09 GDS (about 9 minutes). It flagged one net, at two gate polygons near (1614.8, 470.5)
um: a cumulative ratio of 200.09 on Metal4 and above, against 200. Those notes let a
ratio up to 220 stand, so nothing was repaired. The run is not part of ``make signoff``.

Flat timing. The 18 ps miss is the partition's own path under the kit's Liberty. Timed
alone on the partition's sign-off extraction (``build/signoff/srb_part``), the path
``u_hist/hit_q[1]`` to ``queue_count_q[42]`` has +0.276 ns with the flow platform's copy of
the cell Liberty (revision 0.1.3), which the signoff command reads, and -0.018 ns with the
kit's own (revision 0.1.4), which the flow and the flat check read. Every cell on the path
is slower in 0.1.4 and its input pins are larger, so the path from the launching clock pin to D grows from 8.71
to 8.99 ns at the slow corner with the same wires. The flat check now names each Liberty with
its revision. It is not a hierarchy effect, and it stays open in ``signoff/pending`` until the
partition meets against the kit's Liberty too.

T10: on the partition's corner views
------------------------------------

The partition of P05 changed the top's inputs (its views and GDS), so the top was built again
from its floorplan (commit 1ddc6c4). The slow view's clock latency rose from 1.512 to 1.567 ns,
and the tree stage delayed the register tree by six buffers instead of five.

The first attempt stopped at global route: hold repair there found 83 scan endpoints 0.078 ns
short (``u_sum_final/sum_data[27]_reg/SCD`` the worst), and the incremental routes of its delay
cells ended in GRT-0232 (congestion too high) after 37 placement rounds. In T08 the same repair
had added one cell. Hold repair at global route was taken out: the repair stage repairs hold
on the extracted wires anyway, with the setup margin kept.

The second attempt routed (global route 11 minutes, detailed route 12). Global route left a
readout pair bit's net to all four partitions on a ``buf_1`` with 1.4 pF (-4.77 ns on its
global-route parasitics), and the repair stage started from -1.392 ns setup
and -0.215 ns hold on the extracted wires. It took no delay cell off (none were on a setup
path), rebuilt four fanout trees (the register core's read data, 18, 19 and 47 loads, and
the final readout sum's, 31 loads; the deepest was four buffers for 47 loads), buffered 16
slow nets at their drivers, found no endpoint under the 0.3 ns setup margin afterwards, and
added 461 delay cells for hold. Setup on placement estimates ended at +0.033 ns.

T10 through ``make signoff`` (run S3), against T09:

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS srb_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - T09 (S2)
     - T10 (S3)
   * - Setup slack, func, slow
     - +0.218 ns
     - +0.078 ns
   * - Hold slack, worst
     - +0.072 ns (shift, fast)
     - +0.045 ns (func, fast)
   * - Clock slew and skew
     - 62 ps, 0.59 ns
     - 69 ps, 0.61 ns
   * - Power, IR drop at the workload's power
     - 48.8 mW, 0.182%
     - 48.7 mW, 0.179%
   * - Current density at 1.25 x peak, top alone
     - 26.9%
     - 24.1%
   * - Flat timing, func slow setup
     - -0.018 ns inside the partitions
     - -0.140 ns at ``u_sum_final/sum_data[37]`` (2 endpoints); the partition path passes

The partition's path is closed flat, but a path of the top's own now misses flat by 0.14 ns:
``g_sum_stage`` to ``u_sum_final/sum_data[37]``, whose last net crosses the die through a
string of repeaters (``wire6800`` to ``wire6810``, 0.73 pF on one of them). It is the path
that global route had left at -0.746 ns. The top's repair stage still timed the nominal
extraction, so it closed the path against 12% less wire capacitance than sign-off and the
flat check read, and the flat check also times it with the kit's slower Liberty.

T11: the top's repair on sign-off's corner parasitics
-----------------------------------------------------

Fix (commit 95508b4). The top's repair stage and final stage read the corner SPEFs that the
partition uses (``flow/srb_part/parasitics.tcl``): the extraction rules' capacitance times 1.12
at the slow corner and 0.88 at the fast one. Only the repair stage and what follows it ran
again, on T10's routed database.

On the scaled wires the stage started from -2.418 ns setup and -0.202 ns hold. It rebuilt seven
fanout trees (six in the register core, one in the final readout sum; the deepest was five
buffers for 47 loads), buffered 23 slow nets at their drivers, and added 464 delay cells for
hold; four antenna rounds followed the final route.

Sign-off of T11 was run by hand, whole (``signoff run signoff/srb_top.toml --record``), with the
partition's PASS of S3 in place, and the project's top-level checks after it by their make
targets (``flat-timing`` into its own folder, ``check-current-density``, ``check-merged-grid``,
``check-top`` on the final database, ``scanflush-top``):

.. list-table::
   :header-rows: 1

   * - Figure
     - T10 (S3)
     - T11
   * - Setup slack, func, slow
     - +0.078 ns
     - +0.196 ns
   * - Hold slack, worst
     - +0.045 ns
     - +0.030 ns (func, fast)
   * - Flat timing
     - FAIL, setup -0.140 ns at ``u_sum_final/sum_data[37]``
     - PASS: setup +0.015 ns (``u_sum_final/sum_data[37]``), hold +0.011 ns
       (``u_fifo/rd_data[37]`` at the fast corner), shift passes
   * - Current density at 1.25 x peak, top alone
     - 24.1%
     - 24.7%
   * - Merged upper grid, IR drop and current at 1.25 x peak
     - 0.208%, worst copy 0.651%; 3.4%
     - 0.208%, worst copy 0.651%; 3.4%
   * - TopMetal2 spacing, scan targets, scan flush
     - pass
     - pass (97 shapes; 16 lockup latches; every chain returned its pattern)

Flat timing passes, but with little to spare: 15 ps of setup on the readout sum's long net and
11 ps of hold at the FIFO's output registers at the fast corner, both with the kit's Liberty.

Its sign-off verdict::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS srb_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Clock slew 70 ps and skew 0.62 ns; power 48.7 mW and IR drop 0.180% at the workload's power;
coverage 99.3% of lines and 99.0% of branches; mutants 26 of 30 and 19 of 20. The figures are
recorded in ``runs/signoff.csv``, and T11 is the top that the README reports.
