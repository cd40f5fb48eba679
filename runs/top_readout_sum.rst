Top readout sum on the routed partition's views
===============================================

T05 placed the top for the first time on the views of the routed partition (LEF and
Liberty written from its routed database, one corner to a session) instead of the abstract
of the placed partition. Placement missed setup by 3.13 ns at the slow corner, where T03
had met it by 0.45 ns with the same netlist.

From ``build/srb_top/reports/place.rpt``::

    worst slack max -3.133
    tns max -199.607
    Startpoint: u_part3 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_sum_north/sum_data[9]_reg
         1    0.086    0.542    1.950    1.950 ^ u_part3/drain_data[0] (srb_part)
         ...  (44 gates of one carry chain)
                                        12.197   data arrival time

The drain word leaves the partition 0.84 ns later in the routed view than in the placed
one, since the routed view carries the partition's own clock tree. That alone would have
cost T03's margin. The rest is the adder: ABC had mapped the 33-bit sums of
``srb_readout_sum`` as one rippling chain of and-or-invert gates, 10 ns long at the slow
corner. It maps for delay against ``-D`` of the core period and takes the partitions'
outputs, which are inputs of the top's netlist, as arriving at the clock edge, so a chain
that fills the whole period looked free to it.

After the clock tree, the flow's setup repair then strung 50 ``rebuffer`` cells of
``sg13g2_buf_1`` into that chain and stopped at -2.73 ns, the behaviour that ``signoff
help closing`` warns of.

Fix. The top is mapped for half the period (``srb_top_ABC_PERIOD = 4.854`` in its make
fragment), since its inputs from the partitions and the event link arrive up to 40% into
the cycle and the drain words then cross the spine. The partition keeps the full period;
its synthesis was rerun to confirm that the netlist did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - T05, ABC at 9.708 ns
     - T06, ABC at 4.854 ns
   * - Cells after synthesis
     - 8,765
     - 8,964
   * - Setup WNS at placement, slow corner
     - -3.133 ns
     - +0.251 ns
   * - Setup TNS at placement
     - -199.6 ns
     - 0
   * - Setup WNS after the tree, before repair
     - -3.583 ns
     - -0.008 ns (a port path)

T06 goes on to routing and sign-off in ``top_signoff.rst``.
