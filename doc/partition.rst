Partition interface
===================

``srb_part`` is the hardened partition. The top holds four copies, ``u_part0`` to
``u_part3``, and reaches each over the spine. This note gives the partition's ports and
the rules that both sides keep. Field formats and arithmetic are those of the interface
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - Core reset from the top's pin, asynchronous; the partition synchronizes it
   * - ``pair_valid``
     - in
     - 1
     - A pair is offered this cycle
   * - ``pair_data``
     - in
     - 72
     - Single B in ``[71:36]``, single A in ``[35:0]``
   * - ``retire``
     - out
     - 1
     - One-cycle pulse as a pair leaves the update pipe
   * - ``retire_counted``
     - out
     - 1
     - With ``retire``: 1 if the pair was counted, 0 if rejected
   * - ``drain_valid``
     - in
     - 1
     - Drain the bin on ``drain_bin`` this cycle
   * - ``drain_bin``
     - in
     - 10
     - Bin to drain
   * - ``drain_data_valid``
     - out
     - 1
     - Old counts of a drained bin
   * - ``drain_data``
     - out
     - 64
     - Scatter count in ``[63:32]``, photopeak count in ``[31:0]``
   * - ``cfg_valid``
     - in
     - 1
     - One-cycle pulse: a configuration access
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 12
     - Register address, as in the register map
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_done``
     - out
     - 1
     - One-cycle pulse: the access has been performed
   * - ``cfg_rdata``
     - out
     - 32
     - Grid read data, valid from ``cfg_done`` until the next read
   * - ``idle``
     - out
     - 1
     - No pair, update, drain or configuration access in flight
   * - ``test_mode``
     - in
     - 1
     - Bypasses the reset synchronizer and holds the SRAM enables low
   * - ``scan_en``
     - in
     - 1
     - Scan shift; also the clock gates' test enable
   * - ``scan_in``
     - in
     - 4
     - Core scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - Core scan chain outputs, tied low until the chains are stitched

A single on the partition port is 36 bits: block ``[35:32]``, energy ``[31:20]``, y
``[19:10]`` and x ``[9:0]``.

Rules
-----

- The top offers a pair at most once in four cycles. The partition takes every pair
  offered, with no back-pressure, and retires each pair exactly once.
- The top sends ``drain_valid`` only when no pair is in the partition, at most once a
  cycle. The partition returns ``drain_data_valid`` exactly ``DRAIN_LATENCY`` cycles
  after the edge that samples ``drain_valid`` (now 5, defined once in a header that
  ``srb_part`` and ``srb_top`` both include), in issue order, and writes zero
  to the bin in both histograms.
- The top sends one configuration access at a time and waits for ``cfg_done`` from
  every partition that it addressed. The partition decodes ``PHOTOPEAK``, ``SCATTER``,
  ``AXIAL``, ``HIST_TARGET``, ``HIST_PRELOAD`` and the grid range, and answers every
  other address with ``cfg_done`` alone.
- A grid write or read waits in a one-entry buffer for the next cycle in which no lookup
  reads the banks, so ``cfg_done`` follows ``cfg_valid`` within a few cycles. A grid read
  loads its own capture register, never the lookup's read data register.
- A preload enters the update pipe in a cycle in which no update or drain enters it.
- ``retire``, ``drain_data_valid``, ``cfg_done`` and ``idle`` come from registers, and
  all inputs are registered at the port.
- A pair, drain or access that an edge samples is in flight from the second edge after it
  (the port register, then ``idle``'s register) through the cycle in which its
  ``retire``, ``drain_data_valid`` or ``cfg_done`` is 1, and ``idle`` is 0 in all of
  those cycles. Once nothing is in flight and nothing new is sampled, ``idle`` is 1 within
  8 cycles.
- ``core_rst_n`` falling resets the partition at once: ``idle`` is 1 and whatever was in
  flight is dropped, with no ``retire``, ``drain_data_valid`` or ``cfg_done`` for it.
  The reset synchronizer releases the partition's logic at the second edge after
  ``core_rst_n`` rises, and the third edge is the first that takes a pair, drain or
  access; inputs at the earlier edges are ignored. With ``test_mode`` high the
  synchronizer is bypassed.
