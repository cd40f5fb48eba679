Top clock tree planned from its loads
=====================================

T11 signed off with 0.62 ns of clock skew at the top, the readout FIFO's gated branches
0.43 ns ahead of the ``rd_data`` registers at the fast corner, and 464 hold delay cells
added by the repair stage. The tree builder balanced each gated branch coarsely and gave
the branches unlike buffers and depths (``buf_4`` and ``buf_16`` mixed, leaf registers on
trunk nets up to 700 um from their driver), so their relative arrival moved by up to
0.09 ns between the corners and hold repair made up the rest.

Change
------

``core_clk``'s tree is now built by ``flow/srb_top/clock.tcl`` from its loads, and the
builder serves ``reg_clk`` alone.

- Two regions start at the clock port: block T with the foot of the spine, and the rest
  of the spine. Each root reaches its region through two ``buf_16`` repeaters (the
  partition branches' rule of one per 400 um, taken from the longer trunk for both).
- Every register sits five ``buf_16`` levels below its region root. A clock gate counts
  as one level and moves to the centre of its 64 registers.
- Leaf groups keep every register within 120 um of its leaf buffer, under the repair
  stage's 150 um trunk rule.
- The gated branches and each region's other registers are balanced to the latest of
  them at the slow corner with ``buf_16`` delay buffers, which track the tree over the
  corners. The partition branches are balanced against their port registers as before.

Results
-------

Measured on T11's placement, one corner per session, with each corner's Liberty and
partition view, before the stage's own hold repair. "Before" is T11's tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Skew over all ``core_clk`` registers, tree stage, slow / fast (ns)
     - 0.540 / 0.342
     - 0.136 / 0.091
   * - Skew over the 227 port registers, tree stage, slow / fast (ns)
     - 0.389 / 0.287
     - 0.060 / 0.045
   * - Gated registers less the other registers, change from slow to fast (ns)
     - 0.093
     - 0.011
   * - Hold buffers that repair would add at the tree stage, both corners
     - 114
     - 7
   * - Worst clock pin slew, tree stage, slow (ns)
     - 0.381
     - 0.331
   * - Skew over all registers at global route, slow / fast (ns)
     - 0.472 / 0.283
     - 0.298 / 0.204
   * - Port-register skew at global route, slow / fast (ns)
     - 0.254 / 0.167
     - 0.219 / 0.160
   * - Hold at global route, fast: WNS (ns) / violators
     - -0.093 / 64
     - -0.045 / 39
   * - Global route overflow, wirelength
     - 0, 2.023 m
     - 0, 1.885 m

At global route the spine's region still arrives about 0.165 ns after block T's at the slow
corner (0.127 ns at fast). The router puts about 230 um of the north trunk's second segment
on Metal2 and Metal3 in the congested spine, outside the clock layers, and the north
region's upper level nets are long (one carries eight loads over 1,114 um). ``u_part3``
stands 0.06 ns over the balance tolerance against its port registers. 38 of the 39 fast
hold violators at global route are ``ev_data`` paths into ``u_dispatch``, which the repair
stage repairs.

A first version without the trunk repeaters read well at the tree stage but let the spine
arrive 0.27 ns late at global route, where its single 1,070 um trunk net read 0.251 pF
against 0.177 pF on placement estimates.

What was not run here
---------------------

Neither version was routed in detail or signed off on T11's placement. The first routed
and signed-off result of this tree is make signoff run S5, whose record gives the final
figures and ``make clock-report``'s hierarchy-wide table.
