Release 1.4 sign-off (trial N1, runs R6 and R7)
===============================================

Release 1.4 mends three faults of release 1.3 (specification, Releases): the register port's
front end, which let a stale acknowledge complete the next access after a core reset; the
pair stage, which could judge a pair's two singles against two sets of thresholds; and mode
``shift``, whose case analysis left ``scan_en`` untimed. Two of them need new registers in
both levels, so release 1.4 is a new run of the whole flow from ``rtl/``, with spare islands
added to both routed levels as in release 1.2. Every run below used ``THREADS=8`` and signoff
1.6d.

The two new tests on release 1.3's RTL
--------------------------------------

Release 1.3's RTL is ``rtl/`` at commit 41de5e0, with release 1.1's and 1.3's patches applied.
In a scratch clone of release 1.4's tree with that ``rtl/`` put back, outside the repository,
``signoff run --only bench`` of both spare configurations failed on the combined run of the two
new tests (``+test=ack_across_reset,threshold_switch``, seed 1) and passed every other run::

    BENCH FAIL at 40342.530 ns: 0x004 after its write held across the reset to edge 4 is 0x22e0162, expected 0x0
    BENCH FAIL at 42582.540 ns: reg_ack rose 1 reg_clk edges after the capture
    BENCH FAIL at 42662.530 ns: read of 0x004 after lowering at edge 5 is 0x53524203, expected 0x0

The first line is the held write performed a second time after the reset, the third the
``ID`` value returned for the next read. Since the run stops at its first test's failures,
``test=threshold_switch`` was then run alone with the same bench binary at seeds 1 to 3. Each
counted pairs that both sets of thresholds reject, 15, 15 and 17 of 1,024::

    BENCH FAIL at 1097142.530 ns: COUNTED after the threshold switches is 0xf, expected 0x0
    BENCH FAIL at 1097582.530 ns: REJECTED after the threshold switches is 0x3f1, expected 0x400

On release 1.4's RTL both tests pass in both benches (R7 below).

Hand trial N1
-------------

N1 built both levels by make from commit 005fb7d (the repaired RTL and the first form of the
shift SDC) in the working tree's build folder: the partition's flow to GDS and views in
36 min (19:33 to 20:09), the top's in 19 min. The flow's last timing read setup +0.052 ns
and hold +0.075 ns in the partition, and +0.503 ns and +0.068 ns at the top. ``signoff run
--only`` of the timing checks on those databases gave setup +0.312 ns and hold +0.096 ns in
the partition, and +0.687 ns and +0.062 ns at the top, but failed two of the top's checks::

    FAIL  constrained  18 of 19 items passed
        fail crossings/shift: core_clk to reg_clk: no bound on the paths to u_reg_port/ack_meta_q_reg/SCE,
        u_reg_port/ack_sync_q_reg/SCE and 87 more; reg_clk to core_clk: no bound on the paths to
        g_config_stage[0].u_stage/pipe_q[0]_reg/SCE, ... and 2739 more
    FAIL  exceptions   2 of 3 items passed
        fail paths: 2 of 26 exceptions match no path in any mode: set_false_path at
        constraints/srb_top_shift.sdc:93, set_false_path at constraints/srb_top_shift.sdc:94

Once ``scan_en`` is free in mode ``shift``, its input delay is given against ``core_clk``, so
its paths into the 89 ``reg_clk`` registers cross clocks and had no bound, and the two false
paths through the port that had cut that crossing matched nothing. Commit e532267 times
``scan_en`` against ``core_clk`` alone, bounds its paths into ``reg_clk`` registers by a
``set_max_delay`` of 30 ns (the 40 ns shift cycle less the 25% port budget) and removes the
false paths that matched no path, in both modes. The same checks then passed on N1's top.

Release run R6
--------------

R6 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit e532267 with
an empty build folder, from 21:22:50 to 23:17:41 (1 h 55 min). Its routed partition
(``build/srb_part/6_final.odb``) equals N1's byte for byte, since the removed false paths had
matched nothing. It failed on one check of the partition::

    FAIL  srb_part_spare  SIGNOFF FAIL srb_part_spare (not signed off): 29 passed; failed: clocks
        fail slew/func/typ_1p20V_25C: 202.5 ps (at most 150), spare_i18_flop_1/CLK; 2 of 1686 pins over
    FAIL  srb_top_spare   SIGNOFF FAIL srb_top_spare (not signed off): 29 passed; failed: levels; open: drc

The top failed ``levels`` on the partition's verdict alone, and its ``drc`` was open on the
notch-edge density rows below. Every own check passed. The spare plan had put island 18's two
flops where runs of free rows were left, at (768.96, 272.16) and (1419.36, 589.68) um, 650 um
apart and 473 and 495 um from the island's centre, and its clock buffer on the tree net
nearest their midpoint, over 330 um from each. A timing session on R6's partition at the
typical corner read 193 and 204 ps at those two clock pins; the next worst spare flops, of
island 10, read 89 ps, and the flops of island 31, side by side 305 um from their buffer,
61 ps. At the top, island 6's flops stand side by side 544 um from their buffer, and sign-off
read 94.7 ps there.

Commit 910a4fa puts an island's second flop in the free place nearest its first, and makes the
plan fail if a clock buffer stands over 600 um from a flop that it clocks. On R6's own inputs
the plan then put every partition flop within 312 um of its buffer. With the bound at 400 um
the plan failed on the top's island 6 (539.2 um), which shows that it stops.

Release run R7
--------------

R7 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 910a4fa,
from 02:18:10 to 03:23:36 (1 h 5 min). Its build folder was a copy of R6's without R6's
sign-off outputs. The stages' stamps hash their inputs' content, so make reused R6's
partition and top flows, whose inputs are the same at e532267 and 910a4fa, and ran the spare
stages of both levels, everything after them, and all of sign-off again.

::

    # make signoff, release 1.4, commit 910a4fa, THREADS=8
    pass  build_part
    pass  build_part_spare
    pass  srb_part_spare  SIGNOFF PASS srb_part_spare: 30 passed; not applicable: rebuilt, levels, faults, record
    pass  build_top
    pass  build_top_spare
    FAIL  srb_top_spare  SIGNOFF OPEN srb_top_spare (not signed off): 30 passed; open: drc; not applicable: rebuilt, faults, record
    pass  scanflush_part
    pass  scanflush_top
    pass  flat_timing
    pass  clock_report
    pass  flat_timing_cases
    pass  spare_cases
    pass  current_density_part
    pass  current_density_top
    pass  merged_grid
    pass  floorplan_part
    pass  floorplan_top
    pass  power_sources
    pass  xreset
    pass  density_windows_top
    pass  gds_cells
    pass  spares_part
    pass  spares_top
    pass  spare_lef
    pass  spares_used
    pass  pictures
    SIGNOFF SUMMARY FAIL

- ``srb_part_spare`` ended SIGNOFF PASS with 30 checks passed. Its worst clock-pin slew at the
  typical corner is 74.5 ps, on a register of the logic; island 18's buffer now stands 87.6 um
  from its farther flop.
- ``srb_top_spare`` ended SIGNOFF OPEN on ``drc`` alone, and within it on the ``tool:`` rows of
  the density windows on the notch's edge: ``AFil.g2`` (7 windows) and ``M1Fil.h`` to
  ``M5Fil.h`` (6 or 7 each), 39 markers, the same windows as in releases 1.1 and 1.2. The rows
  were tried again here and fail as before. ``levels``, ``frozen``, ``goals``, ``equiv``,
  ``crossings`` and ``lvs`` passed. This is the outcome that the release allows, and
  ``SIGNOFF SUMMARY FAIL`` comes from that verdict alone. ``make top-density-windows`` judged
  every window over its part inside the L: Activ 30.01 to 38.07%, Metal1 36.85 to 43.45%,
  Metal2 to Metal5 29.57 to 58.80%.
- Every one of the 20 own checks passed.

Stage times: the partition's spare stage 329 s, final stage 28 s, stream 4 s, three views
15 s and fill 27 s, then its sign-off 9 min (``drc`` 552 s); the top's spare stage 286 s,
final stage 35 s, stream 4 s and fill 66 s, then its sign-off 27 min (``drc`` 1,610 s); the
own checks 16 min.

Figures
-------

Setup is at the slow corner and hold the worst over both modes and all corners, as sign-off
reports them; power, IR drop and density as in the README's table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, R7
     - Top, R7
   * - Verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF OPEN on ``drc`` (``tool:`` rows), 30 passed
   * - Spare stage: cells added, removed, moved; nets rerouted
     - 512, 0, 0; 289
     - 640, 0, 0; 296
   * - Islands; farthest logic cell from an island
     - 32; 139.1 um outside the waived port corner
     - 40; 139.1 um
   * - Synthesized cells; placed cells; cell area
     - 11,522; 15,642; 257,578 um2
     - 8,877; 15,794; 320,735 um2
   * - Wire length, vias
     - 948,198 um, 106,326
     - 1,519,114 um, 112,999
   * - Setup, slow corner
     - +0.310 ns
     - +0.707 ns
   * - Hold, worst
     - +0.055 ns (shift, fast)
     - +0.069 ns (shift, fast)
   * - Clock skew; worst clock-pin slew at typical
     - 0.480 ns; 74.5 ps
     - 0.388 ns; 107.0 ps (``spare_i06_flop_1``)
   * - Flat timing, worst over modes and corners
     -
     - setup +0.268 ns (func, slow), hold +0.034 ns (func and shift, fast)
   * - Power at the peak workload
     - 23.84 mW
     - 109.62 mW
   * - Static IR drop at that power
     - 0.241%
     - 0.310%
   * - Merged upper grid at 1.25 x
     - worst copy 0.766% (``u_part1``, VDD)
     - upper grid 0.465% (VDD) and 0.471% (VSS)
   * - Current density at 1.25 x
     - 41.70% of the DC limit
     - 25.04%
   * - Line and branch coverage
     - 100% (380 of 380) and 99.3% (139 of 140)
     - 99.1% (662 of 668) and 98.6% (285 of 289)
   * - Mutants caught (design's bench; all and control)
     - 28 of 30 and 20 of 20
     - 27 of 30 and 19 of 20

The flat timing's worst hold, +0.034 ns, is inside ``u_part0`` from
``u_interp/result_single_q[14]_reg`` to the scan input of ``axial_limit_q[0]_reg`` at the fast
corner. It is above zero and below the aim of 0.05 ns; the partition alone reads +0.055 ns as
its worst hold. The partition's clock skew is that of its spare flops, whose clock leaves are
their own, as in release 1.2.

Of the lines that the top's coverage misses, two are in the register port: the wait in state
``RELEASE`` for the core's acknowledge to fall (``srb_reg_port.v`` line 93), which at 25 and
103 MHz has always fallen two ``reg_clk`` edges before, and the state machine's ``default``
branch. The mutants that survive are those of the verification plan's table and its one miss.

scan_en in mode shift
---------------------

The worst slack of the paths that start at ``scan_en``, from sign-off's own timing of mode
``shift`` in R7 (its endpoint lists, read, not timed again):

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Setup
     - Hold
     - Endpoints
   * - Partition, slow
     - +23.206 ns at ``u_lookup/u_gate_capture/u_cell/SCE``
     - +2.028 ns at ``u_interp/u_offset_y/operand_q[2]_reg/SCE``
     - 1,639
   * - Partition, fast
     - +27.404 ns
     - +0.645 ns
     - 1,639
   * - Top, slow
     - +11.258 ns at ``u_reg_port/capture_addr[3]_reg/SCE`` (the 30 ns bound into ``reg_clk``)
     - +3.150 ns at ``u_fifo/g_entry[12].word_q[61]_reg/SCE``
     - 2,830
   * - Top, fast
     - +16.511 ns
     - +1.161 ns
     - 2,830

At the top the 2,830 endpoints are every scan enable and clock-gate test enable of the top's
own cells and the ``scan_en`` pins of the four partitions, whose views time it on: setup
+16.267 ns (``u_part0``) and hold +6.041 ns (``u_part1``) at the slow corner.

After sign-off
--------------

In R7's clone, each at ``THREADS=8`` or ``-j 8`` unless named:

- ``signoff run signoff/srb_part_spare.toml --release -j 4``, in a folder of its own: SIGNOFF
  PASS, 31 passed (``record`` among them).
- ``signoff run signoff/srb_top_spare.toml --release -j 8``, in a folder of its own: SIGNOFF
  FAIL, 31 passed, failed on ``drc`` alone, on the same six notch-edge density rows (``drc``
  1,736 s). ``--release`` takes no pending row, so the top's OPEN becomes a failure there, as
  in releases 1.1 and 1.2.
- ``make handoff HANDOFF_ACCEPT_TOOL_OPEN=1`` wrote both levels' views from the signed-off
  databases. Its manifest names the partition's PASS, the top's OPEN and the six open rows,
  both LEF abstracts passed their read-back check, and the spare maps list 512 and 640 spares,
  none used. The manifest marks the commit dirty for ``runs/signoff.csv``, which the
  ``--record`` run had rewritten with R7's figures.
- ``make power-reports``::

      level     rail  power_mW current_mA scaled_mA  drop_% scaled_% budget_%  worst density, scaled
      srb_part_spare VDD     23.838    19.8649   24.8311  0.2407   0.3008      0.5  41.70% Metal1
      srb_part_spare VSS     23.838    19.8649   24.8311  0.0530   0.0663      0.5  26.95% Metal1
      srb_top_spare VDD    109.618    91.3486  114.1858  0.3098   0.3873      1.5  25.04% Metal1
      srb_top_spare VSS    109.618    91.3486  114.1858  0.3073   0.3842      1.5  19.82% Metal1
      rail   grid_% share_% worst copy  total_% limit_%  worst density
      VDD    0.4650     1.5 u_part1      0.7658       2  7.71% TopMetal1 (top)
      VSS    0.4707     1.5 u_part1      0.5369       2  7.26% TopMetal1 (top)

Stricter antenna deck
~~~~~~~~~~~~~~~~~~~~~

Both levels are routed anew, so the stricter antenna deck (the kit's antenna deck counting
a diode only where it protects the gate, as in release 1.2's record) was run by hand with
KLayout on R7's filled GDS of both levels, the top's with the filled spare partitions in
place::

    klayout -b -r strict.drc -rd input=GDS -rd topcell=TOP -rd report=TOP.lyrdb

    srb_part  8 markers, 4 min 40 s, 1.4 GB
    srb_top   the same 8 markers in srb_part, none in the top's own cells, 8 min 40 s

The eight markers are one net seen at two gate shapes and four layers (``Ant.b`` from Metal4
to TopMetal2, a cumulative ratio): gates at x 268.5 um, y 187 to 190 um, inside the grid SRAM
``u_lookup/u_bank_even/u_macro``, 0.4 um from its input pin ``A_DIN[22]`` (net
``u_lookup/u_bank_even/net3285``), with a cumulative ratio of 200.37 against 200, most of it
the routed Metal3 (178.3). The sign-off command's notes on closing say that a ratio up to 220
on this deck may stand; sign-off's ``antenna`` and ``drc`` checks passed both
levels. It is listed as a known weakness. The run is not part of ``make signoff``.

The bench's acquisition window now runs from 845,233 to 1,004,279 ns, against 1.1e6 to
1.259e6 ns in release 1.2: ``reg_ack`` falls sooner after ``reg_req`` falls, so the bench's
set-up accesses end sooner, and the power window follows it. The capture-to-acknowledge
latency is unchanged.

The pictures ``runs/images/srb_part_1_4_final.png`` and ``runs/images/srb_top_1_4_final.png``
are R7's ``pictures`` step, of both levels' final GDS before fill.

Not run
-------

- No full ``make signoff`` from an empty build folder at commit 910a4fa: R7 reused R6's
  partition and top flows by their stamps, and R6's came from an empty folder.
- Release 1.3's release run was never made; its hand trial H1 stays its only record.
