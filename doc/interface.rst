Ouarza-SRB interface
====================

Ouarza-SRB takes paired PET events from the coincidence sorter, corrects each single
through a per-block lookup grid, classifies the pair into the photopeak or the scatter
window and counts it into one bin of a 32 x 32 sinogram for that window. The host loads
grids and thresholds through a register port and reads the sinograms out as a stream.
This note gives what is seen at the ports of ``srb_top`` and in its registers, fully
enough to build a reference model and a testbench from it.

Ports
-----

All ports except the register port and the scan inputs are timed on ``core_clk``.
Every handshake transfers on a rising clock edge at which both sides are high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 103 MHz (9.708 ns)
   * - ``core_rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous assertion
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 25 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     -
     - Register port reset, active low, asynchronous assertion
   * - ``ev_valid``
     - in
     - 1
     - core
     - Event offered
   * - ``ev_ready``
     - out
     - 1
     - core
     - Event taken; from a register, independent of ``ev_valid``
   * - ``ev_data``
     - in
     - 80
     - core
     - Coincidence: single B in ``[79:40]``, single A in ``[39:0]``
   * - ``rd_valid``
     - out
     - 1
     - core
     - Readout word offered; from a register
   * - ``rd_ready``
     - in
     - 1
     - core
     - Readout word taken
   * - ``rd_data``
     - out
     - 64
     - core
     - Sum of one bin: scatter in ``[63:32]``, photopeak in ``[31:0]``
   * - ``reg_req``
     - in
     - 1
     - reg
     - Access request, four-phase
   * - ``reg_ack``
     - out
     - 1
     - reg
     - Access acknowledge, four-phase
   * - ``reg_write``
     - in
     - 1
     - reg
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - reg
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - Write data
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - Read data, valid while ``reg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional use
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in functional use
   * - ``scan_in``
     - in
     - 5
     -
     - Scan chain inputs; chain 0 is the ``reg_clk`` domain
   * - ``scan_out``
     - out
     - 5
     -
     - Scan chain outputs

Event link
----------

A single is 40 bits wide.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[39:32]``
     - block
     - Detector block, 0 to 15
   * - ``[31:20]``
     - energy
     - Raw energy, unsigned
   * - ``[19:10]``
     - y
     - Raw axial position, 0 to 1023
   * - ``[9:0]``
     - x
     - Raw transaxial position, 0 to 1023

An event is taken when ``ev_valid`` and ``ev_ready`` are both high at a rising edge of
``core_clk``. The sorter holds ``ev_data`` while ``ev_valid`` is high and ``ev_ready`` is
low. Because ``ev_ready`` does not depend on ``ev_valid``, an offer withdrawn before it is
taken has no effect. ``ev_ready`` is high exactly when all of these hold:

- ``core_rst_n`` is high and the post-reset clear has ended;
- ``CONTROL.acquire`` is 1;
- no drain or clear is pending or running.

In acquisition ``ev_ready`` stays high, so the link takes one event in every cycle. An
event is counted in ``COUNTED`` or ``REJECTED`` at most 27 core cycles after the edge that
takes it.

An event whose block number is above 15 in either single is malformed. It is taken,
counted in ``ACCEPTED`` and ``MALFORMED``, and has no other effect. Every other event is
dealt to one of the four partitions in turn (``u_part0`` first after a core reset) and
ends as exactly one count in ``COUNTED`` or ``REJECTED``.

Readout stream
--------------

``rd_valid`` and ``rd_data`` come from registers. Once ``rd_valid`` is high, it and
``rd_data`` hold until the word is taken by ``rd_ready``. ``rd_ready`` may be held low
for any time; the drain then stops until there is room.

A drain produces 1024 words, one for each bin in the order 0 to 1023. The word of bin
``n`` is the sum over the four partitions of that bin's counts, each window summed on
its own and saturated at 2\ :sup:`32` - 1:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``rd_data[63:32]``
     - Scatter window count of the bin
   * - ``rd_data[31:0]``
     - Photopeak window count of the bin

The bin number is not sent. The host counts words from the start of the drain.

Datapath
--------

The counts that a drain returns follow from the events, the grids and the thresholds
as below. All arithmetic is on integers; ``>>`` is an arithmetic shift right and
``floor`` rounds towards minus infinity.

Grid lookup
~~~~~~~~~~~

Each block has an 8 x 8 grid of nodes at positions ``1024 k / 7``. A node is 32 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - ``[31:20]``
     - gain
     - unsigned, 1 integer and 11 fraction bits
   * - ``[19:10]``
     - dy
     - signed two's complement, 10 bits
   * - ``[9:0]``
     - dx
     - signed two's complement, 10 bits

For a single with block ``k`` and raw position ``(x, y)``:

- column ``cx = (7 x) >> 10`` (0 to 6) and fraction ``fx = (7 x) mod 1024``;
- row ``cy = (7 y) >> 10`` (0 to 6) and fraction ``fy = (7 y) mod 1024``.

For each field ``v`` of the four nodes ``a = v(cy, cx)``, ``b = v(cy, cx+1)``,
``c = v(cy+1, cx)`` and ``d = v(cy+1, cx+1)``:

- ``top = 1024 a + (b - a) fx``
- ``bottom = 1024 c + (d - c) fx``
- ``sum = 1024 top + (bottom - top) fy``
- ``v' = floor((sum + 2^19) / 2^20)``

The result lies between the smallest and the largest of the four nodes, so it keeps the
field's width. Ties round upwards.

Correction
~~~~~~~~~~

- ``x' = min(max(x + dx', 0), 1023)`` and ``y' = min(max(y + dy', 0), 1023)``
- ``e' = min(floor((e gain' + 1024) / 2048), 4095)``

In release 1.3 a single whose scaled energy ``floor((e gain' + 1024) / 2048)`` exceeds
4095 has saturated, from pile-up or an overrange gain, and lies in neither energy
window. The largest scaled energy that the correction can reach is 8188. A scaled
energy of exactly 4095 is not saturated.

Pair classification
~~~~~~~~~~~~~~~~~~~

With the corrected singles A and B:

- The pair is in the photopeak window if both ``e'`` lie in
  ``[PHOTOPEAK.low, PHOTOPEAK.high]``. Otherwise it is in the scatter window if each ``e'``
  lies in ``[PHOTOPEAK.low, PHOTOPEAK.high]`` or in ``[SCATTER.low, SCATTER.high]``.
  Otherwise it is rejected. A mixed pair, with one single in each window, is therefore
  counted as scatter, and the windows may be apart, touching or overlapping.
- The pair is rejected if ``|y'A - y'B| > AXIAL.limit``.
- The crystals are ``a = 8 kA + (x'A >> 7)`` and ``b = 8 kB + (x'B >> 7)``, on a ring of
  128.
- ``s = (a + b + 64) mod 256`` and ``view = (s mod 128) >> 2`` (0 to 31).
- ``rho = |a - b| - 64``, negated when ``s >= 128``.
- The pair is rejected if ``rho < -32`` or ``rho > 31``, since its line lies outside the
  field of view. Otherwise ``radial = (rho + 32) >> 1`` (0 to 31).
- The bin is ``32 view + radial``.

A pair that is not rejected adds one to the count of its bin in its window, saturating
at 2\ :sup:`32` - 1. Each partition keeps its own copy of both histograms.

This is the rule of releases 1.1 and 1.2. In release 1.0 a pair was in the scatter window
only if both ``e'`` lay in ``[SCATTER.low, SCATTER.high]``, so a mixed pair was rejected.
In release 1.3 a saturated single lies in neither window, so a pair with one is rejected
and counted in ``REJECTED``, even where a window's high threshold is 4095. In releases
1.0 to 1.2 such a single took ``e'`` = 4095 and fell in any window that reaches 4095. The
axial and field-of-view rules and the counters are the same in every release.

Register port
-------------

Handshake
~~~~~~~~~

Each access is one four-phase handshake on ``reg_clk``:

1. The host sets ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises ``reg_req``.
   It holds them until ``reg_ack`` rises.
2. ``reg_ack`` rises once the access has been performed. ``reg_rdata`` is loaded at
   that ``reg_clk`` edge and at no other, and holds its value until the next access is
   acknowledged. Neither reset changes it. After a read it is the data read, and after a
   write its value is not specified.
3. The host lowers ``reg_req``.
4. ``reg_ack`` falls. The host may raise ``reg_req`` again in the next cycle.

The port captures address, data and the write bit in ``reg_clk`` registers on the first
edge at which it sees ``reg_req`` high, and the core reads only those registers. A read
of any register but ``GRID``, and a write of ``ID``, ``CONTROL``, ``COMMAND``, ``STATUS``, a
counter or an unlisted address, is acknowledged four ``reg_clk`` cycles after the edge
that first sees ``reg_req``. A write of ``PHOTOPEAK``, ``SCATTER``, ``AXIAL``,
``HIST_TARGET`` or ``HIST_PRELOAD`` and every ``GRID`` access take six to seven. Grid and
threshold writes take effect in all four partitions before ``reg_ack`` rises.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Unlisted addresses read as zero and ignore writes; the
access is acknowledged. A write to a register of access R is ignored and acknowledged.
Fields not listed, and the write-only registers, read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - R
     - ``0x53524203``
     - Block identifier and version
   * - ``0x001``
     - ``CONTROL``
     - RW
     - 0
     - ``[0]`` acquire, ``[2:1]`` partition select for grid reads and preloads (k selects
       ``u_part``\ k)
   * - ``0x002``
     - ``COMMAND``
     - W
     - 0
     - ``[0]`` drain, ``[1]`` clear; reads as zero
   * - ``0x003``
     - ``STATUS``
     - R
     - see below
     - ``[0]`` busy, ``[1]`` idle, ``[2]`` link open, ``[3]`` readout empty
   * - ``0x004``
     - ``PHOTOPEAK``
     - RW
     - 0
     - ``[11:0]`` low, ``[27:16]`` high
   * - ``0x005``
     - ``SCATTER``
     - RW
     - 0
     - ``[11:0]`` low, ``[27:16]`` high
   * - ``0x006``
     - ``AXIAL``
     - RW
     - 0
     - ``[9:0]`` limit
   * - ``0x008``
     - ``ACCEPTED``
     - R
     - 0
     - Events taken on the link
   * - ``0x009``
     - ``MALFORMED``
     - R
     - 0
     - Malformed events
   * - ``0x00A``
     - ``COUNTED``
     - R
     - 0
     - Pairs added to a histogram
   * - ``0x00B``
     - ``REJECTED``
     - R
     - 0
     - Pairs rejected by window, axial limit or field of view
   * - ``0x010``
     - ``HIST_TARGET``
     - RW
     - 0
     - ``[9:0]`` bin, ``[16]`` window (1 for scatter)
   * - ``0x011``
     - ``HIST_PRELOAD``
     - W
     - 
     - Writes its data as the count at ``HIST_TARGET`` of the selected partition
   * - ``0x800`` to ``0xFFF``
     - ``GRID``
     - RW
     - undefined
     - One half of a grid word, see below

The four counters saturate at 2\ :sup:`32` - 1 and are cleared by a core reset and at
the start of a clear. ``ID`` is ``0x53524203`` in release 1.3 and ``0x53524201`` in
releases 1.0 to 1.2, so that the host can tell them apart.

``STATUS`` fields:

- busy is 1 while a drain or clear (the post-reset clear too) is pending or running;
- idle is 1 when no event taken on the link is still in the pipeline, no drain or clear
  is pending or running, and the readout FIFO and output register are empty;
- link open is the value of ``ev_ready``;
- readout empty is 1 when the readout FIFO and output register hold no word.

Grid words
~~~~~~~~~~

Each partition holds its grids in two banks of 512 words of 64 bits. Row ``r`` of block
``k`` is in bank ``r mod 2``, at word ``{k, r >> 1, c}`` (4, 2 and 3 bits) for column
``c``. The word at column ``c`` holds node ``c`` in its low half and node ``c + 1`` in its
high half, so every node but those of columns 0 and 7 is held twice. Word column 7 is
never read by a lookup.

A grid address is ``0x800 + {bank, word, half}`` (1, 9 and 1 bits). The host writes node
``(k, r, c)`` to half 0 of word ``{k, r >> 1, c}`` and, for ``c > 0``, to half 1 of word
``{k, r >> 1, c - 1}``, both in bank ``r mod 2``. A grid write goes to all four
partitions. A grid read returns the half from the partition that ``CONTROL[2:1]``
selects.

Histogram preload
~~~~~~~~~~~~~~~~~

A write to ``HIST_PRELOAD`` sets the count of bin ``HIST_TARGET[9:0]`` in window
``HIST_TARGET[16]`` of the partition that ``CONTROL[2:1]`` selects. It serves memory
tests and the saturation tests of the counts and the sum.

Commands
~~~~~~~~

Writing 1 to ``COMMAND[0]`` requests a drain and to ``COMMAND[1]`` a clear. A command
written while busy is 1 is ignored; when both bits are written together, the drain is
taken. Once a command is pending, ``ev_ready`` falls. The command starts when
``ev_ready`` is low and every event taken on the link has left the pipeline.

- A drain reads every bin of both histograms in all four partitions, sets them to
  zero and sends the 1024 sums on the readout stream. It ends when the last sum is in
  the readout FIFO.
- A clear sets every count to zero and sends nothing, and clears the four counters at
  its start. A clear takes about 1,050 core cycles, as the post-reset clear does.

When the command ends, ``ev_ready`` rises again at the second ``core_clk`` edge after the
command ends if ``CONTROL.acquire`` is 1. A drain
with ``rd_ready`` held high runs at one bin per cycle; the specification derives this
from the readout FIFO depth.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own
clock domain. The other domain keeps running. Both clocks run during a reset, and a reset
must stay low for both of its minimum times.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Keeps
   * - ``core_rst_n``
     - 3 ``reg_clk`` cycles and 16 ``core_clk`` cycles
     - Every core register: control, thresholds, counters, commands, the pipeline, the
       readout FIFO and output register; then both histograms of every partition
     - Nothing; grid contents become undefined
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles and 16 ``core_clk`` cycles
     - The register port's ``reg_clk`` logic and ``reg_ack``
     - Everything in the core domain

After ``core_rst_n`` rises, the block clears both histograms of every partition, which
takes about 1,050 core cycles, and ``STATUS.busy`` is 1 until then. ``ev_ready`` stays
low until the clear has ended and the host has set ``CONTROL.acquire``. The grid banks
are not cleared, and their contents are undefined after any core reset, because the
reset can fall inside a bank access. The host reloads every grid word before it sets
``CONTROL.acquire``.

Register port across resets:

- While ``core_rst_n`` is low, ``reg_ack`` does not rise, except that an acknowledge
  that the core had already sent completes within two ``reg_clk`` cycles of the reset's
  fall. That acknowledge belongs to an access performed before the reset.
- A request raised, or held, while the core is in reset is performed after the reset
  ends and then acknowledged. A request whose ``reg_ack`` rose before the reset is
  complete. It is not performed again, even if the host still holds ``reg_req``, and
  ``reg_ack`` does not rise again for it. Register accesses may overlap the post-reset
  clear.
- While ``reg_rst_n`` is low, ``reg_ack`` is low and no request is captured. An access
  already passed to the core is either performed completely or not at all; which of
  the two is free. The core then returns to idle.
- An access may start in the first ``reg_clk`` cycle after ``reg_rst_n`` rises.

Requests that meet
------------------

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two updates of one bin, at any spacing
     - Both count. The partition forwards a count whose write is still in flight.
   * - Drain or clear against acquisition
     - Every event taken before ``ev_ready`` falls is counted in the frame that the
       drain returns (or the clear removes). Events taken after the command ends go to
       the next frame.
   * - Grid write against a lookup of the same block
     - Order free: a pair in the pipeline during the write may use the old or the new
       value of each node. The host writes grids with ``CONTROL.acquire`` at 0, or
       writes values that the lookups in flight do not use.
   * - Threshold write against a pair in flight
     - A pair taken within 27 core cycles before the write's capture may be classified
       with the old or the new thresholds, the same for both its singles; an earlier
       pair uses the old ones. Pairs taken after ``reg_ack`` rises use the new ones.
   * - Preload against an update or drain of the same bin
     - Order free. The host preloads with ``CONTROL.acquire`` at 0 and ``STATUS.idle``
       at 1.
   * - Grid read against lookups
     - Lookups are unaffected; the read uses a bank cycle that no lookup needs.
   * - Drain or clear command written as busy falls
     - Order free: the command is taken or ignored as a whole. The host writes a command
       after reading ``STATUS.busy`` as 0.
   * - Drain or clear command while busy
     - Ignored.
