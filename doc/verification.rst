Verification plan
=================

The reference model and the testbench follow the interface specification. The model
(``tb/srb_model.sv``) computes every count bit for bit from the events, grids and
thresholds. The hand-worked cases in ``tests/cases/model_cases.txt`` check it on its own
(``make test-model``, 441 checks), mixed pairs at every window edge among them. The
bench drives ``srb_top`` through its ports only and compares every drained bin, counter
and register with the model. The same bench tests the partition where it
stands, as ``dut.u_part0``. A bench of the partition alone
(``tb/srb_part_tb.sv``, since release 1.1) drives ``srb_part`` at its own ports
with the same model and checks the rules of the partition interface note, which no port
of ``srb_top`` shows.

Bench runs
----------

Every run starts with both resets and a full grid load, checks the port protocols
throughout (``rd_data`` held while stalled, ``reg_rdata`` changing only at the edge where
``reg_ack`` rises, ``reg_ack`` changing only at ``reg_clk`` edges, ``ev_ready`` and
``rd_valid`` low in reset) and ends in a watchdog if it hangs.

The host and the sorter drive every field that the interface leaves free with random
values:

- ``reg_wdata`` on reads, and the unused bits of every register write;
- ``reg_addr``, ``reg_write`` and ``reg_wdata`` between accesses, either held or changed,
  and in the slow-host runs also changed while ``reg_ack`` is high;
- any data written to the read-only and unlisted addresses;
- ``ev_data`` while ``ev_valid`` is low, and generated offers withdrawn while
  ``ev_ready`` is low;
- ``rd_ready``, except in the acquisition and the drain-rate measurement of
  ``test=workload``;
- ``scan_in``, with ``scan_en`` and ``test_mode`` at 0, in every run but
  ``test=workload``, whose activity sets the power figures;
- the high half of grid word column 7, which no lookup reads.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``test=workload``
     - Sustained full-rate acquisition with every pair in a window; prints
       ``FIGURE coincidences_per_kcycle``. Then a drain with ``rd_ready`` high, which prints
       ``FIGURE drain_cycles_per_kbin`` and must have no gap. Gives the activity for power.
   * - ``test=same_bin``
     - Every event in one bin at the closest spacing, then at other spacings (R1).
   * - ``test=grid_sweep``
     - Every cell of every block, x and y at 0, 146, 147, 585 and 1023, distinct nodes per
       row, thresholds and axial limit placed so that a one-bit error changes a decision
       (R2).
   * - ``test=commands``
     - Drain and clear in every phase of a four-event group, sparse and full rate,
       including an event taken in the cycle that a sparse command arrives (R3, S1);
       commands while busy.
   * - ``test=grid_traffic``
     - Grid writes at the port's full rate and host grid reads during acquisition;
       throughput unchanged; every copy read back (R4, R5).
   * - ``test=core_reset``
     - Core reset in mid-traffic, during a drain, and falling in each core cycle of a read
       and of a write; no acknowledge in reset beyond the one in flight; a held request
       completes after it; an event offered before ``CONTROL.acquire`` is never taken;
       new random grids after each reset (R6, R7, S3, S4).
   * - ``test=reg_reset``
     - ``reg_rst_n`` falling in each core cycle of writes built so that a mixed access
       would hit ``COMMAND``; an access in the first cycle after release; both resets
       together (S2).
   * - ``test=saturation``
     - A partition count at 2\ :sup:`32` - 2 plus events, four-partition sums at and past
       2\ :sup:`32`, malformed events, ``rd_ready`` held off and random.
   * - ``test=random``
     - Random operations, resets at their minimum length alone and together, random
       back-pressure, a slow host.
   * - ``test=windows``
     - Pairs with each single at ``low`` - 1, ``low``, ``high`` and ``high`` + 1 of either
       window, against every other edge and against a single inside the other window
       only, in both orders. Seven layouts: apart and touching in both orders, overlapping
       at either end of the photopeak window, and photopeak inside scatter. Every pair has
       a bin of its own, so the drain checks each classification against the model.
       ``COUNTED`` and ``REJECTED`` are read after each layout, and the thresholds are
       read back with random ``reg_wdata``.

Partition bench
---------------

The partition bench is an extra bench of the release 1.1 partition's sign-off, so it
counts for coverage and mutants there. Every run checks, in every cycle:

- each pair retires exactly once, 20 edges after the edge that samples it, with
  ``retire_counted`` as the model classifies it;
- ``drain_data_valid`` exactly ``DRAIN_LATENCY`` edges after its drain, in issue order,
  with the model's counts, and the bin reads zero afterwards;
- ``cfg_done`` within the latency that the specification gives for each kind of access,
  and ``cfg_rdata`` held from a grid read's ``cfg_done`` until the next read;
- ``idle`` low from the second edge after a pair, drain or access is sampled through its
  completion, and high once nothing has been in flight for 8 cycles;
- ``idle`` high and no completion while ``core_rst_n`` is low, nothing dropped by a reset
  completing later, and registered outputs changing only at a clock edge or as the reset
  falls.

``test_mode`` and ``scan_en`` stay at 0. ``scan_in`` and every field that no valid
qualifies are random, ``cfg_wdata`` on reads and unused register bits included.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``test=config``
     - Full grid load, grid reads back with random write data, reads of the decoded
       registers, undecoded accesses, preloads in both windows, preloads near
       2\ :sup:`32` - 1 followed by hits that saturate.
   * - ``test=windows``
     - Nine window layouts (apart, touching, overlapping, nested, at 0 and 4095, empty),
       corrected energies at each window edge and inside and outside them, mixed pairs,
       and a full drain after each layout.
   * - ``test=traffic``, two seeds
     - Pairs 4 to 12 cycles apart with repeats of one bin, beside grid reads and writes,
       ``HIST_TARGET`` writes, preloads and drain sweeps.
   * - ``test=reset``
     - Fifteen core resets in mid-traffic, each followed by a pair, drain or access offered
       at the first, second or third edge after ``core_rst_n`` rises, of which only the
       third may be taken.

Each check was seen to fail on a broken copy of the release 1.1 RTL, outside the
repository: ``host_select_q`` left out of the lookup's ``busy`` (``idle`` high during a
grid read), the reset synchronizer's first stage stuck at 1 (an input at the second edge
taken), the release 1.0 rule, an off-by-one window edge, the axial limit compared with
``<``, ``idle`` gated by ``drain_valid`` and a grid write disturbing ``cfg_rdata``. The
five runs take about a second together. The bench found that the specification gave the
preload's latency without its wait for the update pipe (eight cycles when a pair's update
takes the pipe first) and no latency for other accesses, and the specification now gives
both.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - Four-state reset simulation: no control output unknown after reset, and ``ID``
       reading the release's value (``XRESET_ID``: 0x53524201 for releases 1.0 to 1.2,
       0x53524203 for release 1.3)
     - ``tests/xreset``, Icarus with the kit's cell and SRAM models; ``make signoff`` passes
       the release's ID, and release 1.3's sources fail the run with release 1.2's
   * - Flow stops on an unconstrained endpoint, an unmatched constraint, an illegal macro
       or an unconnected supply
     - Every flow stage; negative cases in ``tests/cases/negative``
   * - Floorplan and scan targets, with the spare flops held to the scan flush's rules
     - ``scripts/check_floorplan.tcl``, ``scripts/check_top_floorplan.tcl``; four negative
       cases on the spare databases (``top_spare_*``, ``floorplan_spare_scan_enable``)
   * - IR drop and current density of the upper grid (TopMetal1, TopMetal2 and their
       vias) of the top and all four partition copies as one network, fed from the five
       taps per rail, with both levels' sign-off currents as loads (S5)
     - ``scripts/check_merged_grid.py`` (``make check-merged-grid``); a hand-worked
       fixture with five broken cases runs in CI
   * - Scan shift through every chain, and every flop in exactly one chain. The spare
       flops of the levels' spare maps are the only flops outside the chains, and each is
       checked for its ties, its open output and its clock net
     - ``tests/scanflush`` (``make scanflush-part``, ``make scanflush-top``), on each
       level's final netlist with its spare map; each rule fails once in
       ``make scanflush-cases``
   * - Spread and count of the spare islands: every logic cell within 150 um of an
       island's centre, but in the partition's waived port corner, which is reported; every
       register of the partition, and every register clocked from ``reg_clk`` at the top,
       within 150 um of an island whose spare flops its clock drives, traced from the DEF
     - ``make check-spares-part``, ``make check-spares-top`` on each level's final
       database; both fail on a database with an island removed, and the top's fails with
       its ``reg_clk`` islands moved onto a ``core_clk`` net (``spares_top_reg_clk``)
   * - Used spares: a spare wired into the logic only where the level's map marks it used,
       with its output on the map's net, and every free spare still tied
     - ``make check-spares-part``, ``make check-spares-top``, the scan flush and the
       floorplan checks, and ``make test-spares`` on wired copies of both levels. Seven
       negative cases fail (``spares_used_*``, ``spares_mark_net``, ``spares_nearest_used``,
       ``top_spare_used_free``), and the scan flush cases ``spare_used*`` take a used flop.
       ``make signoff`` runs the spare cases as the step ``spare_cases`` on release 1.2's
       spare levels, for release 1.3 as well, whose build holds them; ``make test-spares``
       adds its counts to the spares that a map already lists as used
   * - The spare partition's LEF equal to release 1.1's, the abstract that the top's
       database holds
     - ``make check-spare-lef``
   * - Current density at 1.25 x peak against 70% of the LEF's DC limits, in every
       strap and via of one level
     - ``scripts/check_current_density.py`` (``make check-current-density``) on sign-off's
       supply currents; a hand-written fixture runs in CI
   * - Flat timing of the top with every partition copy, from both levels' final
       netlists and parasitics, in every mode at the slow and fast corners
     - ``scripts/flat_timing.tcl`` (``make flat-timing``); three negative cases. It reads
       the kit's cell Liberty and names each library with its revision; the signoff command
       reads the flow platform's copy of an earlier revision, whose cells are faster, so a
       path can meet at each level's sign-off and still miss here
   * - Clock insertion delay and skew, flat: the top's register trees, each gated readout
       FIFO entry, the top's port registers and every partition copy, and every register
       pair with a path across a partition boundary, in every mode at the slow and fast
       corners, against the window of the specification (Sizes and budgets, Clock skew)
     - ``scripts/clock_report.tcl``, which reads the design as flat timing does, and
       ``scripts/clock_report.py`` (``make clock-report``); one negative case
   * - TopMetal2 spacing: 5 um where a line wider than 5 um runs beside another for more
       than 50 um, straps and collectors included
     - ``scripts/check_top_floorplan.tcl`` on the top's final database
   * - Clock-pin slew
     - Not needed: no SDC limits the slew on clock paths, and sign-off holds every pin to
       the kit's limits
   * - Masks of a metal-only release: each level's filled GDS against release 1.2's, every
       base layer the same and the changed masks exactly those that the level's list names
     - ``scripts/check_masks.py`` (``make check-masks``), run by ``make signoff`` for release
       1.3; small cases in CI (``make test-masks-cases``), one negative case
       (``masks_cell_moved``), and run M1's trial (``make test-masks``)

From release 1.3 a metal-only fix wires some free spares into the logic. The ECO stage lists
each used spare with the net that its output drives, and ``scripts/mark_spares.py`` writes
the level's map again with two more columns, ``release`` and ``net``, after checking every
listed spare against the DEF. A listed instance must be a spare of the map, not a clock
buffer or tie cell, free in the old map, and its output must be on the listed net. The
checks read release 1.2's seven-column map and the nine-column one alike, chosen by the
header, and any other line shape fails as unparsed. The rules for used spares are these:

- A spare whose output the DEF has on a net passes only if its map row gives a release and
  that net. Its ``tie_nets`` must name exactly the island's tie nets still on its inputs, and
  no input may be left open.
- A spare that the map lists as free must sit on its island's tie and clock nets as in
  release 1.2, with its output open.
- The reach rules are computed on the islands that still hold a free gate or flop, with the
  centres unchanged. An island whose gates and flops are all used no longer counts. The report sets each kind's reach of the free spares beside the reach
  of the same islands with every spare free.
- A used spare flop stays out of the scan chains. The scan flush and the floorplan checks
  accept it on its row's output net, clock net and remaining tie nets instead of the ties
  and open output of a free one. A used gate needs no rule there.
- ``make nearest-spares`` never offers a spare that the map lists as used.

``make signoff`` builds both levels, runs ``signoff`` on the partition and then on the top,
and runs every check above on the final layouts. Its summary is in
``build/signoff/summary.txt``.

For release 1.2 each level's sign-off runs ``[frozen]`` against its start database, keeping
placement, pins, pin order, outline and clock tree but for the islands' clock buffers and
spare flops, with goals on the cells added, removed (none), moved (none) and the nets
rerouted. ``equiv`` compares each level with release 1.1's synthesized netlist, the spares
in the final netlist. The top is built and signed off on the partition's views written
again from the spare partition.

Release 1.3 changes wires and vias alone, and its fill is made again from the GDS, so we
compare each level's filled GDS with release 1.2's mask by mask. The XOR of every layer and
datatype is taken flat from the top cell. A mask holds every datatype of its layer
(drawing, pin, fill, no-fill and text), and the kit's layer properties give the names. The
metal and via masks are the layers of the flow's stream map (Metal1 to TopMetal2, Via1 to
TopVia2). Every other layer is a base layer, Activ fill, ``TEXT`` and ``prBoundary``
included. A layer in one file alone counts as changed, and so does a label whose string or
place differs. The check fails on:

- a changed base mask;
- a changed mask that ``MASKS_PART_CHANGED`` or ``MASKS_TOP_CHANGED`` does not name, or a
  named mask that did not change;
- a missing or unreadable file, a file without exactly one top cell, an empty top cell,
  and a layer that the layer properties do not name.

The report (``build/masks/LEVEL.txt``) gives each layer's shape count in both files, its
XOR area and its state. With ``HANDOFF_MASKS=1`` the hand-off manifest lists each level's
changed masks from these reports, and only from a report that passed on the GDS handed
off. Sign-off's ``[frozen]`` check compares the final database with release 1.2's, while
this check compares the streamed and filled masks.

Against release 1.2's GDS of run R4, run M1's trial partition changed Metal1 to Metal5 and
Via1 to Via4, fill included, and no base layer, although only three nets were routed
again. Release 1.3's lists name Metal1 to Metal4 and Via1 to Via3 at both levels, which
hand trial H1's GDS changed (run record Release 1.3 metal-only fix).

For release 1.3 the final stage of each level also compares its DEF with release 1.2's
(``flow/eco/wire_changes.py``) and fails if a net beyond the touched ones changed, or if a
changed net holds a layer beyond the level's list. ``make check-metal-lef`` holds the
partition's LEF to release 1.2's, and ``make check-metal-views`` compares every arc of its
views with release 1.2's, failing on a pin or arc in one view only (negative case
``metal_views_pin``).

Mutation
--------

``signoff`` draws 30 mutants over all modules and 20 in control logic at each level. A
mutant that a legal test can reach gets a test. In the release 1.1 function runs
(``signoff run`` of both levels with ``--only design,bench,coverage,mutants``, bench of
commit ebb8f63) the bench caught 26 of 30 and 19 of 20 mutants of the partition's draws
and 26 of 30 and 19 of 20 of the top's. The same runs on the release 1.0 sources caught
26 of 30 and 18 of 20 at both levels. With the partition bench added, the partition's
run (``make test-function``, run B1 in the run record Partition bench) catches 27 of 30 and
20 of 20 of the same draws. A release counts the design's own bench alone, which still
catches 26 of 30 and 19 of 20.

No port of ``srb_top`` can show the survivors below. Three of them are lost resets on
registers that load at every edge and that a minimum-length reset flushes, since both
clocks run during a reset. The partition bench catches the two that its own ports show.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Mutant
     - Level
     - Answer
   * - ``u_correct.done_q`` never reset
     - Partition
     - Loaded from ``start`` at every edge, so flushed by the reset.
   * - ``~test_mode`` stuck at 1 in ``read_access`` of a histogram RAM
     - Partition
     - Differs only with ``test_mode`` high, which the interface holds at 0 in
       functional use.
   * - ``u_reset_sync.stage1_q`` stuck at 1
     - Partition
     - The partition leaves reset one core edge early. The top sends it nothing until
       ``core_ready``, four edges after its own reset synchronizer releases. Caught by the
       partition bench (``test=reset``), which offers an input at the second edge after
       the release.
   * - ``u_pair.first_scatter_q`` never reset
     - Partition
     - The first single of every pair loads it before the second single uses it, and a
       core reset empties the pipeline, so no pair meets a stale value.
   * - ``u_lookup.host_select_q`` stuck at 0 in ``u_lookup.busy`` (control)
     - Partition
     - The partition's ``idle`` rises in the same cycle as ``cfg_done`` at the end of a
       grid read instead of one cycle later. The top returns both through the same spine
       stages and reads ``idle`` only into ``STATUS`` at the decode of a later access,
       when both agree. Caught by the partition bench (``test=config``), which checks
       ``idle`` at the partition's port.
   * - ``g_drain_north_stage.u_stage.pipe_q`` never reset
     - Top
     - Loaded at every edge from the drain sequencer, which the reset holds at zero, so
       flushed while the partitions are still in reset.
   * - ``u_part0.u_reset_sync.stage2_q`` never reset
     - Top
     - Partition 0 enters reset at the first core edge after ``core_rst_n`` falls instead
       of at once. The top is already in reset and sends nothing in that edge. A
       histogram write still in flight is removed by the post-reset clear, and the host
       reloads every grid word after a core reset.
   * - ``u_part0.u_lookup.second_due_q`` never reset
     - Top
     - Loaded from the port register ``pair_valid_q`` at every edge, so flushed by the
       reset.
   * - ``preload_pending_q`` stuck at 0 in ``u_part1.u_hist.busy``
     - Top
     - The term is redundant. ``preload_pending_q`` is high only in the cycle after a pair
       or a drain took the update pipe, when ``address_pair_q`` or ``address_drain_q``
       holds ``busy`` high anyway. ``signoff`` did not prove it equivalent at the top.
   * - ``u_part2.cfg_store`` stuck at 1 in ``photopeak_store`` (control)
     - Top
     - The register core forwards only writes of ``PHOTOPEAK`` to the partitions and
       answers a read from its own copy. The partition's held address is therefore
       ``0x004`` only with the data of that write, which the thresholds already hold. The
       reads of ``PHOTOPEAK`` with random ``reg_wdata`` in ``test=windows`` leave it
       alive.

Release 1.3
-----------

Release 1.3's model and bench come with its patch, as release 1.1's do. The model marks a
single whose scaled energy exceeds 4095 as saturated, keeps it out of both windows and reads
``ID`` as 0x53524203. Its hand-worked cases gain a pile-up section: scaled energies of
4095, 4096, 4097 and 8188 from blocks whose nodes hold gains of 2049 and 4095, and pairs at
those energies against windows whose high threshold is 4095. Release 1.3's copy runs 441
checks in ``make test-model``, against 332 in release 1.1's.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``test=pileup``, both benches
     - Scaled energies of 4095, 4096 and 8188 (the largest reachable) in the first and in
       the second single, each against a partner inside the photopeak window only, a
       partner inside the scatter window only and each other. Five layouts put the
       photopeak window, the scatter window or both up to 4095. Two of them start a window
       at 0, where the low twelve bits of 4096 lie (photopeak 0 to 999 under scatter 1000 to
       4095, and scatter 0 to 4095 around photopeak 2000 to 4095), so that 4096 and 8188
       meet partners that their low bits alone would count with, in either single. The grid
       holds gain 2049 in node columns 0 to 3 and 4095 in columns 4 to 7. At the top every
       pair has a bin of its own, the counters are read after each layout and a drain ends
       the run. The partition bench checks ``retire_counted`` of each of its 300 pairs and
       drains every bin after each layout.
   * - ``test=workload``
     - Counts the saturated singles taken on the link and fails if there is one, so that
       the power activity stays comparable with release 1.2's.

In the workload every energy is drawn inside the windows (900 to 2300), so no single can
saturate. The new code draws no random number in that run, and its figures are release
1.1's: 16,385 events, acquisition from 1,100,000 to 1,259,046 ns and 1,013 drain cycles per
kbin. The plusarg ``+pileup_percent=N`` doubles the raw energy of N% of the workload's
singles, as a second photon would, and with ``+pileup_percent=5`` the run fails on 117
saturated singles.

Because ``signoff`` draws its mutants over all modules, the new lines got mutants of their
own, which ``make test-mutants-lines`` now runs on ``rtl/`` with those of release 1.4 (section
Release 1.4). Each mutant is a one-line edit of the RTL,
built with Verilator and run with the files and plusargs of the top's design file. The
script fails if a mutant survives, if an edit or a build fails, or if the unmutated RTL
fails a run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs of 11 that fail
   * - ``& ~saturated`` dropped from ``in_photopeak``, or from ``in_scatter``
     - 1 each (``test=pileup``)
   * - ``saturated`` stuck at 0 (release 1.2's rule), set from 4095 up, set from 4097 up,
       or left clear at 8188
     - 1 each (``test=pileup``)
   * - ``saturated`` taken from ``energy_scaled[11]``
     - 10
   * - ``ID`` back to 0x53524201, or with bit 0 cleared
     - 11 each

Function runs of commit 7bede5a (``signoff run`` of ``srb_part_metal`` and ``srb_top_metal``
with ``--only lock,design,bench,coverage,mutants``, into ``build/signoff/part_metal_function``
and ``build/signoff/top_metal_function``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Bench runs
     - 11 of 11 pass, 16.4 s of simulation, and the partition bench's 6 of 6 in the
       coverage runs
     - 11 of 11 pass, 21.3 s of simulation
   * - Line and branch coverage
     - 100% (383 of 383) and 99.3% (141 of 142)
     - 99.3% (664 of 669) and 99.0% (288 of 291)
   * - Mutants caught, all and control
     - 27 of 30 and 20 of 20, with the design's own bench 26 and 19
     - 26 of 30 and 18 of 20

The top's draws are release 1.1's. In the partition's, two of release 1.1's mutants
(``energy[8]`` in the scatter compare, ``increment_drain_q`` stuck at 1) are replaced by
``in_photopeak`` inverted and a bit of the histogram's forwarding multiplexer, all four
caught. No draw falls on ``~saturated``. ``make test-function`` repeated both runs into
``build/test`` with the same verdict for every mutant.

The survivors are those of the table above and one more, which stays a miss. At the top,
``u_part0.cfg_valid_q`` never reset (control) is proved equivalent on release 1.1's RTL,
also in that ``make test-function``, but on release 1.3's RTL its proof ends with an empty
log under ``signoff``'s time limit in both runs. The register is loaded from ``cfg_valid``
at every edge, and the top holds ``cfg_valid`` low through a core reset until
``core_ready``, so no port of ``srb_top`` shows it. On a copy of the release 1.3 RTL with
that reset removed, outside the repository, all 11 runs of the top bench pass and the
partition bench's ``test=reset`` fails (``cfg_done`` with no access in flight).

Because the new gate keeps a saturated single out of both windows, the clamp of
``energy_scaled`` to 4095 in the pair stage no longer decides anything. A mutant of its
select or of its constant changes no output.

Release 1.4
-----------

Release 1.4 judges both singles of a pair in single B's cycle, and its register port holds
``reg_ack`` in a register of its own (specification, Releases). The model needs no change:
it already classifies each pair with one set of thresholds. Two tests run as one bench run
(``+test=ack_across_reset,threshold_switch``), since ``signoff`` takes twelve runs at most;
``+test`` takes a list of tests, each run from its own reset and each held to 100 checks.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - ``ack_across_reset``
     - The host holds ``reg_req`` after an acknowledged read of ``ID`` or write of a
       threshold, a core reset of the minimum length falls 1 to 40 ns later, and the host
       lowers ``reg_req`` at each of the 15 ``reg_clk`` edges from the first after the fall.
       As soon as ``reg_ack`` is low it raises a read (first sweep) or a write (second
       sweep) of another register. The read returns that register's value after the reset,
       the write reads back, and a held write is not performed again. A handshake monitor
       fails a rise of ``reg_ack`` while ``reg_req`` is low, a second rise for one captured
       access, and a rise sooner than three ``reg_clk`` edges after the capture. 60 core
       resets, 558 checks at seed 1.
   * - ``threshold_switch``
     - Grids at identity, ``AXIAL`` 1023, one window empty and the other written back and
       forth between [1000, 1999] and [2000, 2999] during full-rate traffic of 1,024 pairs,
       each with one single in each range in random order and a bin of its own. Both sets
       reject every pair, so ``COUNTED`` stays 0, ``REJECTED`` equals the pairs sent and the
       drained frame is zero, for the scatter window and then the photopeak window. 2,122
       checks.

Both tests fail on release 1.3's RTL and pass on release 1.4's (run record Release 1.4
sign-off). In release 1.4's run R7 both benches passed every run, the partition's coverage
was 100% of lines and 99.3% of branches and the top's 99.1% and 98.6%, and the design's
bench caught 28 of 30 and 20 of 20 of the partition's mutants and 27 of 30 and 19 of 20 of
the top's. Its survivors are in the table above (the partition's ``u_correct.done_q`` and
``~test_mode`` in ``read_access``; the top's three lost resets) and the one miss named
after it, ``u_part0.cfg_valid_q``. Two of the top's uncovered points are in the register port: the
wait in ``RELEASE`` for the core's acknowledge to fall, which the equivalent mutant below
explains, and the state machine's ``default`` branch, which no state reaches.

``make test-mutants-lines`` (``tests/mutants/lines.sh``, list in
``tests/cases/mutants/lines.txt``) holds the saturation guard's mutants, rewritten for the
two singles' guards, the two ``ID`` mutants, a mutant that drops single A's lowest energy
bit, and one that lets ``reg_ack`` follow the acknowledge synchronizer, which fails three
runs on ``reg_ack`` falling while ``reg_req`` is high. The front end's wait in ``RELEASE``
for the acknowledge to fall is kept out of that list, in
``tests/cases/mutants/lines_equivalent.txt``: the request falls at the acknowledge edge, the
core drops its acknowledge within three core cycles, and the synchronizer is low two
``reg_clk`` edges later, before the next capture can be made, so at 25 and 103 MHz no host
can tell the mutant apart. The script fails on that list, as it must.

