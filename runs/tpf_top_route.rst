Top level, clock tree and routing
=================================

The top was placed against the partitions' views, its tree built, and it went through global
route towards detailed route. Its partitions' views came from their clock-tree databases,
except the bank's final views, which were written while the top was being placed. A clean
``make signoff`` places the top against the partitions' final views from the start.

West ports and the sequencer
----------------------------

The first global route of the top overflowed in 19,218 places.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1440684        256993           17.84%             3 /  0 / 9920
    M3             1621283        450681           27.80%             0 /  3 / 4184
    M4             1303498        196844           15.10%             2 /  0 / 3581
    M6              819190         48980            5.98%             2 /  0 / 1274
    Total          6842669       1229477           17.97%         97%             7 /  7 / 19218
    global route: setup WNS -1118.4 ps, hold WNS -115.3 ps at global route

We sorted the congestion markers by region. 13,719 of them lay over the sequencer, none in the
spine, 48 in the south strip and 3 in the centre channel. The nets were ``dsc_data`` (5,763
markers), ``prb_addr`` (386) and the outputs of their port buffers. The sequencer fills the
west column up to the core edge, so the placer put the port buffers east of it, and each wire
crossed it twice on layers that the partition blocks.

A port within 20 um of its only partition pin now keeps no buffer, and its net is kept from
repair. 174 ports are wired so. Placement then ended at +3.5 ps with ideal clocks, against
-15.9 ps before.

Clock tree
----------

The tree builder took the partitions' insertion from their views and brought every
partition's registers within 11.1 ps of the top's register median (745.6 ps at SS), so the
macro clock step added no buffer. The top's own registers are spread much wider. The tree
balances the 87 sinks of its ungated register tree against the gated trees and the partitions
with a chain of 31 delay buffers, and those registers came about 170 ps after the median.

::

    cts: setup WNS -194.8 ps, hold WNS -129.7 ps before repair
    cts: setup WNS -128.4 ps, TNS -39602.5 ps, hold WNS -95.1 ps, 32748 cells, 1.1% SLVT

The worst setup paths run from the slice fill inputs into the skid registers of the fill
crossbar (-128.4 ps), and from the skid registers into the crossbar's bank registers.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - cells
     - overflow
   * - placement, buffered west ports
     - -15.9 ps
     - -17.5 ps
     - +5.0 ps
     - 24,177
     -
   * - first global route
     - -1,118.4 ps
     -
     - -115.3 ps
     -
     - 19,218
   * - placement, west ports wired straight
     - +3.5 ps
     - 0.0
     - +5.0 ps
     - 23,473
     -
   * - clock tree
     - -128.4 ps
     - -39,602.5 ps
     - -95.1 ps
     - 32,748
     -

Placement figures use ideal clocks.

Second global route
-------------------

The second global route, from the tree above, did not converge. It ran three rounds of 30
extra iterations over about 85 minutes, and in the second round the router took the
non-default rule off the clock nets of two skid buffers of the fill crossbar to make room.
We stopped it before its final congestion report, so its overflow is not known. The skid
buffers sit at the south end of the spine, where the fill buses of all four slices meet, so
that end of the spine is where the next run must look (review finding DR-7).

::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_fill_xbar.g_slice\[2\].u_skid.skid_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_fill_xbar.g_slice\[3\].u_skid.skid_clk

What is open
------------

- The top is not routed, so it has no GDS and no sign-off run, and flat timing across both
  levels has not run on routed data.
- The layout check on the top's tree fails clock_skew: the top's registers arrive between
  659.5 and 830.1 ps at SS, a spread of 170.5 ps against a window of 50 ps.
- The top's tree: a step that takes delay buffers out of the ungated register chain until
  those registers meet the median was written, and its first trial stopped on an error before
  it measured anything. The flow does not use it.
