Integration notes
=================

These notes are for the chip team that places ``srb_top`` between the coincidence sorter
and the host readout DMA. Port behaviour and the register map are in the interface
specification. Figures come from release 1.0: ``make signoff`` run S7 (commit d7e8317), in
which both levels passed sign-off, and ``make handoff`` on its outputs (commit c525dab)
unless a row names another run.

Outline and pins
----------------

The block is an L with its vertices at (0, 0), (3528, 0), (3528, 1117.28),
(1904.16, 1117.28), (1904.16, 2445.66) and (0, 2445.66) um. The northeast notch,
1,623.84 x 1,328.38 um, is a quarter of the bounding box and is left to the chip's TDC
array. Nothing of the block lies in the notch: no cell, wire, pin or supply strap.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Layers
   * - West, south to north from y = 803 um, in the channel between ``u_part0`` and
       ``u_part2``
     - ``ev_valid``, ``ev_ready``, ``ev_data[0]`` to ``ev_data[79]``
     - Metal3 and Metal5, alternating
   * - South, west to east from x = 1,694 um
     - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[4:0]``,
       ``scan_out[4:0]``, ``rd_valid``, ``rd_ready``, ``rd_data[0]`` to ``rd_data[63]``,
       ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_ack``, ``reg_write``,
       ``reg_addr[11:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - Metal2 and Metal4, in pairs at one position
   * - East and north
     - none
     -

The outline and pin order are frozen (specification, RTL freeze). The exact pin shapes are
in the hand-off LEF.

Layers
------

- Signals use Metal1 to Metal5, in the spine, in block T and in the channels. The
  partitions use Metal1 to Metal5 and TopMetal1 inside their outlines.
- Supply uses TopMetal1 in the top's own regions and over every partition, and TopMetal2
  in horizontal straps across the whole L.
- The hand-off LEF obstructs every routing layer from Metal1 to TopMetal2 over the L, so
  no layer is free above the block. The chip may route over the notch on any layer.
- The east and north edges face the TDC and its quiet supply. They carry neither pins nor
  supply taps.

Supply
------

Supply enters at five taps per rail, from the chip ring on the south and west edges only.
Each tap is a square as wide as its strap.

.. list-table::
   :header-rows: 1

   * - Rail
     - Layer
     - Position (um)
     - Current at 1.25 x the workload's power, merged grid (mA)
   * - VDD
     - TopMetal1
     - (13.00, 402.57)
     - 24.7
   * - VDD
     - TopMetal1
     - (13.00, 1230.15)
     - 30.4
   * - VDD
     - TopMetal1
     - (13.00, 2042.73)
     - 26.1
   * - VDD
     - TopMetal2
     - (1784.16, 13.78)
     - 20.9
   * - VDD
     - TopMetal2
     - (2716.08, 13.78)
     - 8.6
   * - VSS
     - TopMetal1
     - (35.00, 402.57)
     - 25.0
   * - VSS
     - TopMetal1
     - (35.00, 1230.15)
     - 30.3
   * - VSS
     - TopMetal1
     - (35.00, 2042.73)
     - 26.2
   * - VSS
     - TopMetal2
     - (1784.16, 39.78)
     - 20.7
   * - VSS
     - TopMetal2
     - (2716.08, 39.78)
     - 8.4

The static drop limit is 2% of the supply at 1.25 times the peak workload's power. The
block's own grid takes 0.86% of it at its worst partition copy (the merged grid of
the top and all four partitions, fed from these taps alone, run S7), so the chip ring,
the package and the taps' own feeds may take the remaining 1.14% if the chip holds
the same 2% to the bumps. The power behind these figures is the peak workload's. The
requirements define the peak workload as the bench's sustained full-rate acquisition with
every coincidence in an energy window, which is the acquisition window of the workload run
(1,100,000 to 1,259,046 ns). Over that window the block with its four partitions draws
105.5 mW at the typical corner. No 1 us sub-window of it draws more than 1.0% above that
(``make power-windows`` on S7's outputs). At the fast corner the block draws 130.1 mW, and
every drop and current density at 1.25 times that stays within its limit (``make
power-fast`` on S7's outputs, in the run record Power reports of run S7).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``core_clk``
     - 103 MHz (9.708 ns), from the chip's core clock tree
   * - ``reg_clk``
     - 25 MHz, asynchronous to ``core_clk``; at most 25 MHz in scan shift too

Insertion delay from the clock pin to the mean of the block's port registers, as the
Liberty views count it (no driver on the clock pin):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``core_clk``
     - 2.399 ns
     - 1.556 ns
     - 1.096 ns
   * - ``reg_clk``
     - 0.378 ns
     - 0.248 ns
     - 0.176 ns

The chip balances its tree to these figures at the block's clock pins. The port budgets
below count from this mean arrival, so a chip timed with the views sees them directly.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay outside the block, in and out
     - Edge
   * - ``ev_*``
     - 3.9 ns on ``core_clk``
     - West
   * - ``rd_*``
     - 4.9 ns on ``core_clk``
     - South
   * - ``reg_*``
     - 18 ns on ``reg_clk``, in both modes
     - South
   * - ``scan_*``, and every port in shift
     - 25% of the period
     - South

Each port is assumed driven by an ``sg13g2_buf_4`` and loaded with 10 fF. Sign-off holds
every port to these budgets. The Liberty views differ from sign-off's port figures as
follows (``port_compare.txt`` in the hand-off of release 1.0):

.. list-table::
   :header-rows: 1

   * - Check
     - Slow: view less sign-off (ns)
     - Fast: view less sign-off (ns)
     - Main cause
   * - Input setup (88 ports)
     - +0.053 to +0.812, median +0.735
     - +0.018 to +0.260, median +0.240
     - sign-off's 5% derate and its ``buf_4`` driver on every input, neither in the views
   * - Input hold (132 ports slow, 133 fast)
     - -0.156 to +0.263, median -0.038
     - +0.011 to +0.109, median +0.025
     - each arc is the worst over all registers that the input reaches
   * - Output setup (104 ports)
     - -0.053 to +0.045, median -0.043
     - -0.031 to +0.009, median -0.027
     - the clock driver and the derate nearly cancel
   * - Output hold (104 ports)
     - +0.079 to +0.135, median +0.102
     - +0.035 to +0.063, median +0.048
     - the view keeps only the latest clock-to-output path, with no early derate

The worst setup port is ``rd_ready`` (view 1.011 ns, sign-off 0.655 ns, slow) and the worst
hold port ``ev_data[56]`` (view 0.145 ns, sign-off 0.104 ns, fast). No port reads a negative
slack from the views. Sign-off's mean arrival includes the ``buf_4`` on the clock port:
2.700 ns (slow) and 1.193 ns (fast) for ``core_clk``.

Chip timing with the views must apply its own OCV derate (the views carry none) and
propagated clocks. Output pins carry the block's own net capacitance, which the chip's
timer adds to its load.

Reset and bring-up
------------------

1. Hold ``core_rst_n`` low for at least 3 ``reg_clk`` cycles (120 ns) and 16 ``core_clk``
   cycles (155.3 ns), and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles and 16 ``core_clk``
   cycles, with both clocks running, then release them. Both are asserted
   asynchronously and released through two-stage synchronizers inside the block.
2. Load every grid word of every block (2,048 word halves, written to all four
   partitions at once). The grid contents are undefined after each core reset.
3. Write ``PHOTOPEAK``, ``SCATTER`` and ``AXIAL``.
4. Poll ``STATUS`` until busy is 0 (the post-reset clear takes about 1,050 core cycles,
   which normally ends during the grid load), then set ``CONTROL.acquire``.
5. Each frame: write ``COMMAND.drain`` and read 1,024 words from the readout stream. The
   link closes for the drain and opens again when its last result is in the readout
   FIFO.

Either domain may be reset alone while the other keeps running. While the core is in
reset the register port does not acknowledge, and a request held across the reset
completes after it.

Scan
----

- Full scan with mux-D scan flops. ``test_mode`` high bypasses both reset synchronizers,
  so the reset ports control every flop. ``scan_en`` high selects shift on every scan flop
  and opens every clock gate.
- Five chains, ``scan_in[k]`` to ``scan_out[k]``. Chain 0 holds the ``reg_clk`` domain
  (89 flops). Chains 1 to 4 each run through a quarter of the top's own core flops
  and through chain ``k - 1`` of every partition (403, 403, 403 and 402 flops), 2,290, 2,290,
  2,290 and 2,287 flops long.
- The spare flops of release 1.2 (section Spare cells and metal-only fixes) are the only
  flops outside the chains. Their inputs are tied inactive and their outputs drive
  nothing.
- A lockup latch (``sg13g2_dllrq_1``) follows every partition's scan output, 16 in all,
  so the chains shift correctly whatever the skew between a partition's tree and the
  top's.
- Shift at 25 MHz on both clocks, with ``core_clk`` and ``reg_clk`` driven from the same
  tester clock. The shift mode's SDC (``srb_top_shift.sdc`` in the hand-off) holds every
  port to 25% of the 40 ns period.
- Every chain was shifted through in simulation on the final netlists (``make
  scanflush-top`` and ``make scanflush-part``, run S7). No ATPG patterns are
  delivered.

Hand-off views
--------------

``make handoff`` writes, for ``srb_part`` and ``srb_top``, from the final databases that
sign-off passed, into ``build/handoff/LEVEL/``:

.. list-table::
   :header-rows: 1

   * - View
     - How it was made
   * - GDS
     - The final GDS, with the kit's cell and SRAM layouts; the top's holds the
       partitions' own layouts
   * - LEF
     - OpenROAD's abstract. The top's has the bounding box as its size, an overlap layer
       of the two rectangles of the L, and obstructions on every routing layer over the
       L only. It is read back and checked against the die.
   * - Liberty, slow, typical and fast
     - One OpenROAD session per corner, from the final database and the SPEF of that
       corner, with an SDC without driving cells and no derate. The top's is timed
       through the partition's own view of the same corner.
   * - Netlists
     - Verilog without physical-only cells, and with them (fill, taps, antenna diodes)
       and their supply connections
   * - SPEF, slow, typical and fast
     - The flow's extraction, scaled as sign-off scales it (1.12 slow, 0.88 fast)
   * - SDC, ``func`` and ``shift``, each at slow, typical and fast
     - The constraints of each mode with the port budgets placed against the final clock
       tree of that corner, in one file per mode and corner (below)

A manifest lists every file with its checksum, the commit, and the Liberty revision of the
kit's cells that each timing view rests on (0.1.4). The sign-off command times with the
flow platform's copy (revision 0.1.3), whose cells are slightly faster.

Hand-off SDC
------------

Each level is handed off with one SDC for each mode and corner (``srb_top_func_slow.sdc``,
``srb_top_shift_fast.sdc`` and so on). They stand alone: the budgets are the project's, and
the mean clock arrival that they count from is written in as numbers, so no helper script is
needed to read them.

In the project's SDC, the sign-off command's helper takes for every register of a clock the
midpoint of its early and late arrival, averages these over the level's registers (SRAMs and
partitions left out) and makes the register nearest that mean the reference pin of every port
delay on the clock. The timer then counts each ``-max`` delay from the late clock arrival at
that register and each ``-min`` delay from its early one. The hand-off SDC set these two
arrivals as variables (``core_outside_early``, ``core_outside_late`` and so on) and add them
to the budgets. An input's ``-max`` delay becomes its budget plus the late arrival and an
output's its budget less it, and the ``-min`` delays take the early arrival in the same way.
Both modes carry the same numbers, since case analysis does not change the trees.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Corner
     - Reference register
     - Early (ns)
     - Late (ns)
     - Mean of all registers (ns)
   * - ``srb_top``
     - ``core_clk``
     - Slow
     - ``u_fifo/g_entry[17].word_q[16]_reg``
     - 2.565
     - 2.836
     - 2.700
   * - ``srb_top``
     - ``core_clk``
     - Typical
     - ``u_fifo/g_entry[0].word_q[6]_reg``
     - 1.645
     - 1.818
     - 1.732
   * - ``srb_top``
     - ``core_clk``
     - Fast
     - ``u_fifo/g_entry[4].word_q[36]_reg``
     - 1.134
     - 1.253
     - 1.193
   * - ``srb_top``
     - ``reg_clk``
     - Slow
     - ``u_reg_port/reg_rdata[2]_reg``
     - 0.442
     - 0.489
     - 0.466
   * - ``srb_top``
     - ``reg_clk``
     - Typical
     - ``u_reg_port/capture_addr[0]_reg``
     - 0.283
     - 0.313
     - 0.298
   * - ``srb_top``
     - ``reg_clk``
     - Fast
     - ``u_reg_port/capture_write_reg``
     - 0.195
     - 0.215
     - 0.205
   * - ``srb_part``
     - ``core_clk``
     - Slow
     - ``u_hist/queue_bin_q[1]_reg``
     - 1.846
     - 2.040
     - 1.943
   * - ``srb_part``
     - ``core_clk``
     - Typical
     - ``u_hist/queue_count_q[115]_reg``
     - 1.162
     - 1.285
     - 1.223
   * - ``srb_part``
     - ``core_clk``
     - Fast
     - ``u_hist/queue_count_q[108]_reg``
     - 0.783
     - 0.865
     - 0.824

The numbers are the final layout's clock trees at each corner, timed as sign-off times the
level: propagated from the clock pin with the SDC's ``sg13g2_buf_4`` driving it, 5% early and
late derates, the flow's SPEF of that corner (as handed off) and sign-off's cell Liberty
(revision 0.1.3). They count from the clock edge at the block's clock pin. The budgets hold as
long as the chip clocks the registers on the far side of each port at that corner's reference
arrival. Where the chip's clock reaches such a register later than that, the difference is
taken from input setup and output hold and given to input hold and output setup, and an
earlier clock does the reverse. Since the insertion delay of ``core_clk`` runs from 1.193 ns
(fast) to 2.700 ns (slow), the chip's tree must match it at every corner, not at one alone.
The numbers hold for this layout only. An ECO that touches a clock tree needs new ones, which
``make handoff`` writes from the new databases.

We measured the numbers with ``make handoff`` at commit 6e57c13 on the final databases and
sign-off outputs of run S7 (``flow/handoff/sdc.tcl``, one session for each level, mode and
corner). ``make handoff-sdc-compare`` then timed each level in sign-off's own sessions with
the project's SDC and the hand-off SDC side by side. The helper chose the registers above, as
in sign-off's run, and every port's worst setup and hold slack agreed within 0.000004 ns at
every level, mode and corner (1 ps allowed), over 476 to 480 port checks per session.

Views of release 1.1
--------------------

Release 1.1 changes seven gates inside the partition and keeps its ports, pins, outline and
clock tree, and the top's layout and netlist. Its views therefore time as release 1.0's do.
Against release 1.0's hand-off (run S7), the hand-off views of run E1's ECO levels gave the
figures below. Runs R2 and R3 wrote the same views again: Liberty, LEF, SDC and netlists byte
for byte, and the SPEF but for their date. Release 1.1's hand-off is R3's (commit 9b03d4b),
written with ``HANDOFF_ACCEPT_TOOL_OPEN=1``, since the partition's sign-off says PASS and the
top's says OPEN on three ``tool:`` rows of the signoff command (run record Release 1.1
sign-off, run R3). Its manifest names both verdicts and each open row. Its GDS are release
1.1's streams with one definition of each cell (section Cell definitions).

- The partition's Liberty views differ by at most 0.51 ps in any table value at the slow
  corner, 0.28 ps at the typical and 0.15 ps at the fast one, and its area by 0.125 um2.
- The partition's mean clock arrivals in the hand-off SDC move by 0.01 ps at the slow
  corner (outside arrivals 1.845746 and 2.040035 ns against 1.845736 and 2.040023 ns) and
  not at all at the typical and fast ones. The top's SDC are unchanged and its Liberty views
  differ only in area (0.5 um2, four times the partition's), so the insertion delays and
  port references above stand for release 1.1.
- The LEF abstracts of both levels are unchanged.

Views of release 1.2
--------------------

Release 1.2 adds spare islands inside both levels and keeps their ports, pins, outline and
clock trees (section Spare cells and metal-only fixes). Its hand-off is run R4's (commit
a9054c7), written with ``HANDOFF_ACCEPT_TOOL_OPEN=1``, since the partition's sign-off says
PASS and the top's says OPEN on the ``tool:`` rows of the notch-edge density windows alone
(run record Release 1.2 sign-off, run R4). Against release 1.1's hand-off (run R3):

- The LEF abstracts of both levels are unchanged, byte for byte.
- The Liberty views keep every pin and arc. The partition's port arcs move by at most 18 ps
  at the slow corner and 7 ps at the fast one. Its clock-tree arcs move most (98 ps, the
  earliest arrival at the slow corner), since a spare flop on its own clock leaf is now the
  earliest or latest sink. The spare flops drive nothing, so no port path runs through them.
- The top's largest port change is at ``reg_wdata[24]``, whose setup arc grew and hold arc
  shrank by 97 ps at the slow corner. Its path to ``u_reg_port/capture_wdata[24]_reg`` keeps
  its wires, but its 260 um input net (``net6496``, driven by a ``sg13g2_buf_1``) now runs
  beside wires that the spare stage added or routed again, and its capacitance in the flow's
  slow extraction rose from 43.3 fF to 59.5 fF. Sign-off's hold at that register went from
  +0.641 ns to +0.733 ns, and the port's setup budget is 18 ns. The top's
  ``max_clock_tree_path`` of ``reg_clk`` grew by 213 ps at the slow corner, from the spare
  flops of its islands.
- The mean clock arrivals in the hand-off SDC move by 3.2 ps (partition) and 3.5 ps (top,
  ``core_clk``) at the slow corner, and by 1.2 and 2.0 ps at the fast one.

Views of release 1.3
--------------------

Release 1.3 changes wires and vias alone at both levels, on release 1.2's spares
(specification, Metal-only fix). Its hand trial H1 (run record Release 1.3 metal-only fix)
gives these results against release 1.2's hand-off (run R4). The release run of release
1.3 has not been made, so its hand-off is not yet written.

- The partition's LEF is unchanged, byte for byte, so the top's abstract and the chip's
  placement of the partitions still hold.
- Every arc of the partition's Liberty views (965 at each corner) is within 0.5 ps of
  release 1.2's, and no pin capacitance changed. The touched nets lie inside the pair stage,
  far from the ports.
- The changed masks are Metal1 to Metal4 and Via1 to Via3 at both levels, with their fill.
  Every base mask (Activ, GatPoly, the implants, Cont, NWell and the Activ fill among them)
  and Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and TopVia2 are unchanged
  (``make check-masks``). The hand-off manifest lists the changed masks with
  ``HANDOFF_MASKS=1``.
- The spare maps carry two more columns, the release that used a spare and the net that it
  drives. Release 1.3 uses four spares of the partition's island i24 and two of the top's.

Views of release 1.4
--------------------

Release 1.4 is a new run of the whole flow from the RTL, with spare islands added to both
routed levels (specification, Releases), so every view is new: cells and wires are placed
and routed anew, and none of the earlier releases' views or SPEF apply. The outlines and pin
orders are the frozen ones: the floorplan checks of run R7 found the partition's 243 signal
pins in the frozen order on its east edge and the top's outline and pins at their targets.
Its hand-off is run R7's (commit 910a4fa), written with ``HANDOFF_ACCEPT_TOOL_OPEN=1``, since
the partition's sign-off says PASS and the top's says OPEN on the ``tool:`` rows of the
notch-edge density windows alone (run record Release 1.4 sign-off). Its manifest names both
verdicts and each open row, and both LEF abstracts passed their read-back check.

- The spare maps list 512 spares in 32 islands of the partition and 640 in 40 islands of the
  top, none used. An island's two flops stand side by side on its own clock buffer.
- ``scan_en`` is now timed in mode ``shift`` at both levels, and the partition's views carry
  its setup and hold arcs: the top reads +16.267 ns of setup at ``u_part0/scan_en`` and
  +6.041 ns of hold at ``u_part1/scan_en`` at the slow corner. The hand-off SDC of mode
  ``shift`` give ``scan_en`` the port budget of 25% of the 40 ns shift cycle against
  ``core_clk``, and bound its paths into the top's ``reg_clk`` registers to 30 ns.
- The top's port comparison (``srb_top/port_compare.txt``) sets each port's slack through the
  views beside sign-off's.

Fill and density
----------------

Release 1.0 carries no metal or Activ fill. ``make part-fill`` and ``make top-fill`` add it
to each level's final GDS as ``6_final_fill.gds``, in the level's top cell on the kit's fill
datatype (22): Activ, Metal1 to Metal5 and TopMetal1 at both levels, and TopMetal2 at the top.
A cell keeps fill out of its outline on the layers that it draws (standard cells Activ and
Metal1, SRAMs Activ to Metal4, the partition copies Activ to TopMetal1). Filler cells keep out
Activ only, so Metal1 fill also lies between their rails. Fill keeps 0.8 um from the level's
own Metal1 to Metal5 and the kit's distances elsewhere. The top fills only inside its L, and
the notch stays empty. The top's filled GDS holds the partition's filled GDS, and its L is
drawn on prBoundary (189/0), which the kit's density deck takes as the chip area. GatPoly is
not filled.

The chip must keep its own fill out of the block's outline and may fill the notch. The kit's
800 um density windows that cross the notch's edge are the chip's to judge with the notch's
content in place. Over their part inside the L every such window already meets the kit's
25% minimum (``make top-density-windows``).

Run F2 filled release 1.1's ECO levels (run E1's databases). The kit's density deck passes
the top on every global rule. The partition passes every rule but TM2.c, since its TopMetal2
belongs to the top, and from run G1 on its own sign-off no longer runs the deck:

.. list-table::
   :header-rows: 1

   * - Layer
     - Rule
     - ``srb_part``
     - ``srb_top``, over the L
     - ``srb_top`` windows over the L
   * - Activ
     - 35 to 55%, windows 25 to 65%
     - 36.91%
     - 35.91%
     - 29.68 to 37.95%
   * - GatPoly
     - at least 15%
     - 18.90%
     - 19.91%
     - 17.42 to 30.27%
   * - Metal1 to Metal5
     - 35 to 60%, windows 25 to 75%
     - 39.56, 36.22, 40.25, 47.50, 53.27%
     - 41.13, 37.55, 40.82, 47.55, 52.53%
     - 29.57 to 58.83%
   * - TopMetal1, TopMetal2
     - 25 to 70%
     - 35.04%, none
     - 37.49, 55.54%
     - 34.45 to 56.00%

The deck still flags the windows that cross the notch's edge (AFil.g2 and M1Fil.h to
M5Fil.h), since it measures each against its whole area with the notch counted empty. Its
own markers give those windows' density over their part inside the L, 29.68% or more. No
maximum density is broken at either level, filled or not (runs D1 and F2).

The partition's fill is therefore judged in the top's density run, with the four copies in
place. Each of the deck's 800 um windows that meets the L overlaps a footprint: 23 lie wholly
inside the L, where the deck decides them, and 16 cross the notch's edge, where
``make top-density-windows`` judges them over their part inside the L. No part of a
footprint lies outside every window on the L (run F4). The pending rows for ``AFil.g2`` and
``M*Fil.h`` hold whole rules, so the 25% window minimum is enforced in every window by
``make top-density-windows`` and not by the top's verdict. The deck still decides the window
maximums inside the L. Over ``u_part1`` in the filled top of run R2 (run F4), which run R3
repeated line for line:

.. list-table::
   :header-rows: 1

   * - Layer
     - Over the footprint
     - Lowest window
     - Highest window
     - Window rule
   * - Activ
     - 36.86%
     - 33.37%
     - 37.95%
     - 25 to 65%
   * - GatPoly
     - 18.90%
     - 17.96%
     - 24.44%
     - none (global at least 15%)
   * - Metal1
     - 39.52%
     - 36.85%
     - 42.68%
     - 25 to 75%
   * - Metal2
     - 36.22%
     - 29.57%
     - 42.89%
     - 25 to 75%
   * - Metal3
     - 40.25%
     - 31.62%
     - 47.27%
     - 25 to 75%
   * - Metal4
     - 47.50%
     - 39.07%
     - 54.09%
     - 25 to 75%
   * - Metal5
     - 53.27%
     - 41.87%
     - 58.83%
     - 25 to 75%
   * - TopMetal1
     - 35.05%
     - 34.56%
     - 42.01%
     - none (global 25 to 70%)
   * - TopMetal2
     - 54.90%
     - 52.70%
     - 55.81%
     - none (global 25 to 70%)

A window on the notch's edge is given over its part inside the L. The other copies differ
only on TopMetal1 (35.04%) and TopMetal2 (55.92 to 56.17%), where the top's straps over them
differ. ``make top-footprint-density`` lists these figures for every copy. Like the deck, it
samples windows on a 400 um step, so an 800 um area between two grid positions is judged by
neither.

Fill adds capacitance that sign-off did not see. Modelled as grounded wires, an upper bound
for floating fill in timing that counts coupling as ground capacitance, release 1.1's fill
costs the partition's worst setup path 0.037 ns (+0.211 to +0.174 ns in the flow's own
timing) and the top's 0.142 ns (+0.474 to +0.332 ns, ``rd_ready`` into the readout FIFO).
Hold slack rises or stays within 0.001 ns. These figures are from ``make fill-timing`` on
run R2's build, with the flow's timing and the kit's Liberty (revision 0.1.4); release 1.0's
lighter Metal1 fill of run F1 cost 0.036 and 0.134 ns.

The hand-off SPEF and Liberty views (``make handoff``) are extracted from each level's final
database, which holds no fill, so neither carries release 1.1's metal fill. Flat timing with
both levels' fill in the extraction, modelled as above, is ``make flat-fill-timing``. In run
F3 on run R2's build, the extraction without fill gives sign-off's flat figures exactly, and
fill costs the worst flat setup slack 0.036 ns (+0.211 to +0.175 ns, func at the slow corner,
the lookup SRAM's read data into ``capture_half_q[6]_reg``) and the worst flat hold slack
0.0002 ns (+0.0720 to +0.0718 ns at the fast corner). Shift-mode setup loses up to 0.204 ns
and keeps more than 6.9 ns. Every flat slack with fill stays above the project's 0.05 ns
aim. Port paths are judged at each level's sign-off, not flat. Among them the input
``rd_ready`` loses 0.144 ns to fill and keeps +0.338 ns, and the shift-mode hold from
``reg_rst_n`` into the register port's reset synchronizer reads +0.047 ns flat with or
without fill, under the aim but met.

Cell definitions
----------------

Both levels' GDS define the kit's standard cells, the SRAMs with their subcells and the via
cells under their kit names, and the top's GDS holds the partition's. Release 1.1's streams
keep one definition of each cell, the first that the stream reads:

.. list-table::
   :header-rows: 1

   * - Cells
     - Definition kept
   * - Standard cells, at both levels
     - the kit's ``sg13g2_stdcell.gds``
   * - The 36 subcells that both SRAM macros share (``RSC_IHPSG13_*`` and others)
     - the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist.gds``, whose geometry equals the 2P file's
       (its labels differ in text alignment only)
   * - Vias at the top that the partition also uses
     - the top's own, written from its DEF with the same names and shapes

The only repeated shapes left are the kit's own, 506 in 40 standard cells of the partition
and 560 in 42 at the top, and two wire patches drawn twice in the top's routed database. A
chip GDS that reads the kit's files beside the block's will meet the same names, and its tool
should keep one definition of each. Release 1.0's stream, kept as released, adds a later
file's copy to a cell already defined, which in run R2's GDS of release 1.1 left 5,949
repeated shapes at the top and 2,063 in the partition. Release 1.0's delivered GDS are
streamed that way (run record Release 1.1 streams and the partition's density rules, run G1).

Spare cells and metal-only fixes
--------------------------------

Release 1.2 adds islands of spare cells to both levels, so that a logic fix can be made in
the metal and via layers alone (specification, Spare cells). Each island holds two NAND2,
two NOR2, two inverters, an AOI21, an OAI21, a MUX2, an XNOR2, a buffer, two scan flops
with reset, a tie-high and a tie-low cell. Every logic cell lies within 150 um of an
island's centre, but in a waived corner at the partition's ports (section Open items and
estimates). Every spare input is tied inactive and every output is open. The island's two
flops have a clock leaf of their own, a buffer fed from a nearby net of the clock tree, so
a fix never edits the tree. At the top the islands near the register port are clocked by
``reg_clk`` and the others by ``core_clk``.

The islands stand only in the partition's logic band and the strip beside its histograms,
and in the top's spine and block T, never in the channels or the notch. They displace fill
alone. Outline, pins, layers and supply taps stay those of release 1.1, and
``make check-spare-lef`` requires the partition's LEF to equal release 1.1's, since the
top's database holds that abstract. The partition's spares appear in every copy under its
instance name (``u_part0/spare_i03_flop_0``), and the partition's map gives their places in
the partition's own coordinates, which ``u_part1`` mirrors. Each level's hand-off carries
its spare map (``srb_part_spare_map.tsv``, ``srb_top_spare_map.tsv``), which the manifest
names, with one tab-separated row for each spare:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``instance``, ``cell``, ``island``
     - ``spare_iNN_<kind>``, the kit's cell, ``iNN``
   * - ``x_um``, ``y_um``
     - Lower-left corner in the level's own coordinates
   * - ``tie_nets``
     - The nets on its inputs (its island's tie nets, or the tree net that a clock buffer
       joins), and for a tie cell the net that it drives
   * - ``clock_net``
     - A flop's clock net (``spare_iNN_clk``), otherwise ``-``
   * - ``release``
     - The release whose metal-only fix used the spare (``1.3``), ``-`` while it is free
   * - ``net``
     - The net that a used spare's output drives, ``-`` while it is free

Release 1.2's maps have the first seven columns alone. A map that marks used spares, as
``scripts/mark_spares.py`` writes it for a metal-only fix, has all nine, and the header names
them. For a used spare ``tie_nets`` lists the island's tie nets still on its inputs, or ``-``
if none is left.

The chip team asks for a metal-only fix with the change as edits to the level's netlist or
as a diff of the RTL, and names the spare cells that it expects to use if it has chosen
them. ``scripts/nearest_spares.py`` lists the nearest free spares of given cells around a
point or an instance, and never a spare that the map lists as used. We return the level's
fixed GDS, in which only metal and via layers differ from the delivered one, with new
views and SPEF (section Hand-off views), and the level's sign-off run, whose ``[frozen]``
check keeps ``base_layers``, pins and outline. A fix in the partition changes all four
copies, which share one layout, and the top's GDS is streamed again around it. A fix that needs a cell kind that no island holds, more spares
than lie within reach, or a change of a clock tree needs new base layers.

Open items and estimates
------------------------

- Release 1.0: nothing of sign-off is open. Both levels passed in run S7 and again with
  ``signoff run --release`` on the hand-off commit.
- Release 1.1's partition is signed off, and its top is not. In run R3 the partition ended
  SIGNOFF PASS and passed ``signoff run --release``. The top ended SIGNOFF OPEN on three
  ``tool:`` rows alone, ``frozen`` (``make check-top-kept`` stands in) and the density
  windows on the notch's edge (``make top-density-windows`` stands in), and its
  ``--release`` fails on them alone (run record Release 1.1 sign-off, run R3).
- The delivered GDS of release 1.0 holds filler cells but no metal or Activ fill, and falls
  short of the kit's density minima on Metal1 to TopMetal1 at both levels (run D1). Release
  1.1's GDS are filled (section Fill and density).
- Release 1.0's GDS of both levels hold repeated shapes, exact copies that change no
  geometry, in the cells that two of the streamed files define (section Cell definitions).
- Release 1.2's partition is signed off, and its top is not. In run R4 the partition ended
  SIGNOFF PASS and passed ``signoff run --release``. The top ended SIGNOFF OPEN on the
  ``tool:`` rows of the density windows on the notch's edge alone (``make
  top-density-windows`` stands in), and its ``--release`` fails on them alone (run record
  Release 1.2 sign-off, run R4).
- Release 1.2 waives the partition's port corner (x 1500 to 1620 um, y 190 to 310 um)
  from the spare spread rule, since its rows are 98.5% full and an island planned near them
  cannot keep its cells close. Its logic is reported by count and farthest distance from an
  island in ``make check-spares-part`` and in the release run record.
- Release 1.4's partition is signed off, and its top is not. In run R7 the partition ended
  SIGNOFF PASS and passed ``signoff run --release``. The top ended SIGNOFF OPEN on the
  ``tool:`` rows of the density windows on the notch's edge alone (``make
  top-density-windows`` stands in), and its ``--release`` fails on them alone (run record
  Release 1.4 sign-off, run R7).
- Release 1.4's flat timing reads a worst hold of +0.034 ns at the fast corner, above zero
  and below the project's aim of 0.05 ns, on a scan path inside ``u_part0``.
- Power is the mean over the workload's acquisition window, which is the peak workload. The
  activity comes from a simulation without cell delays, so glitch power is left out of it
  and of the IR and current-density figures at 1.25 x.
- The SRAM timing views are the kit's own. The Liberty views of the block are timing models
  of ports only, so a chip-level flat timing run needs the netlists and SPEF of both levels.
- The signoff command times with the platform's cell Liberty (revision 0.1.3); the views
  were written with the kit's (0.1.4), whose cells are slower. The numbers in the hand-off
  SDC rest on 0.1.3, as sign-off's budgets do. The partition's shift-mode hold from
  ``core_rst_n`` into its reset synchronizer reads +0.035 ns at sign-off and -0.001 ns in
  the flow's timing with 0.1.4 (run F1). It is a port path, held to the shift SDC's 25%
  budget.
