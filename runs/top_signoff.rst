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

Left open. Every remaining setup miss runs from ``rd_ready``, which the SDC gives 4.9 ns
of the period, through the FIFO's read enable to its 64 output registers. The enable still
fans out through five ``buf_1`` and ``buf_2`` (about 2.5 ns), and some of those registers
keep the delay cells that hold repair put on them. The next step is a repair that sizes that
tree and keeps hold repair off their setup slack; it was not run in this session.

Flat timing finds one more miss that the two levels' own runs do not: 18 ps on five paths
inside ``u_part0`` (``u_hist/hit_q[1]`` to ``queue_count_q[42]``), which meet by 0.276 ns in
the partition's own sign-off. Its cause is not yet known. Both stand in ``signoff/pending``.
