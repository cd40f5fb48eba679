Runs of make signoff
====================

``make signoff`` builds both levels to GDS, runs ``signoff`` on the partition and then on
the top, and runs the project's own checks beside them. Its summary is
``build/signoff/summary.txt``.

S1
--

Commit 97c9d6c, ``THREADS=4``, on the build folder of the working session (so the
partition's stages were already up to date and only the top was routed). The whole run
took about 80 minutes. The summary::

    pass  build
    pass  srb_part  SIGNOFF PASS srb_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    FAIL  srb_top  SIGNOFF FAIL srb_top (not signed off): 26 passed; failed: slack, clocks, electrical, record; open: mutants; not applicable: frozen, rebuilt, faults
    pass  scanflush_part
    pass  scanflush_top
    FAIL  flat_timing  (see build/signoff/flat_timing.log)
    pass  flat_timing_cases
    pass  current_density_part
    pass  current_density_top
    pass  merged_grid
    pass  floorplan_part
    pass  floorplan_top
    pass  power_sources
    pass  xreset
    SIGNOFF SUMMARY FAIL

The top's misses are in ``top_signoff.rst`` (T06). Flat timing failed on the same two
paths that the top's own sign-off failed, each worse when timed flat:

.. list-table::
   :header-rows: 1

   * - Path
     - Top sign-off, partition as its views
     - Flat, every copy with its own parasitics
   * - ``u_reg_core/cfg_addr[7]_reg`` to ``u_reg_core/read_data[11]_reg``, setup, slow
     - -0.279 ns
     - -0.403 ns
   * - ``u_part0`` drain valid to ``u_sum_south/sum_valid_reg``, hold, fast
     - -0.001 ns
     - -0.109 ns

The hold difference lies in the partition's output arc: its fast view gives the drain
valid 0.11 ns later than the flat netlist does. The top's repair stage now repairs hold
with 0.15 ns of margin for that reason. Shift mode passed flat at the slow corner, and the
three negative cases of the flat check failed as they must.

The project's other checks, from their reports:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Current density at 1.25 x peak, partition alone
     - worst 31.2% of the DC limit (VDD, Metal1 rail)
   * - Current density at 1.25 x peak, top alone
     - worst 22.2% (VDD, Metal1 rail)
   * - Merged upper grid, drop at 1.25 x peak
     - 0.209% on the upper grid (share 1.5%); worst copy with its own drop 0.652%
       (``u_part1``, VDD; limit 2%)
   * - Merged upper grid, current density
     - worst 3.4% of the DC limit (VDD, TopVia1 in ``u_part0``); the partitions' own
       TopMetal1 straps at most 1.15%
   * - TopMetal2 spacing on the top's final database
     - 97 shapes, no pair closer than 5 um over a 50 um run
   * - Scan targets on the top's final database
     - 5 chains, 2,802 flops, 16 partition chains each used once, 16 lockup latches,
       own flops 678, 678, 678 and 679 in chains 1 to 4

The merged-grid figures come from both levels' sign-off currents, which sign-off computes
at the typical corner with the workload's activity.

After S1
--------

The top's later sign-off runs, T07 and T08, were started by hand on the databases of the
new repair stage (``signoff run signoff/srb_top.toml`` whole), with the partition's PASS of
S1 in ``build/signoff/srb_part``. Their records are in ``top_signoff.rst``. Flat timing was
run again on T08. The current-density and merged-grid checks were not run again on T07 or
T08, so their figures are those of S1 (T06).


S2
--

The working tree of commit a984d13 (its summary names the commit it started from, 973f503,
with the changes that a984d13 then committed), ``THREADS=4``, ``SIGNOFF_FLAGS=--record``, on
the build folder of the working session: the partition was up to date from S1, and the top
had been repaired and routed again by the new repair stage (T09). The whole run took about
45 minutes. The summary::

    pass  build
    pass  srb_part  SIGNOFF PASS srb_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    pass  srb_top  SIGNOFF PASS srb_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    pass  scanflush_part
    pass  scanflush_top
    FAIL  flat_timing  (see build/signoff/flat_timing.log)
    pass  flat_timing_cases
    pass  current_density_part
    pass  current_density_top
    pass  merged_grid
    pass  floorplan_part
    pass  floorplan_top
    pass  power_sources
    pass  xreset
    pass  pictures
    SIGNOFF SUMMARY FAIL

Both levels passed sign-off; ``record`` is not applicable in a run that writes the figures,
which are in ``runs/signoff.csv``. Flat timing failed on one path only, inside the partition
copies: func slow setup -0.018 ns from ``u_hist/hit_q[1]`` to ``queue_count_q[42]`` (4
endpoints); func fast, shift slow and shift fast passed, with hold at least +0.045 ns. The
cause is the kit Liberty's revision, not the hierarchy (``top_signoff.rst``, T09).

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Current density at 1.25 x peak, partition alone
     - worst 31.2% of the DC limit (VDD, Metal1 rail)
   * - Current density at 1.25 x peak, top alone
     - worst 26.9% of the DC limit (VDD, Metal1 pin of a delay cell)
   * - Merged upper grid, IR drop at 1.25 x peak
     - upper grid 0.209% (VDD) and 0.209% (VSS); worst copy with its own drop 0.652%
       (``u_part1``, VDD; limit 2%)
   * - Merged upper grid, current density
     - worst 3.4% of the DC limit (VDD, TopVia1 in ``u_part0``)
   * - TopMetal2 spacing on the top's final database
     - 97 shapes, no pair closer than 5 um over a 50 um run
   * - Scan targets on the top's final database
     - 5 chains of 89, 2,386, 2,386, 2,386 and 2,383 flops, 16 partition chains each used
       once, 16 lockup latches, own flops 678, 678, 678 and 679 in chains 1 to 4
   * - Scan flush of both final netlists
     - every chain returned its pattern

S3
--

Commit 1ddc6c4, ``THREADS=4``, ``SIGNOFF_FLAGS=--record``. The partition (P05) and the top
(T10) had been built to GDS from that commit's flow in a second checkout, and their build
folders were copied into this one, where the build step found them up to date (it only wrote
the top's GDS again, since that stamp holds the checkout's absolute path). The run took about
55 minutes. The summary::

    pass  build
    pass  srb_part  SIGNOFF PASS srb_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    pass  srb_top  SIGNOFF PASS srb_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    pass  scanflush_part
    pass  scanflush_top
    FAIL  flat_timing  (see build/signoff/flat_timing.log)
    pass  flat_timing_cases
    pass  current_density_part
    pass  current_density_top
    pass  merged_grid
    pass  floorplan_part
    pass  floorplan_top
    pass  power_sources
    pass  xreset
    pass  pictures
    SIGNOFF SUMMARY FAIL

Flat timing failed at func slow only: setup -0.140 ns at ``u_sum_final/sum_data[37]_reg/D``
from ``g_sum_stage.u_stage/pipe_q[35]_reg`` (2 endpoints), a path of the top's own
(``top_signoff.rst``, T10). The partition path of S2 passed. Func fast, shift slow and shift
fast passed, with hold at least +0.021 ns (``u_fifo/rd_data[37]`` at the fast corner).

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Current density at 1.25 x peak, partition alone
     - worst 31.2% of the DC limit (VDD, Metal1 rail)
   * - Current density at 1.25 x peak, top alone
     - worst 24.1% of the DC limit
   * - Merged upper grid, IR drop at 1.25 x peak
     - upper grid 0.208% (VDD) and 0.209% (VSS); worst copy with its own drop 0.651%
       (``u_part1``, VDD; limit 2%)
   * - Merged upper grid, current density
     - worst 3.4% of the DC limit (VDD, TopVia1 in ``u_part0``)
   * - TopMetal2 spacing on the top's final database
     - 97 shapes, no pair closer than 5 um over a 50 um run
   * - Scan targets and flush
     - 5 chains of 89, 2,386, 2,386, 2,386 and 2,383 flops, 16 lockup latches; every chain
       of both final netlists returned its pattern

After S3
--------

T11 changed only the top's repair and final stages, so its sign-off was run by hand, whole
(``signoff run signoff/srb_top.toml --record``), with the partition's PASS of S3 in
``build/signoff/srb_part``, and the top's checks of the project's own by their make targets:
flat timing PASS (setup +0.015 ns, hold +0.011 ns), current density of the top 24.7%, merged
grid PASS (0.208%, worst copy 0.651%, 3.4% of the DC limit), floorplan and scan targets with
TopMetal2 spacing PASS, scan flush of the top's netlist PASS. The partition's checks of S3
stand unchanged. ``make signoff`` itself was not run again on commit 95508b4.
