Make targets
============

The targets that the README does not list. Each takes release 1.4's folders, and its
variables can point it at another build.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make check-spare-lef``
     - The spare partition's LEF against the routed partition's, which the top's database holds
   * - ``make check-floorplan``, ``make check-top``
     - Floorplan and scan targets of the partition or top database (TopMetal2 spacing at the top)
   * - ``make test-model``, ``make test-xreset``
     - The reference model against its hand-worked cases, and the four-state reset simulation
   * - ``make scanflush-part``, ``make scanflush-top``
     - Scan shift simulation of a final netlist through every chain
   * - ``make flat-timing``, ``make clock-report``
     - The top timed flat with every partition copy, and the clock skew of every register group against the specification's window, from both levels' sign-off outputs (the base levels' unless ``FLAT_TOP_SIGNOFF`` and ``FLAT_PART_SIGNOFF`` name others, as ``make signoff`` does)
   * - ``make check-current-density``, ``make check-merged-grid``
     - Current density of a sign-off run at 1.25 x, and IR drop and current density of the merged upper grid fed from the taps
   * - ``make power-windows``, ``make power-fast``
     - Each level's power check on every 1 us sub-window of its sign-off window (``build/power_windows/windows.rpt``), and power, drop and current density at the fast corner (``build/power_fast/corners.rpt``). ``POWER_PART_SIGNOFF``, ``POWER_TOP_SIGNOFF``, ``POWER_PART_DB`` and ``POWER_TOP_DB`` take another build's folders
   * - ``make handoff-sdc-compare``
     - Every port's slack under the hand-off SDC against the project's SDC, in sign-off's own timing sessions, into ``build/handoff/work/sdc_compare.txt``
   * - ``make gds-cells``
     - Repeated shapes in each level's filled GDS beyond the kit's own, and with ``GDS_CELLS_PART_REF`` and ``GDS_CELLS_TOP_REF`` an XOR of every layer against another stream
   * - ``make density``, ``make part-density``, ``make top-density``, ``make part-fill-drc``, ``make top-fill-drc``
     - The kit's density deck with each layer's lowest and highest window, and its main DRC deck, on a filled GDS
   * - ``make top-density-windows``
     - The top's 800 um windows over their part inside the L, against the kit's window limits (run by ``make signoff``)
   * - ``make fill-timing``, ``make flat-fill-timing``
     - Both levels extracted and timed with and without their fill (as grounded wires), and the flat sessions of ``make flat-timing`` on sign-off's SPEF and on those extractions side by side
   * - ``make top-footprint-density``, ``make test-footprint-density``
     - Each layer's density over every partition copy in the top's filled GDS and in each of the deck's windows over it, and its failing case
   * - ``make wire-rc``, ``make wire-rc-check``, ``make top-channel``, ``make top-detours``
     - The flow's wire estimates fitted to the routed extraction and each stage timed on both; the top's global route with the event channel's overflow and the nets that it detours
