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

Detailed route
--------------

The first detailed route of the third global route ran at eight threads and converged slowly:
852 violations were left after its eighth iteration, 2 hours 20 minutes in, when the pass
closed. The router writes its marker report only at its end, so the route stage now asks for
one after every iteration. In the report after iteration 1 of the next run, 567 markers lay on
M6, 446 of them against VDD or VSS, in two columns at x = 227.9 and 277.7 um. Those are 0.104 um
outside the banks' edges that face the spine.

The core grid ends its M6 straps at that distance from each partition, and every 4.32 um one
of them stands in line with the banks' M6 pins, which lie 0.256 um apart along the whole edge.
The router cannot come to those pins along M6, and the gap is too narrow for a via. The first
run still had 498 markers on M6 after iteration 7, most of its 852.

The route stage now cuts each M6 strap end back 1 um from the partition (``strap_end_gap_um``),
with the vias on the piece that goes, and checks that both supply nets stay connected. Cutting
the straps alone changed nothing, since the grid also draws a supply pin over each strap and
the router read the pins' old ends. With both cut, the M6 markers after iteration 1 fell from
567 to 61. The route then reached 2 violations after iteration 16 and stopped at its limit,
iteration 20, in 173 minutes at 14 threads.

::

    route: 182 M6 strap ends and 182 supply pin ends cut back 1.0 um from the partitions, 555 vias removed
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The two markers left are a short where ``dsc_data[47]`` enters the sequencer's M6 pin at the
west edge, and an M3 spacing against a VSS via in the south of the spine, among the fill skid
buffers. Both regions held most of the markers in the last iterations. The west ports stand in
the sequencer's pin order but not at its pins' heights, so their wires cross inside the 2.16 um
core margin.

::

    violation type: Short  srcs: inst:u_seq net:dsc_data[47]  bbox = (2.1600, 77.5040) - (2.2190, 77.5360) on Layer M6
    violation type: Metal Spacing  srcs: net:VSS net:net9499  bbox = (249.3540, 38.3230) - (249.3550, 38.3570) on Layer M3
    route: 2 violations after detailed route
    route: setup WNS -52.5 ps, TNS -4009.9 ps, hold WNS -52.2 ps, 34914 cells, 1.4% SLVT

.. list-table::
   :header-rows: 1

   * - iteration
     - first route, eight threads
     - strap ends cut, 14 threads
   * - 0
     - 24,193
     - 23,480
   * - 1
     - 8,190
     - 7,324
   * - 2
     - 6,505
     - 5,888
   * - 3
     - 2,097
     - 1,285
   * - 4
     - 1,375
     - 741
   * - 5
     - 1,101
     - 407
   * - 7
     - 852
     - 169
   * - 10
     - stopped
     - 60
   * - 13
     -
     - 16
   * - 16
     -
     - 2
   * - 20
     -
     - 2

On the flow's extraction the routed top misses setup by 52.5 ps, 18.7 ps better than at global
route. The worst paths now run from the fill skid buffers' ``head_valid`` registers into the
banks' fill pins, and from ``sl2_fill_data`` into the skid registers. Hold misses by 52.2 ps
into the sequencer on the ``dsc_data`` inputs, as at global route.

GDS
---

Fill, the final database and the GDS followed without the ECO round. The first picture of the
GDS showed the two east banks over the spine and the west banks' inner halves. The stream
reads the DEF with the LEFs, and KLayout takes a relative LEF path from the DEF's folder. The
partitions' LEFs, named relative to the project's root, were not found, so their macros
became dummies of no size, and each mirrored bank was placed one bank width west of its place,
with only a warning. The partitions' own streams name only the kit's LEFs, by full path, and
were not affected. The stream now takes every LEF by full path and stops on a missing one.
The north-east bank's placement in the GDS, in units of 0.25 nm, before and after:

::

    Warning: Macro not found in LEF file: tpf_bank - creating dummy macro (line=1249457, cell=, file=final.def)
    tpf_bank m90 1111104,599040
    tpf_bank m90 1583280,599040

Pictures of the top show M4 to M6 only, since the cell outlines and the M7 supply wires fill
a top's picture at this scale. The picture in this record is the fourth pass's.

Sign-off
--------

The top's first full sign-off run (``signoff run signoff/tpf_top.toml -j 12``) read the GDS
that the flow of commit ed06cbc routed and streamed. It ends
``SIGNOFF FAIL`` after about 77 minutes at twelve jobs. DRC passes on the 232 windows that the deck draws, and equivalence, the
bench, coverage, mutants, placement, power, SDC and exceptions pass. These fail:

- slack. Setup misses by 90.5 ps at SS on 943 endpoints, the worst from ``sl2_fill_data`` into
  the fill skid registers, against -52.5 ps on the flow's extraction. Hold misses by 24.5 ps
  at FF on the ``dsc_data`` inputs. In shift mode ``scan_en`` reaches the fill skid gates 1.8 ns
  late. Repair at placement buffered it as one chain of about 60 buffers that runs across the
  die, not as a tree.
- electrical. 49 pins break the slew limit at SS, and the 174 ports that are wired straight to
  a partition pin have no buffer, which the check wants at every port. Those ports were left
  unbuffered to clear the first global route's overflow over the sequencer (DR-7), so the
  next pass needs room for their buffers beside the sequencer's pins.
- clocks. The port registers' clock skew is 73.6 ps at SS against 50 ps, at the fill skid
  registers, and 77 clock pins see up to 278 ps of slew at TT, against 60 ps.
- routing. The check finds the router's two last markers, listed under Detailed route.
- levels. Both partitions' runs end ``SIGNOFF FAIL``.
- record. ``runs/signoff.csv`` has no row for the top yet, since the run was not made with
  ``--record``. The top's figures are therefore not in that file.
- lvs. The top's ``sts_progress[19]`` to ``[22]`` meet inside the sequencer, which drives
  these reserved bits from one tie cell.
- gatesim. Six runs on the synthesis netlist fail from the second of the three random starts:
  five to seven requests right after the first configuration go to a slice that no
  configuration in force gives, and the throttle run misses a rate. The final netlist passes
  every run. We have not yet found the cause.
- crossings. The entries named the handshake registers without the ``_reg`` that the final
  netlist gives them, so 176 crossings went unlisted. The names now end in ``*``, and the
  sequencer's reserved status bits, which its timing view leaves without a clock, are listed
  as static. ``signoff run --only crossings`` then passes on the same database (commit 246d265).
- grid. The grid itself passes, since the top's supplies have block pins. The check failed
  only on the pending row, which is now removed.
- ir. Fed over its 115 M6 supply pin shapes alone, the top reads a static drop of 5.5% at
  bank 3, against the top's 2% share. The chip's feed points are still to come, and the row
  stays pending.

::

    fail setup/func/SS: -0.090515 ns (at least 0), sl2_fill_data[137] to u_fill_xbar.g_slice[2].u_skid.head_data[137]_reg/D; 943 of 9971 endpoints miss, by 17.16 ns in all
    fail hold/func/FF: -0.024486 ns (at least 0), dsc_data[122] to u_seq/dsc_data[122]; 125 of 9967 endpoints miss, by 1.569 ns in all
    fail setup/shift/SS: -1.8209 ns (at least 0), scan_en to u_fill_xbar.g_slice[3].u_skid.u_skid_gate.u_icg/SE; 36 of 10007 endpoints miss, by 34.33 ns in all
    fail port_buffers: 174 ports meet logic with no buffer or pad between: dsc_data[0], dsc_data[100], dsc_data[101], dsc_data[102], dsc_data[103] and 169 more
    fail shorts: 1 shorts: sts_progress[19] to sts_progress[20] to sts_progress[21] to sts_progress[22]
    fail port_skew/func/SS/clk: 0.073644 ns (at most 0.05), u_fill_xbar.g_slice[0].u_skid.skid_data[233]_reg/CLK at 0.8364, mean 0.7627; 281 of 3308 port registers over

Each miss stands in ``signoff/pending``. The project's own checks on the final database gave
the layout check's results below, a scan shift that passes on all 24 chains (21,774 scan
flops with the partitions') and a floorplan and scan check that passes.

Flat timing
-----------

``make flat-timing`` timed the top and its five partitions as one netlist from the three
sign-off runs' netlists and parasitics, one sta session for each corner and mode. Every session
fails. In function mode setup misses by 117.4 ps at SS on 1,053 endpoints, the worst into
bank 1, 27 ps worse than the top's own run against the partitions' views. Hold misses by 27.4
ps at FF on 265 endpoints, all into the sequencer. In shift mode the ``scan_en`` chain above
misses its 1 ns bound by up to 2.2 ns at SS.

::

    corner   mode   check  path group         worst      total  failing
    slow     func   setup  clk               -117.4   -22718.7     1053
    slow     func   hold   clk                -15.7     -124.3       25
    fast     func   hold   clk                -27.4    -2884.3      265
    slow     shift  setup  path delay       -2202.8  -318267.5      293

    corner   mode   check  partition    inward   outward
    slow     func   setup  u_seq           9.8      -1.5
    slow     func   setup  u_bank1      -117.4     135.6
    slow     func   hold   u_seq         -15.7     112.5

Fourth pass
-----------

The build machine was replaced, and every level was built again from the committed flow. The
top went three times through placement, tree and global route against the bank's routed views
and the sequencer's tree views, since the sequencer's routed views did not yet exist. These
changes went in, each for a miss of the first sign-off run:

- Every port gets a buffer, set beside its port after global placement (2,648 at the top).
  The sequencer's descriptor and probe buffers stand in a column of 3.024 um between it and the
  die edge, so the die is now 401.00 um wide. The ``dsc_data`` inputs can then take hold
  buffers, and the ports meet the port buffer check.
- ``scan_en`` is built as a tree before repair, 24 pins to a buffer and three levels (191, 14
  and 3 buffers), in place of the chain of about 60 buffers.
- Each leaf buffer whose registers come before the 80th percentile of the clock's register
  arrivals gets buffers ahead of its input, in up to three rounds.
- Each tied output has a tie cell of its own (8 at the top, 16 in the sequencer), for the LVS
  short between ``sts_progress[19]`` to ``[22]``.
- From the second run on, the fill skid gates open on the skid's own state (commit bbf1f92),
  since the first run still missed setup by up to 108 ps from ``slN_fill_valid`` into their
  enables.

The first run took the leaf targets afresh each round. In the second they were taken once,
from the first round. That left the registers within 22 ps at SS before repair, but hold repair
then needed more than 6,521 buffers on scan links at FF and stopped with RSZ-0060, so the third
run went back to targets taken each round.

::

    cts: round 3, clk leaves aligned to 746.1 ps
    cts: clk registers from 726.6 to 761.3 ps at SS
    check clock_skew: pass (registers from 707.5 to 769.1 ps, mean 741.3, window 50 ps, farthest 33.8 ps off at u_fill_xbar.g_slice[0].u_skid.skid_data[196]_reg/CLK)

The layout check passes clock skew on the third run's global route, against a spread of
124.6 ps on the first sign-off database. Hold at FF ends the tree at +3.0 ps. In shift mode,
timed on the same database with estimated wires, ``scan_en`` now reaches the fill skid gates
with 3.4 ns to spare, against a miss of 1.8 ns at the first sign-off.

Setup at global route is worse than in the third pass, and the cause lies in the sequencer.
Its tree view places its descriptor gate's clock pin about 200 ps before the register that its
port budgets count from (Sequencer, clock tree and routing, Second pass), and every one of the
top's worst paths ends at a sequencer pin.

::

    dsc_valid to u_seq       -201.6 ps
    sl2_hit_miss to u_seq    -147.3 ps
    setup failing endpoints: into u_seq 15, into banks 41, top's own 205, worst own -71.68 at u_fill_xbar.g_slice[1].u_skid.head_valid_reg/D
    hold failing endpoints: into partitions 0, top's own 26, worst own -16.45 at u_fill_xbar.g_slice[0].u_skid.skid_data[214]_reg/SI

.. list-table::
   :header-rows: 1

   * - global route
     - setup WNS
     - setup TNS
     - hold WNS
     - cells
     - clock skew (layout check)
   * - third pass
     - -71.2 ps
     - -1,903.5 ps
     - -60.3 ps
     - 34,914
     - 100.9 ps spread at the tree
   * - fourth pass, first run
     - -143.0 ps
     - -2,231.9 ps
     - +0.9 ps
     - 33,015
     - 698.2 to 798.4 ps, 50.2 ps off the mean
   * - fourth pass, third run
     - -201.6 ps
     - -4,216.6 ps
     - -16.5 ps
     - 34,018
     - 707.5 to 769.1 ps, pass

Two misses of the first sign-off run stayed open after these three runs:

- In shift mode ``scan_en`` is timed against both clocks. Launched against ``clk``, its path
  into the 16 ``apb_pclk`` gates is a crossing held to 1 ns, and that bound counts the ``clk``
  reference register's latency of about 875 ps, so it misses by 668 ps. Timed against
  ``apb_pclk`` alone, 200 ps after it, the variant passed the early sign-off but moved the
  crossing to the fill skid gates, which the tree reaches about 700 ps after the port (-397
  ps). We kept the constraints as they were.
- The top was routed only once the sequencer's routed views existed, as the next section
  records.

Fourth pass: route, ECO and sign-off
------------------------------------

The third global route of this pass went on to detailed route once the sequencer's routed
views existed. Its placement and tree had been made against the sequencer's tree views, and
we carried their stamps over instead of placing the top again: the inputs that had changed
were the sequencer's views, in timing only, and the tie step's rename, which finds nothing to
rename at the top. Every stage from detailed route on read the partitions' final views.

Detailed route ran on fourteen threads and stopped at its limit of 20 iterations after 132.8
minutes, with one violation left. It is an M3 spacing against VDD in the south of the spine
among the fill skid registers, where the first pass left one too.

::

    violation type: Metal Spacing  srcs: net:_03873_ net:VDD  bbox = (247.3740, 38.5930) - (247.3870, 38.6270) on Layer M3
    tpf_top    route      -116.0   -4025.1     -14.2    -111.0   34018   0.4%                1   132.8

.. list-table::
   :header-rows: 1

   * - iteration
     - first pass, strap ends cut
     - fourth pass
   * - 0
     - 23,480
     - 22,973
   * - 3
     - 1,285
     - 1,180
   * - 7
     - 169
     - 202
   * - 10
     - 60
     - 41
   * - 13
     - 16
     - 7
   * - 16
     - 2
     - 1
   * - 20
     - 2
     - 1

On the flow's extraction the routed top misses setup by 116.0 ps and hold by 14.2 ps. The
worst path is ``dsc_valid`` into the sequencer, whose view asks for it early because of the
descriptor gate inside (Sequencer, clock tree and routing, Second pass). The top's own worst
paths run from the slice 1 skid's ``head_tag`` registers into bank 1 (-69.3 ps) and from
``sl3_fill_data`` into the slice 3 skid (-58.5 ps).

The ECO round did not help. Its first attempt rerouted the nets of every cell beside a
changed one, 9,910 nets with clock nets among them, and its incremental global route had not
ended after 30 minutes, so we stopped it and dropped that rule (commit 4469c36). The second
attempt resized 1,181 cells, added 117 buffers for slew and 128 for hold, and closed hold on
the routed wires (+5.1 ps). It routed 2,016 nets with no router violation and cleared the
route's last marker. But the rerouted nets in the south of the spine found it full, and setup
fell to -960.9 ps. We compared the two extractions net by net: 27 nets came back more than
three times their routed capacitance and above 20 fF, up to eleven times. One is the net from
an AO21 at (267.9, 8.4) um to the slice 3 skid's ``head_data[138]`` register 44 um north of
it, which grew from 12.0 to 95.6 fF.

::

    eco: 2016 nets to route again
    eco: 0 violations after detailed route
    eco: setup WNS -960.9 ps, TNS -36131.2 ps, hold WNS -18.8 ps, 34264 cells, 0.4% SLVT

The top therefore went to fill and GDS from its routed database (``SKIP_ECO=1``), and the
finish stage renamed the tie net ``scan_out[16]``.

.. image:: tpf_top_final.png

The full sign-off run (``signoff run signoff/tpf_top.toml --record -j 12``) took 36 minutes
and ends ``SIGNOFF FAIL``. 21 checks pass, among them DRC, equivalence, structure, crossings,
power (167.3 mW), the bench and the mutants. Gate simulation of the final netlist and LVS
pass as well, and fail only because their pending rows from the first pass no longer have a
miss under them. We removed both rows, and ``signoff run --only gatesim,lvs`` then reads both
checks as passing. The clock skew at the port registers, 73.6 ps in the first pass, now
passes. The open checks:

- slack. Setup misses by 107.4 ps at SS on 154 endpoints, the worst ``dsc_valid`` into the
  sequencer. Hold misses by 13.8 to 15.0 ps at every corner on scan links into the fill
  skids, which the ECO round had closed. In shift mode ``scan_en`` misses the 1 ns crossing
  bound into the ``apb_pclk`` gates by 604 ps.
- electrical. 215 pins at SS break the slew limit, the worst at 435 ps.
- clocks. 76 clock pins see up to 179 ps of slew at TT, against 60 ps.
- routing. The route's one marker.
- ir. 5.5% on each supply, fed over the M6 supply pins alone, as in the first pass.
- levels. Both partitions' runs end ``SIGNOFF OPEN``.

::

    fail setup/func/SS: -0.10738 ns (at least 0), dsc_valid to u_seq/dsc_valid; 154 of 9973 endpoints miss, by 2.538 ns in all
    fail hold/func/TT: -0.014958 ns (at least 0), u_fill_xbar.g_bank[0].last[0]_reg/QN to u_fill_xbar.g_slice[2].u_skid.head_data[59]_reg/SI; 8 of 9969 endpoints miss
    fail setup/shift/SS: -0.6042 ns (at least 0), scan_en to u_apb_regs.g_word[5].g_mapped.u_word_gate.u_icg/SE; 36 of 10009 endpoints miss
    SIGNOFF FAIL tpf_top (not signed off): 21 passed; failed: gatesim, lvs; open: routing, ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Scan shift passes on the final database through all 24 chains (21,775 flops). The layout
check passes SLVT share, insertion, the top's clock skew (677.3 to 749.5 ps at SS) and the M7
tracks, and fails partition_skew: banks 2 and 3 are clocked 15.2 and 7.7 ps before the top's
mean against 5.13 ps of input slack in the bank, and the sequencer 44.4 ps before it against
-27.22 ps.

We also timed the shift mode's ``scan_en`` on the routed database with other input delays
against ``clk``. The bound into the ``apb_pclk`` gates needs the delay at -213 ps or less,
and hold at the ``cfg_shadow`` gates, which sit near the port, needs it at -117 ps or more,
so no budget of that kind meets both. With -200 ps the ``apb_pclk`` launch then missed its own
bound into the fill skid gates by 545 ps. The constraints stay as they were.

Flat timing from the three sign-off runs (``make flat-timing``) fails in every session.
Setup misses by 144.7 ps at SS on 447 endpoints, the worst into bank 1, 37 ps worse than the
top's run against the views. Hold misses by 17.5 ps at FF on 135 endpoints, and the shift
mode's ``scan_en`` bound by 1,391.5 ps into the sequencer.

::

    corner   mode   check  path group         worst      total  failing
    slow     func   setup  clk               -144.7    -7900.5      447
    slow     func   hold   clk                -13.8      -67.3       18
    fast     func   hold   clk                -17.5     -560.8      135
    slow     shift  setup  path delay       -1391.5  -188173.3      293

    corner   mode   check  partition    inward   outward
    slow     func   setup  u_seq         -50.8      42.0
    slow     func   setup  u_bank1      -144.7      56.0
    fast     func   hold   u_bank0        70.4      -2.3

After the fourth pass: scan_en and the ECO's global route
---------------------------------------------------------

We tried to take the shift mode's ``scan_en`` miss out in the constraints. The port has a
budget against each clock, since it reaches the clock gates of both, and under the crossing
bound between the clocks the ``clk`` budget is also timed into the 16 ``apb_pclk`` gates, with
the ``clk`` reference register's latency of about 875 ps counted against the 1 ns bound. A
``set_false_path -from`` one clock ``-through [get_ports scan_en] -to`` the other, in each
direction, left each gate timed against its own clock's budget, and on the fourth pass's
routed database with the flow's extraction the worst ``scan_en`` path then met setup by
3,420 ps and hold by 117 ps. The early sign-off of the top in CI failed it, however: a path
between the two clocks must keep its bound, and a full false path removes it. The two lines
came out again, and the miss stays open. The specification's 1 ns limit is the longest
``set_max_delay`` allowed, and the ``clk`` budget's reference latency alone takes 875 ps of it.

::

    fail crossings/shift: clk to apb_pclk: no bound on the paths to u_apb_regs.g_word[0].g_mapped.u_word_gate.u_icg/SE, ... and 14 more

We tried the ECO round once more on a copy of the fourth pass's routed database, with its
incremental global route held to no congestion iterations, so that the rerouted nets would
keep their shortest paths and leave the detailed router to resolve the crowding. The detailed
route ended with no violation after three iterations, but 35 nets still came back more than
three times their routed capacitance and above 20 fF, up to 8.8 times, and setup fell to
-1,124.6 ps. The detours therefore do not come from the global router's negotiation. That
setting stays out of the flow, and the next build of the top has to leave the spine's south
room for the repair.

::

    eco: 2016 nets to route again
    eco: 0 violations after detailed route
    eco: setup WNS -1124.6 ps, TNS -64861.5 ps, hold WNS -14.3 ps, 34264 cells, 0.4% SLVT
    8.8x _14883_ 11.4 fF -> 100.5 fF

The sequencer's ``rst_n`` budget of 200 ps counts on a reset register for the sequencer at its
pin, but the routed top drove that pin from ``bank_rst_n[0]_reg`` and missed by 8.4 ps.
Synthesis had merged the top's six reset registers (``top_rst_n``, ``seq_rst_n`` and the four
bits of ``bank_rst_n``) into one, since they share their input. The synthesis script now gives
each bit of the registers that a level lists a buffer on its D input before the generic
synthesis (``flow/split_register.v``), so that none merges, and placement removes the buffers
with the others. A synthesis of the top with that step keeps all six registers; the top has
not been placed with it yet.

The top's west pins follow the sequencer's new order, with ``dsc_valid`` and ``dsc_ready``
between the descriptor data and the probe pins (Sequencer, clock tree and routing, Third
pass).

Fifth pass: hold repair at the tree and at global route
-------------------------------------------------------

The build machine was replaced again, and the top was built from synthesis against the
partitions of this pass. With the reset registers kept apart, synthesis gives 19,780 cells.
The sequencer's routed views were not ready when the top started, so the top was placed and
its tree built against the sequencer's tree views and, from the third attempt on, the bank's
routed views.

The first attempt, on an earlier machine and against both partitions' tree views, stopped in
the setup repair at global route with GRT-0228, an edge whose usage read 65,533 against a
limit of 3,300. Its hold margin at global route was 25 ps, raised from 8 ps for the 23 ps
that the fourth pass's scan links into the fill skids lost from that repair to the routed
wires. We took that stop for an effect of ``-allow_congestion`` on the incremental route after
a first route without overflow, and the incremental calls now carry that option only where
the first route left overflow (commit d7af407).

The second attempt, on this machine with the same views, stopped with the same error at the
end of the incremental route, without that option. The hold repair before it had found 5,994
endpoints under the 25 ps margin and added 6,553 buffers. A usage of 65,535 is a 16-bit count
that has gone below zero, which the global router's incremental bookkeeping can reach when it
rips up many nets. The fourth pass had routed at 8 ps, so the margin is 8 ps again, and the
scan links' loss is left to the ECO round. The bank's global route under the changed option
repeats the third pass's figures exactly, and the sequencer's its fourth-pass ones.

::

    global route: setup WNS -211.9 ps, hold WNS -98.4 ps at global route
    [INFO RSZ-0046] Found 5994 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6553 hold buffers.
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (486, 77) usage=65535 limit=3300

The worst hold path before that repair was the new ``seq_rst_n`` register (-96.5 ps at FF),
clocked late beside the sequencer's pin, and then the data inputs of the slice 0 skid (-24 ps).

The third attempt was placed against the bank's routed views, since they had replaced its
tree views by then. Its tree's hold repair found 4,213 endpoints below the 10 ps margin, most
of them scan links between registers clocked up to 92 ps apart at SS, and stopped with
RSZ-0060 after 6,513 buffers, the default limit of 20% of the instances. The second attempt's
tree had needed 3,346 buffers for 3,872 endpoints.

::

    cts: clk registers from 820.9 to 913.4 ps at SS
    cts: setup WNS -180.9 ps, hold WNS -104.0 ps before repair
    [INFO RSZ-0046] Found 4213 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6513 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The top's tree now allows 40% of the instances in hold buffers. With that limit the same
repair added only 364 buffers, brought the hold TNS from -91.7 ns to -2.7 ns and stopped at
-61.8 ps on a scan link into ``bank_rst_n[3]``. We have not found why the limit changes how
many buffers the repair places. Its global route then stopped with GRT-0228 once more, this
time in the setup repair and at the 8 ps hold margin, before any hold buffer.

::

    cts: setup WNS -127.8 ps, TNS -11258.9 ps, hold WNS -51.7 ps, 33751 cells, 0.4% SLVT
    global route: setup WNS -170.2 ps, hold WNS -68.1 ps at global route
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (510, 41) usage=65535 limit=3300

Three incremental routes of the top had now stopped on a usage below zero, with and without
``-allow_congestion``, in setup repair and after hold repair. The top therefore repairs at
global route on placement estimates and then routes every net again from the start
(``route_incremental`` at 0), which the partitions do not set.

The fourth attempt ended its global route with no overflow, before and after repair, in 6.7
minutes. Repair on placement estimates resized 1,089 cells and added 1,132 hold buffers, and
the second route read -135.6 ps of setup and -18.5 ps of hold. The worst setup paths are the
far slice inputs into the sequencer (``sl2_crd_return`` at -135.6 ps, then ``sl3_hit_valid``
and ``sl3_crd_return``), whose requirement in the sequencer's tree view carries the
sequencer's own miss on those pins, and the slice 1 skid's ``head_tag`` into the banks'
``fill_beat`` (-102.0 ps). The worst hold paths are links into the skids' ``head_data``
registers (-18.5 ps).

::

    global route: overflow 0 after repair
    tpf_top    grt        -135.6  -18985.2     -18.5    -209.6   34708   0.4%         0            6.7

Detailed route took 46.2 minutes at twelve threads and ended with no violation, against 132.8
minutes and one marker left in the fourth pass. On the flow's extraction setup misses by
101.9 ps and hold by 15.5 ps. Fill and GDS followed without the ECO round (``SKIP_ECO=1``).

::

    tpf_top    route      -101.9  -24611.3     -15.5     -20.5   34708   0.4%                0    46.2

The full sign-off run of that database (``signoff run signoff/tpf_top.toml --record -j 8``, 40
minutes beside the ECO trial below) ended ``SIGNOFF FAIL``. DRC, LVS, routing, equivalence,
gate simulation, crossings, power (166.8 mW) and the bench pass, and the routing check failed
only because the fourth pass's M3 marker, which its pending row named, is gone. The levels
check failed because the sequencer's run of that time had ended ``FAIL`` on its stale rows.
With the routing row removed, the other rows set to this pass's figures and the sequencer's
run repeated, a second full run (``-j 6``, 40 minutes) gave the same figures and ended
``SIGNOFF OPEN`` with 24 checks passing. The open checks:

- slack. Setup misses by 101.9 ps at SS on 639 endpoints, the worst the slice 1 skid's
  ``head_tag[7]`` into bank 0's ``fill_beat``. Hold misses by 26.4 ps at FF on 435 endpoints,
  the worst ``sl0_fill_data[251]`` into the slice 0 skid. In shift mode ``scan_en`` misses its
  crossing bound into the ``apb_pclk`` gates by 787 ps.
- electrical. 242 pins break the slew limit at SS, the worst 633 ps at ``wire10368/A``.
- clocks. Clock slew reaches 226 ps at TT on 82 pins, the worst the slice 3 skid's
  ``head_valid``, and one port register, the slice 0 skid's ``skid_valid``, stands 57.6 ps off
  the mean against 50 ps.
- ir. 5.5%, fed over the M6 supply pins alone, as before.
- levels. The sequencer's own run is open.

::

    fail setup/func/SS: -0.10191 ns (at least 0), u_fill_xbar.g_slice[1].u_skid.head_tag[7]_reg/QN to u_bank0/fill_beat; 639 of 9983 endpoints miss, by 15.92 ns in all
    fail hold/func/FF: -0.026353 ns (at least 0), sl0_fill_data[251] to u_fill_xbar.g_slice[0].u_skid.skid_data[251]_reg/D; 435 of 9979 endpoints miss, by 2.639 ns in all
    fail setup/shift/SS: -0.78723 ns (at least 0), scan_en to u_apb_regs.g_word[8].g_mapped.u_word_gate.u_icg/SE; 36 of 10019 endpoints miss, by 22.49 ns in all
    SIGNOFF OPEN tpf_top (not signed off): 24 passed; open: ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Scan shift passes on the final database through all 24 chains (21,780 flops). The layout
check passes the SLVT share (0.4%), the clock insertion and the M7 reservation, and fails the
clock skew and the partitions' clock arrival. The top's registers spread from 790.9 to
887.8 ps at SS, and the sequencer's clock pin is 46.8 ps earlier than the top's mean, against
an input slack of -36.9 ps there.

::

    scan-shift: PASS, tpf_top, 24 chains of 21780 flops shift as reported (259 s)
    check clock_skew: FAIL (registers from 790.9 to 887.8 ps, mean 830.2, window 50 ps, farthest 57.6 ps off at u_fill_xbar.g_slice[0].u_skid.skid_valid_reg/CLK, clocked by max_length10648)
    check partition_skew: FAIL (top mean 830.2 ps, over: u_seq clocked by clkdelay_3_u_seq_clk earlier by 46.8 ps, input slack -36.9)

We also ran the ECO round on a copy of the routed database, in the mode that keeps every
cell's footprint. It swapped 274 slow drivers and 10 clock drivers to their SLVT flavours,
gave 7 clock leaves a buffer beside their registers and added hold buffers. Its detailed
route stopped twice on DRT-1231 at scan enable pins and routed 1,118 nets with no violation on
its third attempt, in 40.3 minutes. On the flow's extraction setup improved from -101.9 ps to
-95.2 ps, its TNS from -24.6 ns to -11.2 ns, and hold from -15.5 ps to -12.0 ps. The rerouted
nets did not detour as in the fourth pass, since no cell changed its size. We stopped the
second round to leave time for sign-off, and make deleted the first round's database with the
interrupted target, so that result was not signed off and the record stands on the database
without the ECO round.

::

    eco: 1118 nets to route again
    eco: 0 violations after detailed route
    eco: setup WNS -95.2 ps, TNS -11240.3 ps, hold WNS -12.0 ps, 35193 cells, 1.2% SLVT

Results
-------

Placement figures use ideal clocks, rows up to global route estimated wires, and later rows
extracted ones. The rows before the fourth pass come from the first pass's machine.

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
   * - detailed route, strap ends cut back, flow's extraction
     - -52.5 ps
     - -4,009.9 ps
     - -52.2 ps
     - 34,914
     - 2 router violations
   * - full sign-off run
     - -90.5 ps
     - -17,160 ps
     - -24.5 ps at FF
     - 34,914
     - DRC passes
   * - fourth pass, third global route and repair
     - -201.6 ps
     - -4,216.6 ps
     - -16.5 ps
     - 34,018
     - 0
   * - fourth pass, detailed route, flow's extraction
     - -116.0 ps
     - -4,025.1 ps
     - -14.2 ps
     - 34,018
     - 1 router violation
   * - fourth pass, ECO round (not taken)
     - -960.9 ps
     - -36,131.2 ps
     - -18.8 ps
     - 34,264
     - 0 router violations
   * - fourth pass, full sign-off run
     - -107.4 ps
     - -2,538 ps
     - -15.0 ps at TT
     - 34,018
     - DRC passes, 1 routing marker
   * - fifth pass, fourth attempt, global route, repair on placement estimates
     - -135.6 ps
     - -18,985.2 ps
     - -18.5 ps
     - 34,708
     - 0
   * - fifth pass, detailed route, flow's extraction
     - -101.9 ps
     - -24,611.3 ps
     - -15.5 ps
     - 34,708
     - 0 router violations
   * - fifth pass, ECO round on a copy, footprints kept (database lost)
     - -95.2 ps
     - -11,240.3 ps
     - -12.0 ps
     - 35,193
     - 0 router violations
   * - fifth pass, full sign-off run, ``SIGNOFF OPEN``
     - -101.9 ps
     - -15,920 ps
     - -26.4 ps at FF
     - 34,708
     - DRC and routing pass

What is open
------------

- Setup misses by 101.9 ps at SS on 639 endpoints. The worst paths run from the fill skids'
  ``head_tag`` registers into the banks' ``fill_beat``, where hold buffers stand on the launch
  side and the bank's view asks for a long setup into its entry gates, and from the far slice
  inputs into the sequencer, whose view carries the sequencer's own miss on those pins.
- Hold misses by 26.4 ps at FF on 435 endpoints at the fill skids' data inputs, 242 pins break
  the slew limit and 82 clock pins the clock slew limit. The ECO round that keeps footprints
  improved setup and hold on a copy and routed clean, but its database was not kept, so the
  signed-off database has had no ECO round.
- The incremental global route stops with GRT-0228 at the top. The top repairs on placement
  estimates and routes every net again instead, and the cause inside the router is not known.
- The top's tree was built against the sequencer's tree views. The registers spread over
  96.9 ps at SS, the sequencer's clock pin is 46.8 ps before the top's mean, and one skid
  register stands 57.6 ps off the port registers' mean.
- In shift mode ``scan_en`` misses the 1 ns crossing bound into the ``apb_pclk`` gates by
  787 ps. No input budget meets both that bound and hold at the ``cfg_shadow`` gates, and a
  false path between the clocks through the port removes a bound that sign-off requires.
- The M6 strap ends are cut back at the route stage. The grid script should leave that gap
  itself, so that placement and global route see the same grid as the router.
- Flat timing has not been run on this pass's sign-off runs.
- IR drop stands at 5.5% until the chip states the feed points.
