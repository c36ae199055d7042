Top level, clock tree and routing
=================================

The top went through placement, clock tree and global route three times in this pass. The
first two runs were placed against the partitions' clock-tree views and the bank's final
views. The third, from floorplan into detailed route, was placed against both partitions'
final views, the ones that their sign-off runs read.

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

The first tree took the partitions' insertion from their views and brought every partition's
registers within 11.1 ps of the top's register median (745.6 ps at SS). The top's own
registers spread much wider, from 659.5 to 830.1 ps. The tree builder balances the branches
behind its 36 clock gates (20 on ``clk``, 16 on ``apb_pclk``) against the ungated registers only coarsely: the registers behind
the fill skid gates came at 663 to 768 ps, those behind the read crossbar's quarter gates at
711 to 766 ps, and the ungated ones at 788 ps.

::

    cts: setup WNS -194.8 ps, hold WNS -129.7 ps before repair
    cts: setup WNS -128.4 ps, TNS -39602.5 ps, hold WNS -95.1 ps, 32748 cells, 1.1% SLVT

A new step of the tree stage puts buffers in series ahead of each early gate's clock pin until
its registers' median is within half a buffer's delay of the ungated registers' median on the
same clock. One BUFx4 driving the next adds about 24 ps at SS, so that is the step. On the
third placement it put 50 buffers ahead of 33 of the 36 gates in two rounds, and every gated
group then lay within 12 ps of the ungated registers. The macro clock step then brought each partition's
registers within 6.1 ps of the median (742.2 ps).

::

    cts: registers behind u_fill_xbar.g_slice\[0\].u_skid.u_head_gate.u_icg at 752.5 ps, +5.5 ps from the ungated ones
    cts: registers behind u_rsp_xbar.g_port\[1\].g_quarter\[2\].u_quarter_gate.u_icg at 735.1 ps, -11.9 ps from the ungated ones
    cts: u_seq/clk clock at 388.2 ps, registers -6.1 ps from the median
    cts: setup WNS -148.1 ps, TNS -12954.8 ps, hold WNS -56.0 ps, 31353 cells, 0.8% SLVT

The layout check on this tree reads a register spread of 100.9 ps at SS, against 170.5 ps
before. It still fails its 50 ps window, now on the spread inside the skid buffers' own
branches. Setup TNS fell to a third. The worst setup paths are still the enables of the fill
skid gates, from ``slN_fill_valid`` through four gates. The gate's clock comes about 140 ps
before its registers', and the input's 550 ps budget leaves the path about 130 ps for its
port buffer and logic.

Second global route
-------------------

The second global route, from the first tree, did not converge. It ran three rounds of 30
extra iterations over about 85 minutes, and in the second round the router took the
non-default rule off the clock nets of two skid buffers of the fill crossbar to make room.
We stopped it before its final congestion report.

A short global route of three congestion iterations on the same database showed where the
overflow lay (10,470 in all). 3,685 lay in the bottom 20 um of the spine and beside it, where
all 1,124 fill pins stood within the spine's 50 um, 0.045 um apart, with the skid buffers
above them. The other 6,575 lay over the north-west bank, where the top has no horizontal
layer, on 33 nets alone: the banks' event outputs to the sequencer and their repeaters. The
sequencer's event pins face the west channel and the banks' face the spine, so the bank
channel, which links them, lies outside each net's bounding box, and the router ran the nets
straight across the bank.

Fill pins and event nets
------------------------

The fill pins now span the spine and the inner halves of the south banks, the stretch that
the read pins take on the north edge, and stand about 0.15 um apart. The request, credit and
hit pins of each pair of slices take the outer halves. The placer puts a buffer on each of
the 40 event nets where the west channel meets the bank channel, at (104.7, 144.7) um, so
that both halves of each net have a free path inside their bounding boxes.

The next global route ended with no overflow after 16 extra iterations.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1431426        251779           17.59%             0 /  0 /  0
    M3             1610677        423213           26.28%             0 /  0 /  0
    M4             1295670        209107           16.14%             0 /  0 /  0
    M5             1166862        234889           20.13%             0 /  0 /  0
    Total          6798661       1204425           17.72%             0 /  0 /  0
    global route: setup WNS -164.3 ps, hold WNS -71.2 ps at global route
    grt: setup WNS -71.2 ps, TNS -1903.5 ps, hold WNS -60.3 ps, 34914 cells, 1.4% SLVT

Hold repair on global-route parasitics routes the design again after each batch of buffers.
At the top, with 2,739 endpoints to repair, it had added about 3,500 buffers after 50 minutes
and we stopped it. The top now repairs hold at this stage on placement estimates
(``route_hold_parasitics``). That run found 2,078 endpoints, added 277 buffers, and left the
inputs ``dsc_data`` into the sequencer at -41.6 ps. Those ports are wired straight to the
sequencer's pins and kept from repair, so no buffer can go on them.

Results
-------

Placement figures use ideal clocks, and the rest estimated wires.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - cells
     - overflow
   * - first placement, buffered west ports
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
   * - second placement, west ports wired straight
     - +3.5 ps
     - 0.0
     - +5.0 ps
     - 23,473
     -
   * - second clock tree
     - -128.4 ps
     - -39,602.5 ps
     - -95.1 ps
     - 32,748
     -
   * - second global route
     -
     -
     -
     -
     - stopped after 85 minutes
   * - third placement, fill pins spread, event nets buffered
     - +16.8 ps
     - 0.0
     - -3.2 ps
     - 23,690
     -
   * - third clock tree, gated branches aligned
     - -148.1 ps
     - -12,954.8 ps
     - -56.0 ps
     - 31,353
     -
   * - third global route and repair
     - -71.2 ps
     - -1,903.5 ps
     - -60.3 ps
     - 34,914
     - 0

What is open
------------

- The third global route's database went on to detailed route, with setup and hold still
  missed, so that the top could reach a routed database, GDS and a sign-off run in this pass.
  Its detailed route converged slowly and had not ended when the pass closed, about 2 hours
  20 minutes in at eight threads and 14 to 17 GB. The router's violations after each of its
  iterations are below. The sequencer's route had 121 left after its fourth iteration and
  ended clean after 20, so the top's hard spots lie elsewhere, and where they are is not yet
  known, since the router writes its marker report only at its end. The top therefore has no
  routed or final database, no GDS and no sign-off run, and flat timing across both levels has
  not run on routed data.

  .. list-table::
     :header-rows: 1

     * - iteration
       - violations
       - minutes
     * - 0
       - 20,605
       - 30.0
     * - 1
       - 8,023
       - 39.0
     * - 2
       - 6,372
       - 24.1
     * - 3
       - 2,087
       - 22.9
     * - 4
       - 1,375
       - 10.2
     * - 5
       - 1,101
       - 7.1

- The enables of the fill skid gates miss setup by up to 148 ps after the tree. Each gate's
  clock comes about 140 ps before its registers', and ``slN_fill_valid`` reaches the enable
  through four gates inside the 450 ps that its budget leaves.
- The ``dsc_data`` inputs miss hold by up to 60.3 ps into the sequencer. Their ports are wired
  straight to the sequencer's pins and kept from repair, so the margin has to come from the
  sequencer's own inputs or from buffers that stay beside its pins.
- The layout check on the third tree fails clock_skew: the top's registers arrive between
  678.1 and 779.0 ps at SS, a spread of 100.9 ps against a window of 50 ps, now inside the
  branches of the skid buffers. Its partition_skew was read only against the bank's
  clock-tree figures, not its final ones.
