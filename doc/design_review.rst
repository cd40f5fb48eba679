Design review
=============

The plan was reviewed against the requirements before design work, and a second time
against the plan as written. Each finding below is a case that fails on the plan as
first drawn. The table keeps the case, its severity, the fix that the specification now
carries and the test or run that covers it. Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two updates of one bin four cycles apart: the second reads at the edge of the
       first's write, the macro returns the old count and one count is lost.
     - Serious
     - Each increment stays in the forwarding queue until two cycles after its write
       (the last four increments); the newest older match wins. Drains use the queue.
     - ``test=same_bin``, checked against the model; mutants of the forwarding compare
   * - R2
     - One address for both grid banks: for odd cell rows bank 0 returns the row below,
       so 439 of 1024 y values interpolate from the wrong rows.
     - Serious
     - Each bank has its own address. For odd rows bank 0 takes the next row pair and
       the rows are swapped before the y interpolation.
     - ``test=grid_sweep``
   * - R3
     - A drain or clear starts while an accepted pair is still on its way to a
       partition; its count is lost or lands in the next frame.
     - Serious
     - The top counts outstanding pairs. A drain or clear starts only with ``ev_ready``
       low and the count at zero.
     - ``test=commands``
   * - R4
     - A grid write broadcast to all partitions always meets a lookup at full rate.
     - Moderate
     - Each partition holds the write in a one-entry buffer until its next free bank
       cycle; ``reg_ack`` waits for all four.
     - ``test=grid_traffic``
   * - R5
     - A host grid read in the free cycle overwrites the lookup's read data while the
       interpolation still uses it.
     - Moderate
     - The lookup's read data register loads only on lookup reads, through a clock
       gate. Host reads use a capture register of their own.
     - ``test=grid_traffic``
   * - R6
     - The acknowledge synchronizer passes an acknowledge during a core reset.
     - Moderate
     - The core reset clears the first acknowledge stage; the read data holding
       register has no reset; a grid write is acknowledged after all four partitions
       take it.
     - ``test=core_reset``
   * - R7
     - The link opens after the post-reset clear with the grids unloaded, so X reaches
       the window decision and the counters.
     - Moderate
     - ``ev_ready`` also needs ``CONTROL.acquire``, which the host sets after loading.
     - ``test=core_reset``; four-state reset simulation
   * - R8
     - In scan shift the register port was held to 25% of 40 ns instead of its 18 ns.
     - Moderate
     - ``reg_*`` keep 18 ns in both modes; 25% applies to the other ports in shift.
     - ``signoff run``, check ``sdc`` in mode ``shift``
   * - R9
     - A readout FIFO shallower than the drain's round trip slows the drain below one
       bin per cycle.
     - Moderate
     - The specification counts the round trip and states the drain rate at the chosen
       depth.
     - ``test=workload`` (drain rate with ``rd_ready`` high, 1,013 cycles per 1,000 bins)
   * - R10
     - A 16-entry read multiplexer ahead of the 4.9 ns output budget does not fit.
     - Moderate
     - ``rd_data`` and ``rd_valid`` come from output registers at the pins, loaded ahead
       from the FIFO head.
     - ``signoff run``, output setup on ``rd_*`` and port skew
   * - R11
     - A 1,620 x 950 um partition gives 38 to 46% utilization, and three of them exceed
       the planned height.
     - Moderate
     - The height was derived from the synthesized area at 53% and then frozen with the
       RTL; the halo between the grid banks is at most 15 um.
     - Floorplan check in CI (outline, macro places and pin order as frozen)
   * - R12
     - 82 event-link nets do not fit one layer of a 30 um channel.
     - Moderate
     - Pins split over Metal3 and Metal5, no rows in the channel beyond repeaters, first
       register in the spine.
     - Top global route without overflow in the channel; pin-side check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Sparse traffic: the event taken in the cycle that a drain command arrives is not
       yet dealt, so a count of dealt pairs is zero and the drain starts with it in
       flight.
     - Serious
     - The outstanding count starts at acceptance on the link.
     - ``test=commands``, sparse phase
   * - S2
     - ``reg_rst_n`` during a write drops address and data while the synchronized
       request is still high, so the core can sample a mixed word, for example a clear
       command.
     - Serious
     - Address, data and write bit are captured in ``reg_clk`` registers without reset
       before the request goes to the core, and held until the acknowledge is low.
     - ``test=reg_reset``; crossing check (qualified scheme)
   * - S3
     - A core reset during a bank access can disturb the grid banks, which the host then
       uses as intact.
     - Moderate
     - The grid contents are undefined after any core reset and the host reloads them.
       The bench loads new random grids after every core reset.
     - ``test=core_reset``
   * - S4
     - A core reset clears the whole acknowledge synchronizer, so ``reg_ack`` falls
       between ``reg_clk`` edges.
     - Moderate
     - The core reset clears only the first stage; the two later stages follow on
       ``reg_clk`` edges.
     - ``test=core_reset`` (``reg_ack`` changes only at ``reg_clk`` edges)
   * - S5
     - Current from a west tap runs through the partitions' TopMetal1 straps, which
       neither level's sign-off sees as load-carrying wires.
     - Moderate
     - The upper grid of the top and all four partitions (TopMetal1, TopMetal2 and their
       vias) is solved as one network for each rail, fed from the five taps only, with
       both levels' sign-off currents as loads. Each partition copy's drop on that grid
       is added to its own sign-off drop.
     - ``make check-merged-grid`` (``make signoff``)

Implementation
--------------

Changes to the plan that the implementation called for get the same review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - A 120 um spine carries the dispatch, configuration, retire and drain buses of
       four partitions, whose 243 ports each sit at 0.75 um pitch on the band's edge.
       Global route of the placed top overflowed by 15,729 (19 in the event channel),
       with spine nets detouring through the channel's mouth.
     - Serious
     - The spine is 240 um wide. Global route then has no overflow anywhere, the top
       grows from 3,408 to 3,528 um wide, and the notch is re-derived to a quarter of
       the bounding box.
     - Top global route (``make top-channel``); floorplan check in CI

Landed design
-------------

Findings from reading the signed-off design, each with its change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - The host grid read captured both banks' 64-bit words (128 flops) where only the
       addressed 32 bits serve the read, so 96 scan flops per partition (384 in all)
       did nothing for the function.
     - Moderate
     - The bank and half bits of the held host address select the 32 bits ahead of the
       capture register. The select is static during the read, so the capture path
       gains one 4:1 multiplexer after the SRAM's clock-to-output.
     - Grid read-back in ``test=grid_sweep``, ``test=grid_traffic`` and
       ``test=commands``; partition setup at sign-off
   * - R14
     - ``srb_top`` repeated the partition's drain latency by hand, so a change of the
       partition's pipeline would leave the readout FIFO's credit count wrong without
       any error.
     - Moderate
     - The latency has one source, a header (``rtl/srb_drain_latency.vh``) that both
       levels include, so the two cannot differ.
     - ``test=workload`` runs the drain at full rate on the credit count. No bench check
       measures the partition's latency at its own ports.
   * - R15
     - Procedures were repeated across the flow (the net driver three times, the
       slow-net buffering in both repair stages), the top read shared scripts from the
       partition's folder, and the top's GDS stamp held the checkout's absolute path,
       so a build folder could not move between checkouts.
     - Minor
     - Shared procedures live in the flow library. Stamps hash file contents and
       relative paths only.
     - Both flows in CI; ``make signoff`` from a fresh clone

Release 1.1
-----------

The change of function in release 1.1 gets the same review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A mixed pair, with one single in the photopeak window and the other in the
       scatter window, was rejected, so scatter coincidences in which one photon kept
       its full energy were lost.
     - Moderate
     - Release 1.1 rule (interface specification, Pair classification): a pair that is
       not in the photopeak window counts as scatter when each single lies in either
       window, whether the windows are apart, touching or overlapping.
     - ``test=windows``, checked against the model bin by bin with ``COUNTED`` and
       ``REJECTED``; the model's own cases (``make test-model``)

Hand-off of release 1.0
-----------------------

Findings from reading release 1.0's hand-off, each with its change in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - The hand-off SDC sourced the sign-off command's helper for the mean clock arrival,
       which chip integration does not have, so its port budgets could not be read
       outside this project.
     - Serious
     - One SDC for each level, mode and corner, with the arrivals written as numbers from
       the final database (integration notes, Hand-off SDC). The project's own SDC are
       unchanged.
     - ``make handoff-sdc-compare``: every port's slack under both SDC in sign-off's own
       sessions, within 1 ps; the negative case ``handoff_sdc_offset``
   * - R19
     - Both levels caught 26 of 30 mutants, exactly the bar, and two survivors looked
       reachable by a legal access, such as a read with ``reg_wdata`` not zero.
     - Moderate
     - The release 1.1 bench drives every field that the interface leaves free with random
       values. Each survivor is answered in the verification plan (Mutation), with the
       reason that no port of the top shows it. A bench of the partition alone catches
       the two that the partition's own ports show.
     - ``make test`` (mutants at both levels, with the partition bench of release 1.1,
       which checks ``idle`` and the reset release at the partition's own ports)
   * - R17
     - Release 1.0's GDS carried no metal or Activ fill and the kit's density rules were
       never run, so a maximum-density excess inside the hard block, which the chip's fill
       cannot mend, would have gone unseen, and the chip's fill over the block would add
       capacitance that sign-off never saw.
     - Serious
     - Run D1 found no maximum broken in release 1.0 and every metal under its minimum.
       Release 1.1's GDS are filled in each level's own free area (``make part-fill``,
       ``make top-fill``), the cells' outlines kept out, Metal1 also between filler cells'
       rails, and the notch left empty. The top's L is drawn as prBoundary, the deck's chip
       area, and the top's ECO configuration judges the kit's density rules over every
       partition copy in place (R20). The top's windows on the notch's edge are checked
       over their part inside the L.
     - Runs D1, F1 and F2 (run records Density of release 1.0, Fill trial on release 1.0,
       Fill of release 1.1's ECO levels); ``make fill-timing`` for the effect on the worst
       paths; sign-off ``drc`` with ``[decks] density``; ``make top-density-windows`` and
       its cases in ``make test-density-windows``
   * - R18
     - The open item "peak power not measured" misread the requirements, which define the
       peak workload as the bench's sustained full-rate acquisition with every coincidence
       in a window: that is the acquisition window of ``test=workload``, whose power
       sign-off already reports.
     - Minor
     - The specification, the README and the integration notes say so, and the power
       reports name the peak workload's power where the window is the acquisition window.
     - The specification (Power); ``make test-power-reports``; the power over 1 us
       sub-windows (S7) and at the fast corner (S7, E1) in the power reports' run record

Hand-off of release 1.1
-----------------------

Findings from reading release 1.1's hand-off and its open rows, each with its ruling or change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - The partition's sign-off ran the kit's density deck, whose global minimums are the
       chip's. The partition carries no TopMetal2 (specification, Layers), so its TopMetal2
       density read 0% against 25% (``TM2.c``) and its run could never pass.
     - Moderate
     - The partition's configuration no longer asks for the density deck, with the reason
       beside it. Its fill is judged in the top's density run, which holds every copy in
       place, and the ``tool:`` row is removed.
     - The partition's sign-off; the top's ``drc`` with ``[decks] density`` and
       ``make top-density-windows`` over every window of a footprint (integration notes,
       Fill and density)
   * - R21
     - The top's rows ``lvs:inside/srb_part``, ``levels:srb_part`` and
       ``drc:rule/metal1_pin_Offgrid`` stood only because the command accepts the partition
       from a run that says PASS, and the partition's said OPEN.
     - Moderate
     - With the partition's run at SIGNOFF PASS on the same GDS, the three rows are
       removed.
     - The top's sign-off in the release run
   * - R22
     - The command refuses the top's ``frozen`` check, since the ECO keeps the top's
       database byte for byte and a start equal to the final layout is not accepted.
     - Minor
     - The row stays as a ``tool:`` row, and ``make check-top-kept`` compares both
       databases in its place.
     - ``make check-top-kept`` in ``make signoff``
   * - R23
     - The kit's density deck decides a window on the notch's edge over its whole area, so
       it counts the notch, the chip's TDC area, as empty and flags ``AFil.g2`` and
       ``M*Fil.h``. The block must leave the notch empty.
     - Minor
     - Both rows stay as ``tool:`` rows, and release 1.1 is released with the top OPEN on
       these and ``frozen`` alone. Each such window is judged over its part inside the L.
     - ``make top-density-windows`` in ``make signoff``
   * - R24
     - Both levels' GDS repeated the shapes of every cell that two of the streamed files
       held (5,947 repeated shapes in 97 cells at the top, 2,063 in 75 in the partition),
       and a chip team merging the block would meet the same conflict again.
     - Moderate
     - Release 1.1's streams keep the first definition of such a cell and skip the later
       copy. Release 1.0's stream is kept as released.
     - ``make gds-cells``: no repeated shape beyond the kit's own, and an empty XOR of
       every layer against run R2's GDS at both levels
   * - R25
     - Flat timing, the figure the chip team relies on, was run only without fill, while
       the fill costs the top 0.142 ns of setup in the flow's own timing.
     - Moderate
     - Flat timing is also run with both levels' fill in the extraction. The hand-off
       parasitics stay without fill, and the integration notes give the fill's effect.
     - ``make flat-fill-timing``

Spare cells of release 1.2
--------------------------

The spare-cell islands of release 1.2 (specification, Spare cells) get the same review. The
rows keep the numbers S1 to S4 under which the islands were planned, and are distinct from
the second review's S1 to S5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The spare flops are in no scan chain, and the project's scan flush of both netlists
       and the top's floorplan check fail on any flop outside the chains, so no spare level
       could pass them.
     - Moderate
     - Both checks accept exactly the flops of the level's spare map outside the chains,
       each only with ``D``, ``SCD`` and ``SCE`` on its island's tie-low net driven by its
       ``sg13g2_tielo``, ``RESET_B`` on the tie-high net, an open ``Q`` and the clock net
       that the map gives. Any other flop left out still fails.
     - ``make scanflush-cases`` (each rule fails once); the negative cases
       ``top_spare_output``, ``top_spare_scan_enable``, ``top_spare_unmapped`` and
       ``floorplan_spare_scan_enable``; both flushes in ``make signoff``, which passed in
       run R4 with 52 spare flops accepted in the partition and 294 at the top
   * - S2
     - Every ungated clock leaf of the partition already drives eight registers, the kit's
       fanout limit, so a spare flop on a leaf breaks the fanout of eight.
     - Serious
     - Each island has a clock leaf of its own, a ``sg13g2_buf_4`` on the nearest ungated
       tree net of its clock with seven loads or fewer, next to that net's nearest pin. A
       tree net gains one load at most, the stage stops on any clock net above eight
       loads, and a later fix never edits the tree.
     - Sign-off's ``electrical`` check (the fanout of 8 on clock nets too) and ``[frozen]``
       with ``clock_tree``, in ``make signoff``; the stage's clock report gives the arrivals
       below each tree net that gained a buffer, before and after. Both passed in run R4,
       where no register moved by more than 0.032 ns
   * - S3
     - The spread rule (every logic cell within 150 um of an island) needs islands in
       every region that holds logic. An island left out, or a region without islands,
       leaves logic beyond reach, and the top's narrow spine needs islands every 40 to
       80 um along it.
     - Moderate
     - Islands are planned in every region that holds logic and nowhere else. The
       partition's port corner, where no place with room lies within reach, is waived and
       reported by count and farthest distance, and stays a listed weakness.
     - ``make check-spares-part`` and ``make check-spares-top`` on each final database,
       which fail on a database with an island removed; both passed in run R4 (26 and 43
       islands)
   * - S4
     - No spare flop in the register port's clock domain, so a fix in the ``reg_clk``
       front end would have no flop of its clock.
     - Moderate
     - At the top an island within 150 um of a ``reg_clk`` net with room takes its clock
       from ``reg_clk``. The other islands take ``core_clk``.
     - ``make check-spares-top`` traces each island's clock buffer and every register to its
       clock port in the DEF, and fails unless every ``reg_clk`` register lies within 150 um
       of an island on ``reg_clk``; it failed on R4's top with those islands moved onto a
       ``core_clk`` net (negative case ``spares_top_reg_clk``). On R4's top: 7 of 43 islands
       on ``reg_clk``, its 89 registers within 123.6 um of one.

Metal-only fix of release 1.3
-----------------------------

The plan of release 1.3 (specification, Metal-only fix) gets the same review. The rows keep
the numbers K1 to K4 under which the fix was planned.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - ``ID`` is a constant of the register core, loaded into the ``core_clk`` register
       ``read_data`` under the core's own address decode, while the ``reg_clk`` front end
       only copies ``read_data``. A bit set in the front end would need a new 12-bit
       decode there, and ``equiv`` would fail on ``read_data[1]`` and ``reg_rdata[1]``.
     - Serious
     - Bit 1 is ORed from the core's existing ``ID`` decode into the local read data ahead
       of ``read_data[1]``, so the layout matches the resynthesised netlist register by
       register.
     - Sign-off's ``equiv`` against release 1.3's synthesised netlist, and the benches'
       ``ID`` tests, which expect ``0x53524203`` (``make test-function``, and the
       mutants of ``make test-mutants-lines`` that set ``ID`` back)
   * - K2
     - A database read back from a spliced DEF loses OpenROAD's module hierarchy, so its
       SPEF leaves most nets unannotated (STA-1650) and the partition's Liberty would be
       written from unannotated timing.
     - Moderate
     - Only the touched nets' wires are copied back into release 1.2's database, by wire,
       and the stage fails rather than release a held net that the router names. Where the
       router is run in the database itself, the final stage fails on any net beyond the
       touched ones whose wires changed.
     - Sign-off's ``parasitics`` check at both levels, the wire comparison of the final
       stage, and ``make check-metal-views`` (every arc of the partition's views against
       release 1.2's)
   * - K3
     - The notch-edge density ``tool:`` rows are keyed to ``srb_top_spare``, so under
       ``srb_top_metal`` the same markers give SIGNOFF FAIL, the hand-off refuses the top
       and ``--release`` fails on more than those rows.
     - Moderate
     - Both rows stand under ``srb_top_metal`` in ``signoff/pending`` too. The top is
       expected to end OPEN on them alone, to be handed off with them accepted and listed,
       and to fail ``--release`` on them alone, with ``make top-density-windows`` standing
       in.
     - ``make signoff`` and the hand-off of release 1.3
   * - K4
     - The scan flush, the floorplan checks' map reader and the spare checks each require
       exactly seven columns, so a map row that carries the release and the driven net
       stops them with an unparsed line.
     - Minor
     - All three readers take release 1.2's seven-column map and the nine-column map of
       release 1.3, chosen by the header, and fail on any other line shape.
     - The scan flush, floorplan and spare checks in ``make signoff``, which read the
       nine-column maps of release 1.3's levels, and the negative cases
       ``spares_used_unparsed``, ``spares_used_listed_free`` and ``top_spare_used_free``

Release 1.4
-----------

The three faults that release 1.4 mends were found on release 1.3's design and get the same
review: each row gives the failing case and the test or run that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The host holds ``reg_req`` after an acknowledged ``ID`` read, and a core reset of
       the minimum length falls. The front end keeps its request high, so the core
       performs the read again after the reset. The host lowers ``reg_req`` and raises a
       read of ``SCATTER``, which the late acknowledge completes with the ``ID`` value; a
       write there is acknowledged before it is performed.
     - Serious
     - The front end lowers its request at the edge where the synchronized acknowledge
       arrives, and drives ``reg_ack`` from its own register, which rises at that edge
       and falls with ``reg_req``. The next capture waits for the core's acknowledge to
       fall.
     - ``test=ack_across_reset`` (a request lowered at each of the 15 ``reg_clk`` edges
       after the reset's fall, then a read or a write of another register, with a
       handshake monitor), and the mutants of ``make test-mutants-lines``
   * - D2
     - A threshold write lands between the two singles of a pair. Single A was judged
       against the old window and single B against the new one, so a pair that both sets
       reject is counted.
     - Moderate
     - The pair stage holds single A's scaled energy and judges both singles in single
       B's cycle, against one set of thresholds.
     - ``test=threshold_switch`` (full-rate pairs with one single in each of two ranges,
       the window written between the ranges during traffic, for both windows)
   * - D3
     - Both sign-off modes hold ``scan_en`` by case analysis, so no path from it is timed
       and the scan-enable tree to every scan flop and clock-gate test enable has no
       setup or hold figure.
     - Moderate
     - Mode ``shift`` leaves ``scan_en`` free at both levels, timed against ``core_clk``
       with the 25% port budget; its paths into the top's ``reg_clk`` registers are
       bounded to the shift cycle less that budget.
     - Sign-off's ``slack``, ``constrained`` and ``exceptions`` in mode ``shift`` at both
       levels; in run R7 the worst ``scan_en`` setup slack is +11.258 ns and hold
       +0.645 ns (run record Release 1.4 sign-off)
