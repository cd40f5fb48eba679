Partition sign-off
==================

P04 is the first committed partition flow to pass every physical check of sign-off. It ran
the flow of commit 1306ada from placement to GDS (scan stitching, clock tree, global and
detailed routing, repair on extracted wires, fill) and then ``signoff run
signoff/srb_part.toml`` whole, with ``-j 4``.

Against P03 the flow gained three changes:

- Each input port gets its antenna diode with the port buffers at the scan stage, and is
  fixed once legal. Diodes placed at global route had been pushed up to 220 um from their
  pins by cells added later.
- Route repair buffers every net over the slew margin on the extracted wires. One net read
  0.96 ns on the placement estimate and 2.10 ns extracted, and ``repair_design`` left it
  alone because it plans on its own estimate.
- Sign-off compares the stitched netlist with ``scan_en`` held low (``[[inserted]]``).
  Without it, ``equiv`` and ``rtl`` failed on every scan flop's next state and on the four
  ``scan_out`` ports.

The first run of the day had no ``[[inserted]]`` entry. From its log::

    FAIL  equiv        4 of 6 items passed, 73 s
            fail outputs: 4 of 105 outputs differ from the synthesised netlist: scan_out[0], ...
            fail registers: 1670 of 1707 registers' next states differ from the synthesised netlist

With the entry, the second run gave::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    FAIL  mutants      2 of 3 items passed, 910 s
            fail pending/all: nothing fails under the pending row srb_part:mutants:all: remove the row
    SIGNOFF FAIL srb_part (not signed off): 27 passed; failed: mutants

The only failure is the open row for mutants, which no longer has anything under it. With
``scan_en`` held low, two survivors (a clock gate's test enable and a register that only
scan mode reads) are set aside as scan-mode only, and 26 of 30 mutants are caught, which
meets the bar. The row was removed, and the next whole run, the partition's part of
``make signoff`` at commit 97c9d6c (run S1), gave::

    SIGNOFF PASS srb_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - P03 (trial)
     - P04
   * - Setup slack, func, slow corner
     - +0.456 ns
     - +0.276 ns
   * - Hold slack, func, fast corner
     - +0.013 ns
     - +0.059 ns
   * - Clock latency and skew, slow corner
     - 1.93 and 0.32 ns
     - 1.91 and 0.30 ns
   * - Electrical (slew, capacitance, fanout)
     - 30, 37 and 3 pins over
     - none over
   * - Power at the workload
     - 8.39 mW
     - 8.43 mW
   * - Static IR drop (limit 0.4%)
     - 0.355%
     - 0.355%
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0
   * - Mutants caught, all and control
     - 25 of 30
     - 26 of 30, 18 of 20

Coverage of the bench on this RTL is 100% of lines and 99.3% of branches.

Checked beside it in S1: current density of the partition's own grid at 1.25 x peak (worst
31.2% of the DC limit, on a Metal1 rail), the scan flush of its final netlist, and its
floorplan targets. The merged grid with the top (S5) and flat timing across the boundary
are in ``signoff_runs.rst``.

P05: sign-off's corner parasitics
---------------------------------

Flat timing of S2 missed by 18 ps on ``u_hist/hit_q[1]`` to ``queue_count_q[42]`` in every
partition copy, a path that P04 met by +0.276 ns (``top_signoff.rst``, T09). Two things
separated the flow's view of that path from sign-off's:

- The signoff command reads the flow platform's copy of the cell Liberty (revision 0.1.3);
  the flow and the flat check read the kit's (revision 0.1.4), whose cells are slower. On
  P04's sign-off extraction the path has +0.276 ns with the one and -0.018 ns with the other.
- The kit's extraction rules are nominal only, and sign-off takes their capacitance times
  1.12 at the slow corner and 0.88 at the fast one. The flow had timed the nominal figure:
  on P04's final database it read the path at +0.384 ns, 0.40 ns better than sign-off's
  extraction with the same Liberty.

Fix (commit 1ddc6c4). ``flow/srb_part/parasitics.tcl`` extracts the routed partition once and
writes one SPEF per corner with the capacitance scaled as sign-off scales it
(``adjust_rc``, which scales the extracted figures, not the last adjusted ones); the repair
stage, the final reports and each corner's timing view read their own corner's SPEF. The
repair stage repairs setup with 0.35 ns of margin, for the final route (which moved the path
by 0.13 ns in P04) and for the 0.06 ns that sign-off still read beyond the corner SPEFs; its
hold repair keeps that margin. On the corner SPEFs the stage found the path at +0.170 ns and
26 endpoints under the margin, which two resizes and one pin swap lifted to +0.412 ns; hold
repair added 31 delay cells.

P05 through ``make signoff`` (run S3), against P04:

.. list-table::
   :header-rows: 1

   * - Figure
     - P04
     - P05
   * - Setup slack, func, slow corner
     - +0.276 ns
     - +0.529 ns
   * - Hold slack, worst
     - +0.059 ns
     - +0.062 ns
   * - Clock latency and skew, slow corner
     - 1.91 and 0.30 ns
     - 1.92 and 0.30 ns
   * - Power at the workload
     - 8.43 mW
     - 8.43 mW
   * - Static IR drop (limit 0.4%)
     - 0.355%
     - 0.354%
   * - Cell area
     - 252,800 um2
     - 253,150 um2
   * - Mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

Timed alone with the kit's Liberty on P05's sign-off extraction (a timing session on
``build/signoff/srb_part``, not a make target), the partition's worst setup slack at the slow
corner is +0.21 ns (``u_interp/u_gain/top_q[21]``) and the queue-count path has +0.33 ns.
The views written from the corner SPEFs give the top a slow-corner clock latency of 1.567
ns, against 1.512 ns from the nominal figure.
