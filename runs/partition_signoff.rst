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
