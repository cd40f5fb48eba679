Ouarza-SRB specification
========================

Ouarza-SRB builds the coarse sinograms that a preclinical PET scanner's host uses for
scatter estimation. It sits between the coincidence sorter and the host readout DMA,
takes one coincidence per core cycle at 103 MHz, corrects both singles through a
bilinear lookup grid, classifies the pair into the photopeak or the scatter window and
counts it into a 32 x 32 sinogram of that window. The host reads the two sinograms out
as one stream of 1024 words.

What is seen at the ports and in the registers is specified in the interface
specification, which the reference model and the testbench follow. This document
covers the implementation: the units, the memories, clocking, reset and test, the
floorplan, the power grid and the budgets.

Structure
---------

The design is one top, ``srb_top``, with four identical hardened partitions,
``srb_part`` (``u_part0`` to ``u_part3``). Each partition holds four SRAM macros, so the
block has 16. We keep the partitions identical so that one hardened layout serves all
four copies, and we place the top's own logic in the spine between them and in block
T on the south edge.

.. list-table::
   :header-rows: 1

   * - Level
     - Holds
     - Cells (plan)
   * - ``srb_top``
     - Dispatch, outstanding count, drain sequencer, four-way sum, readout FIFO, register
       port, control and status, spine pipeline stages
     - 13,000
   * - ``srb_part``
     - Grid lookup and interpolation, correction, pair stage, histogram update pipe,
       four SRAMs
     - 17,000 each

Data flow
---------

The top deals each event to the next partition in turn. A partition takes one
coincidence every four cycles and processes one single every two cycles, so the four
partitions together keep up with the link's one event per cycle with no back-pressure.

Partition pipeline
~~~~~~~~~~~~~~~~~~

1. Input register for the pair at the partition's port.
2. Grid address. The cell index is ``(7 x) >> 10`` and the fraction ``(7 x) & 1023``,
   for x and y alike. Rows ``r`` and ``r+1`` always have opposite parity, so one read of
   each bank gives all four corners.
3. Grid read. Bank 0 holds the even rows and bank 1 the odd rows. Each bank gets its own
   address ``{block, row[2:1], column}``: for odd ``r`` bank 0 takes ``(r+1)[2:1]`` and
   bank 1 ``r[2:1]``, and the two rows are swapped before the y interpolation. The banks
   are read on every other cycle, single A and then single B. The free cycles serve
   grid writes and reads from the register port.
4. Read data register, loaded only on lookup reads through a clock gate, so its input
   has no multiplexer. The grid macro's clock-to-output is 6.5 ns of the 9.7 ns period
   at the slow corner, which leaves room for nothing else on that path. A host grid
   read loads its own capture register.
5. Bilinear interpolation of dx, dy and gain, first in x and then in y, with no
   rounding until the end.
6. Correction of x, y and energy, with clamping.
7. Pair stage: window, axial limit, crystals, view and radial bin.
8. Histogram read-modify-write into the window's two-port macro, port B reading and
   port A writing.

Cycle by cycle, with E0 the edge that samples ``pair_valid`` at the partition's port:

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered
   * - E0
     - Port registers
   * - E1, E2
     - Single A: grid address into the bank registers, then the bank read
   * - E3
     - Single A: lookup read data register; single B: its address
   * - E4 to E9
     - Single A: x interpolation of the top and bottom rows, then y interpolation in a low
       and a high pass, giving gain, dy and dx
   * - E10, E11
     - Single A: correction, then its window and axial decisions
   * - E13
     - Single B reaches its decisions; the pair's bin, window and verdict are registered
   * - E14 to E19
     - Histogram address, read, read data register, increment with forwarding, write
       register, write and retire register
   * - E20
     - ``retire`` at the port

A drain returns its counts five cycles after the edge that samples ``drain_valid``
(``DRAIN_LATENCY``). A grid write is done three or four cycles after ``cfg_valid``, a
grid read five or six, and any other access two. A preload is done seven cycles after
``cfg_valid`` when the update pipe is free, and one cycle later for each cycle in which an
update or drain takes the pipe first.

Histogram update
~~~~~~~~~~~~~~~~

An update takes five cycles from its registered address to its write: address, read,
read data register, increment with forwarding select, write register. The next update
of the same histogram can come four cycles later and is then read at the same edge at
which the earlier one writes. The macro gives no defined data in that case. We keep
every increment in a forwarding queue, with its window, bin and new count, from the
increment until two cycles after its write, so the queue holds the last four
increments. At the increment the newest older match replaces the SRAM data. The
increment with its forwarding select closes in one cycle and saturates at
2\ :sup:`32` - 1.

A drain uses the same pipe at one bin per cycle on both histograms, returns the old
counts and writes zero. Its writes enter the same queue. A host preload enters the pipe
in a cycle that no update or drain uses.

Top
~~~

- **Dispatch.** The event input register sits in the spine at the end of the event
  channel. Malformed events are counted there and dropped. Every other event goes to
  the next partition as a 72-bit pair (4-bit block numbers) on a broadcast bus with a
  valid for each partition.
- **Outstanding count.** The top counts events from their acceptance on the link until
  the partition's retire pulse, or until the dispatch drops a malformed one. A drain or
  clear starts only when ``ev_ready`` is low and the count is zero, so no accepted
  event can still be on its way to a partition.
- **Readout.** The drain sequencer broadcasts ``drain(bin)`` for bins 0 to 1023. The
  four results are summed per window with saturation, ``u_part2`` and ``u_part3`` first,
  then ``u_part0`` and ``u_part1``, and written into the readout FIFO. ``rd_data`` and
  ``rd_valid`` come from output registers at the south pins, loaded ahead from the FIFO
  head. The sequencer issues a bin only when the FIFO has a free entry for every result
  in flight.
- **Register port.** A ``reg_clk`` front end captures address, data and write bit in
  registers without reset and then sends the request to the core through a
  synchronizer. The core performs the access on its own registers or on the partitions'
  configuration bus and returns the acknowledge through a synchronizer. Grid and
  threshold writes go to all four partitions, and the acknowledge waits for all four.
- **Control and status.** Control, thresholds, commands, busy and idle flags, and four
  saturating event counters.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Per partition
     - Size (um)
     - Clock to output, slow
   * - Grid bank, even and odd rows
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - 784.48 x 191.34
     - 6.5 ns
   * - Histogram, photopeak and scatter
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 2
     - 685.49 x 385.37
     - 7.5 ns

Every macro is instantiated through a wrapper. ``A_DLY`` and ``B_DLY`` are tied to 1,
as the macro's datasheet requires, the BIST inputs are tied inactive and ``A_BM``
carries the write mask. In ``test_mode`` the wrappers hold the memory enables low, so
scan shifting cannot change the contents.

The grid banks are never cleared. A core reset clears the registers that drive a
bank's enables and address asynchronously, possibly inside the macro's setup and hold
window, so the interface specification declares the grid contents undefined after
any core reset and the host reloads them.

Clocking, reset and test
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 9.708 ns
     - Everything except the register port front end
   * - ``reg_clk``
     - 40 ns
     - Register port front end, asynchronous to ``core_clk``

- Each partition has its own core clock tree, and the top has one. The top's tree
  allows for the insertion delay that the partition's timing view gives, so that the
  registers on both sides of a partition port are balanced.
- Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with ``scan_en`` on the test
  enable. We gate the interpolation and pair stages on their valids, the grid read data
  register on lookup reads and each readout FIFO entry on its write.
- Both resets are asserted asynchronously and released through a two-stage
  synchronizer in their own domain. Each partition synchronizes ``core_rst_n`` itself.
  In ``test_mode`` the synchronizers are bypassed, so the reset ports control every
  flop directly.

Register port crossings
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - Request
     - ``reg_clk`` front end
     - core
     - Two-stage synchronizer
   * - Address, write bit, write data
     - ``reg_clk`` holding registers, no reset
     - core
     - Held stable from before the request until the acknowledge returns low
   * - Acknowledge
     - core
     - ``reg_clk``
     - Two-stage synchronizer: the first stage is also cleared by the core reset, the
       second only by ``reg_rst_n``
   * - Read data
     - core
     - ``reg_clk`` holding register, no reset
     - Loaded from data that is stable while the acknowledge is high

The front end captures the access on the first edge at which it sees ``reg_req``, and
accepts the next request only after the synchronized acknowledge has returned low. A
``reg_rst_n`` during an access therefore leaves the holding registers unchanged for as
long as the core may read them. At the edge where the synchronized acknowledge arrives,
the front end lowers the request, loads ``reg_rdata`` and raises ``reg_ack`` from a
register of its own, which falls when ``reg_req`` falls. An acknowledged access thus has
no request left for the core to see after a core reset, and ``reg_ack`` never rises for
an access that the core has not performed for the request held. The core reset clears
only the first acknowledge stage. Its input, the core's acknowledge, is low in reset, so
the second stage follows it on ``reg_clk`` edges.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

- ``core_rst_n``: the core registers clear at once, but the acknowledge must flush
  through two ``reg_clk`` stages and an acknowledge in flight must complete. We ask for
  3 ``reg_clk`` cycles (120 ns) and 16 ``core_clk`` cycles (155.3 ns).
- ``reg_rst_n``: the core must see the request fall (two core cycles), drop its
  acknowledge, and the first acknowledge stage, which ``reg_rst_n`` does not clear,
  must sample that low before the front end takes a new request. We ask for 4
  ``reg_clk`` cycles (160 ns).

Scan
~~~~

Full scan at both levels. Chains are stitched by location after placement, with no
chain ending on a synchronizer's first stage. The partition has four core chains. Top
chain ``k`` (1 to 4) runs through the top's own core flops and chain ``k - 1`` of each
partition, and passes a lockup latch (``sg13g2_dllrq_1``) wherever it leaves a
partition. Chain 0 holds the ``reg_clk`` domain. The spare flops of release 1.2 are the
only flops outside the chains (section Spare cells).

Floorplan
---------

Utilization is standard-cell area, with scan flops and before repair, over the core
area less the macros and their halos. Partitions start at 53% by this measure.

Partition
~~~~~~~~~

The partition is about 1,620 um wide, which is what the two grid banks side by side
need (2 x 784.48 um, with at most 15 um between them and clearance at the edges). Its
height is 576.71 um of macros, plus their halos, plus the logic band:

``band = (cell area / 0.53 - strip beside the histograms) / 1,620``

The two histogram macros sit side by side along the north edge with their pins facing
south, and the two grid banks along the south edge, mirrored so that their pins face
north. The logic band between them holds the pipeline, with the lookup near the grid
banks and the update near the histograms. The ports sit on the east edge of the band.
Signals use Metal1 to Metal5. Power runs on Metal5 (horizontal straps that also cross
the macros to reach their Metal4 pins) and TopMetal1 (vertical straps, the block's
supply pins).

Top
~~~

The top is an L, about 3.5 x 2.4 mm, with the northeast notch a quarter of the bounding
box for the chip's TDC array.

- The west column holds ``u_part0``, ``u_part2`` and ``u_part3`` from south to north,
  each R0 with its ports facing east.
- The spine, 240 um wide, runs the full height east of the west column. The plan's
  120 um did not route (design review, I1).
  ``u_part1`` sits east of it, mirrored (MY) so that its ports face the spine.
- Block T, under ``u_part1`` on the south edge, holds the readout sum and FIFO, the
  register port and control. Its height sets the notch at a quarter of the bounding
  box.
- The event link's 82 pins enter on the west edge, in the channel between ``u_part0``
  and ``u_part2``, split over Metal3 and Metal5 because one layer holds only about 62
  tracks in 30 um. The first register is in the spine.
- Readout and register port pins sit on the south edge below T.
- Plain channels between partitions are at most 30 um wide. The top routes signals on
  Metal1 to Metal5 in the spine, in T and in the channels only.

RTL freeze
----------

The RTL of both levels is frozen from the commit that adds this section. The outlines and
pin orders below are delivered to chip integration with it, and are fixed from then on. A
later RTL change needs a reason from a report, a review or a failing test, and is made as
an ECO on the frozen design, or by a new run of the whole flow that keeps the outlines and
pin orders. Release 1.4 is such a run, and its RTL is frozen in turn.

Releases
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Release
     - Pair classification
     - How it is built
   * - 1.0
     - Photopeak if both singles lie in the photopeak window, scatter if both lie in the
       scatter window, otherwise rejected
     - The frozen RTL, through the whole flow
   * - 1.1
     - Photopeak if both singles lie in the photopeak window, scatter if each lies in
       either window, otherwise rejected
     - A functional ECO on release 1.0's routed partition
   * - 1.2
     - As release 1.1
     - Spare cells added by an ECO on release 1.1's routed levels (section Spare cells)
   * - 1.3
     - As release 1.1, with a saturated single in neither window, and ``ID`` 0x53524203
     - A metal-only ECO on release 1.2's routed levels, made with its spare cells
       (section Metal-only fix)
   * - 1.4
     - As release 1.3, with both singles of a pair judged against one set of thresholds
     - A new run of the whole flow from the RTL, with spare cells added to both routed
       levels as in release 1.2

Release 1.4 changes three things, and is built anew because two of them need new
registers in both levels, more than the spares hold:

- The register port's front end lowers its request when the acknowledge arrives and drives
  ``reg_ack`` from a register of its own (section Register port crossings).
- The pair stage holds single A's scaled energy and judges both singles in single B's
  cycle, against one set of thresholds.
- Mode ``shift`` times ``scan_en`` from its port to every scan enable and clock-gate test
  enable at the shift period (section Timing exceptions).

The ECO scripts and patches of releases 1.1 and 1.3 stay in ``eco/`` and ``flow/``, and make
builds those releases at commit 94b9413.

Release 1.1 has one reason, a change request: a mixed pair, with one single in the
photopeak window and the other in the scatter window, was rejected by release 1.0,
although one of its photons has scattered, so the scatter estimate lost those
coincidences. They are now counted in the scatter window. The interface specification
(Pair classification) gives the rule of both releases.

The change is one gate level in the pair stage, so it is made as an ECO on release 1.0's
layout rather than by building the block again. Release 1.0's RTL and scripts stay as
they are, and make still builds release 1.0 exactly. The RTL and bench changes are a
patch in ``eco/``, which make applies to a copy of the sources. The partition's ports,
outline, pins, macros and clock tree do not change, nor does the top's RTL or layout.

Partition outline and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition is a rectangle of 1,620 x 797.58 um, at 53% starting utilization (52.95%
measured at placement). All 243 signal pins and the clock are on the east edge, in one
band from y = 210.84 to 392.70 um, on Metal3 and Metal5. The supply pins are the
vertical TopMetal1 straps.

.. list-table::
   :header-rows: 1

   * - Order on the east edge, south to north
     - Pins
   * - Event pair
     - ``pair_valid``, ``pair_data[0]`` to ``pair_data[71]``
   * - Configuration
     - ``cfg_valid``, ``cfg_write``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``, ``cfg_done``,
       ``cfg_rdata[31:0]``
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
   * - Clock and reset
     - ``core_clk``, ``core_rst_n``
   * - Status
     - ``idle``, ``retire``, ``retire_counted``
   * - Drain
     - ``drain_valid``, ``drain_bin[9:0]``, ``drain_data_valid``, ``drain_data[63:0]``

Top outline and pins
~~~~~~~~~~~~~~~~~~~~

The top is an L with its vertices at (0, 0), (3528, 0), (3528, 1117.28),
(1904.16, 1117.28), (1904.16, 2445.66) and (0, 2445.66) um. The notch is 25.0% of the
3,528 x 2,445.66 um bounding box.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Pins
   * - West
     - South to north, from y = 803 um
     - ``ev_valid``, ``ev_ready``, ``ev_data[0]`` to ``ev_data[79]``
   * - South
     - West to east, from x = 1,694 um
     - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[4:0]``,
       ``scan_out[4:0]``, ``rd_valid``, ``rd_ready``, ``rd_data[0]`` to ``rd_data[63]``,
       ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_ack``, ``reg_write``,
       ``reg_addr[11:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``

Along the south edge, pins stand in pairs at one position, one on Metal2 and one on
Metal4, so neighbours in the list may share a position. The floorplan scripts place every
pin by query, and the exact positions are in the DEF of any stage. The east and north
edges carry no pins. Supply enters at the five taps per rail listed under Power.

Spare cells
-----------

Release 1.2 adds islands of spare cells to both levels, so that a later logic fix can be
made in the metal and via layers alone, with no new base masks. A scripted stage inserts
them before fill into each routed level: in release 1.2 release 1.1's ECO partition and
release 1.0's top, and in release 1.4 the levels of its own run. No start cell moves and
only fill is displaced. Each island holds a clock buffer (``sg13g2_buf_4``) and
15 cells, two ties and the kinds that both netlists use most:

- two each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_1``;
- one each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xnor2_1``
  and ``sg13g2_buf_1``;
- two ``sg13g2_sdfrbpq_1``, the design's scan flop with reset;
- one ``sg13g2_tiehi`` and one ``sg13g2_tielo``.

Instances are named ``spare_iNN_<kind>`` (``spare_i04_nand2_1``, ``spare_i04_flop_0``).

Every logic cell (every placed standard cell but fill, antenna diodes and spares) must lie
within 150 um Manhattan of an island's centre, the mean of its placed gates and ties. The
island plan works to 140 um and then measures reach from the placed cells, adding islands
where logic is left beyond 150 um. The flops need a free run of 16.8 um, which the densest
rows lack, so they can stand farther off, and their distance to the logic is reported apart.
An island's second flop takes the free place nearest its first, so that the two stand side
by side on their clock net. In the partition islands stand in the
logic band between the macro strips (x 18.24 to 1616.16 um, y 195.12 to 408.43 um) and in
the strip beside the histograms (x 1404.05 to 1616.16 um, y 408.43 to 793.80 um). At the
top they stand in the spine (x 1664.16 to 1904.16 um, full height) and in block T
(x 1904.16 to 3524.16 um, y 3.78 to 311.92 um), never in the channels or the notch. The
island plan starts from the lattice on which Manhattan discs tile the plane, moves each
point to the nearest place with room, fills the gaps greedily and drops redundant islands.
An island's cells go into the free rows nearest its centre, widest first. The top's spine
needs more islands than its area suggests. A disc of 140 um centred in the 240 um spine
reaches only 2 x (140 - 120) = 40 um along either edge, so islands follow each other every
40 um in one file, or every 80 um in two staggered files.

The rows at the partition's port corner (x 1500 to 1620 um, y 190 to 310 um) have 98.5% of
their sites used. An island planned near them finds no room for its cells there, and its
placed centre moves 50 um or more away. Logic in that box is waived from the spread rule and
reported by count and farthest distance. This is a known weakness, and the release run
record gives its figures.

Every spare input is on the island's tie-low net ``spare_iNN_lo`` except the flops'
``RESET_B``, which is on the tie-high net ``spare_iNN_hi``, so data, scan input, scan
enable and reset are all inactive. Outputs have no net. The spare flops are in no scan
chain, and the project's scan checks accept exactly these flops outside the chains
(verification plan, Other checks).

The kit's fanout limit of 8 binds clock nets too, and every ungated clock leaf of the
partition already drives eight registers and can take no spare flop. Each island therefore
has a leaf of its own. Its buffer ``spare_iNN_clkbuf`` joins the nearest ungated net of the
island's clock tree with room for one more load (seven loads or fewer, reached from the
clock port through buffers alone, reaching registers but no macro or partition, and leading
those registers by 0.35 ns at most at the slow corner, which leaves out the tree's delay
chains), and its
output net ``spare_iNN_clk`` clocks the island's two flops. The buffer stands next to that
net's nearest pin, so that a long wire loads the spare flops and not the tree, and the plan
fails if it stands over 600 um from either flop, which keeps their clock pins under
sign-off's 150 ps of slew at the typical corner. A tree net
gains one load at most, the stage stops on any clock net above eight loads, and a later fix
never edits the tree. The partition has ``core_clk`` only. At the top an island within
150 um of a ``reg_clk`` net with room takes ``reg_clk``, so that the register port's front
end has spare flops of its own clock, and the others take ``core_clk``.

A fix takes the nearest free spares of the cells that it needs
(``scripts/nearest_spares.py``) and is made on a copy of the level's final database. Within
an incremental global route, each spare input used leaves its tie net for the fix's net and
each output used gets a new net. The level's spare map then marks each used spare with the
release and the net that its output drives (``scripts/mark_spares.py``), so that later fixes
and checks take only the spares still free. Every touched net loses its wire and is routed
again by detailed route. No antenna diode may be added, because it would change the base layers. The
level's final stage, stream, fill and sign-off follow, with a ``[frozen]`` check that keeps
``base_layers``, pins and outline. A trial of this method on the partition is recorded in
the runs index.

Metal-only fix
--------------

Release 1.3 is the first fix made with the spares. A single whose scaled energy exceeds
4095 has saturated and lies in neither window, and ``ID`` reads ``0x53524203`` (interface
specification, Pair classification and Register map). The RTL, model and bench changes are
a patch in ``eco/`` applied after release 1.1's. Each level's change list in ``eco/`` names
every pin that moves and the net that it joins, mapped by hand onto free spares near the
changed logic:

.. list-table::
   :header-rows: 1

   * - Level
     - Spares (island i24 at each level)
     - Change
   * - Partition
     - ``inv_0``, ``nor2_0``, ``inv_1``, ``nor2_1``
     - ``u_pair/in_photopeak`` and ``u_pair/in_scatter`` each pass an inverter and a NOR2
       with the saturation bit, taken from ``u_pair/net3170``, a buffered copy of
       ``energy_scaled[12]``. Every load of the two decisions moves to the NOR2 outputs.
   * - Top
     - ``a21oi_0``, ``inv_0``
     - The core's ID decode (``u_reg_core/_0579_``, address 0 or no local read) and local
       read select (``u_reg_core/net3621``) form bit 1 of ``ID`` in the AOI21, which joins
       the NAND4 output ``u_reg_core/_0314_`` of the bit's local data. The inverter drives
       that output's one load, so ``read_data[1]`` takes ``ID`` bit 1 in the ``core_clk``
       domain.

The stage (``flow/eco/metal_patch.tcl``) reads release 1.2's final database, checks that
each spare is free, moves the pins inside an incremental global route kept off Metal4 and
Metal5, and routes the touched nets with detailed route among every other net's wires. No
cell is added, removed, moved or resized, and no antenna diode may be added. The final
stage's wire comparison fails if any net other than the touched ones changed, or if a
changed net holds a layer beyond the level's list. The spare map marks each used spare with
its release and the net that it drives.

Power
-----

TopMetal2 horizontal straps cross the whole L, and TopMetal1 serves the top's own
regions and joins each partition's TopMetal1 straps. Five taps per rail come from the
chip ring on the south and west edges only, because the east and north edges face the
TDC and its quiet supply. ``u_part2`` and ``u_part3`` are fed from the west taps over the
longest runs, so their straps are sized first.

The static IR-drop limit is 2% at 1.25 times the peak workload's power. The peak workload
is the bench's sustained full-rate acquisition with every coincidence in an energy window
(Ouarza-SRB requirements, section 3). That is the acquisition window of ``test=workload``,
so the power that sign-off measures over that window is the peak workload's power. The drop
is linear in the load current, so the limit is 1.6% at that power. The drops of the two
levels add, so we share it out: 1.2% to the top and 0.4% to each partition. Supply current
density at 1.25 times the peak power stays under 70% of the technology LEF's DC limit in
every strap and via.

The power varies little over that window. In run S7 sign-off measured 22.96 mW for the
partition and 105.5 mW for the block, and over the window's 1 us sub-windows (``make
power-windows`` on S7's outputs) they draw 21.82 to 23.21 mW and 100.9 to 106.5 mW. The
lowest is the first microsecond, which opens with the first event taken. As a sensitivity
we also take the fast corner, where the cells draw the most (``make power-fast``). On
release 1.1's outputs of run E1 the block draws 130.1 mW there, and at 1.25 times that the
partition's drop is 0.4184%, the top's 0.3954%, the merged grid's worst copy 0.8767% and
the worst current density 40.82% of the DC limit, each within its limit above. Release
1.0's outputs of run S7 give the same figures to within 0.03 points.

Each level's sign-off sees only part of the supply path. The partition's run feeds its
grid at its own TopMetal1 pins, and the top's run sees the partitions as abstracts whose
straps are pins. Current from a west tap, however, runs along the partitions' TopMetal1
straps to reach other TopMetal2 straps and the neighbouring partitions. We therefore
judge IR drop and current density on the merged grid of the top and all four
partitions, at 1.25 times the peak workload's power, with the five taps per rail as the
only sources, before the partition straps are frozen.

Sizes and budgets
-----------------

Cell counts
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - First synthesis
     - Now
   * - ``srb_part``
     - 17,000
     - 10,616
     - 10,961 (1,611 flops, 17 clock gates) in run S6, after the host grid capture
       narrowed to 32 bits (design review R13)
   * - ``srb_top``, own logic, FIFO_DEPTH 8 / 16 / 24
     - 13,000
     - 6,140 / 7,675 / 8,795
     - 8,765 at depth 24

Counts leave out the SRAMs and the buffers that the mapper inserts and the floorplan
removes. ``FIFO_DEPTH`` is 24, the accepted depth that brings the top nearest its
estimate. Both levels stay below their estimates with the function complete, and
nothing was added to make up the difference. The partition's 17,000 was an estimate
made before the datapath widths were fixed.

Drain rate
~~~~~~~~~~

A drained bin's result returns to the sequencer's credit count 13 cycles after the bin
is issued: two spine stages to ``u_part2`` and ``u_part3``, the partition's five cycles,
one stage down the spine, three sum stages and the FIFO write. A FIFO at least as deep
as this round trip never runs out of credit, so with ``rd_ready`` held high the drain
runs at min(1, FIFO_DEPTH / 13) bins per cycle. At depth 24 that is one bin per cycle;
the bench measures 1,013 cycles per 1,000 bins, start-up included. At depth 8 it would
be 8/13 of a bin per cycle.

Register access
~~~~~~~~~~~~~~~

An access that goes to the partitions takes longer than one of the top's own registers
(interface specification, Handshake), because the core waits for ``cfg_done`` from every
addressed partition across the spine.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's port budgets are ours, derived from the spine. The top registers the
dispatch, configuration and readout buses at least once per millimetre, so a spine
register sits within about 1 mm of every partition port, and the partition registers
every port on its side. At the slow corner with maximum RC and 5% derate:

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Spine register clock-to-output with its local buffer (``dfrbp_1``, ``buf_4``)
     - 0.45
   * - 1 mm of buffered wire (one ``buf_4`` repeater)
     - 0.53
   * - Setup of the capturing register
     - 0.24
   * - Distance of a port register from the mean clock arrival (the sign-off rule)
     - 0.50
   * - Outside share of an input path (0.45 + 0.53 + 0.50)
     - 1.48 (15%)
   * - Outside share of an output path (0.53 + 0.24 + 0.50)
     - 1.27 (13%)

We give each partition port 40% of the period (3.883 ns) outside the block, in and out,
with a minimum of 0. The top then keeps about 2.4 ns of margin on every hop, and the
partition keeps 5.5 ns for its port buffer and register. Scan ports get 25% in ``func``,
and every port 25% of 40 ns in ``shift``.

Clock skew
~~~~~~~~~~

Every port budget counts from a mean clock arrival. The block's ports count from the mean
at the top's port registers, and each partition's ports from the mean at that partition's
own registers. The partition port budgets above keep 0.50 ns for the distance of a port
register from that mean, and we use the same 0.50 ns as the window for every clock group
of the flat block, at both corners and in both modes. Arrivals are nominal, taken midway
between early and late at each register's active edge, as the mean is taken for the
budgets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar (ns)
   * - Distance of each of the top's port registers from the mean of the block's port
       registers of its clock
     - 0.50
   * - Offset of the mean of each group (the top's register trees, each gated readout FIFO
       entry, each partition copy) from that mean
     - 0.50
   * - Distance of each register on a path across a partition boundary, on either side,
       from the copy's mean
     - 0.50
   * - Offset of the mean of the spine registers at a copy's ports from the copy's mean
     - 0.50
   * - Spread of each group, latest arrival less earliest
     - 1.00
   * - Skew of each register pair with a path across a partition boundary, either way
     - 1.00

Two registers inside one window differ by at most 1.00 ns, so the spread of a group and
the skew of a boundary pair get twice the window. The top balances its partition branches
at the slow corner only. How the groups move against each other towards the fast corner
is held by the window at each corner.

The timer adds its own share to these nominal figures. The 5% derate acts on the clock
paths of launch and capture beyond their common part, which is short because every branch
starts at the clock port. At the top's mean insertion delay of 2.76 ns at the slow corner
and 1.21 ns at the fast corner (sign-off of run T11), that is up to 0.28 ns and 0.12 ns.
For setup, a boundary pair at the full 1.00 ns, with the derate and the 0.3 ns
uncertainty, takes 1.58 ns, which the 2.4 ns margin of a spine hop covers. For hold, the
budgets give 0 ns outside a block, so a capture up to 1.17 ns (1.00 + 0.12 + 0.05) later
than its launch must be covered by the data path. Each level's hold repair provides that,
the top's against the partitions' views, which carry their insertion delay, and flat
timing judges every such path.

``make clock-report`` measures these figures on the flat block, with every partition copy
in place.

Timing exceptions
~~~~~~~~~~~~~~~~~

There is no multicycle path and no false path inside one clock. The exceptions are:

- case analysis on ``test_mode`` in both modes and on ``scan_en`` in mode ``func``. Mode
  ``shift`` times ``scan_en`` as a port against ``core_clk`` with the 25% budget, and
  bounds its paths into the top's ``reg_clk`` registers to 30 ns, the shift cycle less that
  budget. The flow's own timing frees ``scan_en`` in mode ``func`` for hold repair and cuts
  its setup there, since mode ``shift`` times it;
- the asynchronous reset inputs, bounded to half a core period to their synchronizers
  and to the partitions' reset pins, with hold cut because release is timed from each
  synchronizer's last stage;
- the four register port crossings of the table above, each bounded to one core period
  with hold cut. The core samples the held address and data at least two core cycles
  after the request reaches its synchronizer, and they do not change until the
  acknowledge is low again.