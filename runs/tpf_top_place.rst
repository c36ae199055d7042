Top level, first placement
==========================

The top was placed for the first time, with the sequencer and the four banks as blocks. Their
views (abstract LEF and one Liberty file for each corner) were written from their placed
databases, each corner in a session of its own and with the clock ports undriven, so every
figure here that crosses a partition edge is an estimate until the partitions are routed.

.. image:: tpf_top_place.png
   :width: 600

Floorplan
---------

The outline follows the partitions, as the floorplan script derives it from their views.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 398.84 x 283.50 um (1.41:1)
   * - sequencer (R0)
     - 98.33 x 177.93 um, at the south of the west column
   * - banks
     - 118.04 x 107.46 um, bank0 and bank2 R0 west of the spine, bank1 and bank3 MY east of it
   * - spine
     - 50.00 um
   * - channels
     - 10.10 um (sequencer to the west banks), 10.04 um (between the bank rows)
   * - south and north strips
     - 30 um and 24 um
   * - M7
     - every third track left out for the chip mesh
   * - top supply
     - minimum-width M7 wires, VDD and VSS on tracks 0 and 6 of every twelve

Partition corners lie on a 0.432 um grid in x and a 0.192 um grid in y, so their M3 to M6 pins
meet the top's tracks. The M7 supply wires were checked by query to lie on free tracks only
(1,027 wires, none on a mesh track), and they meet the partitions' M6 supply pins with 3,800
to 3,850 vias a net over each bank and about 5,200 over the sequencer. pdngen left out 91 vias
(``PDN-0110``), 41 at the sequencer's west edge and 50 at the west edges of the mirrored banks,
where an M7 wire overlaps the end of an M6 pin by 20 nm.

The placer put the fill skid buffers and the fill crossbar at the south end of the spine and
the read output registers at its north end, with the arbitration between them, and the APB
registers and the reset logic in the west column above the sequencer. No region guide was
needed for that, because the pins and the bank edges pull each group into place.

The top's own scan flops form seven ``clk`` chains of 515 to 520 flops (``scan_in[16]`` to
``scan_in[22]``) and one ``apb_pclk`` chain of 530 (``scan_in[23]``). The seven first stages
of the synchronisers stay plain flops.

Runs
----

The first placement stopped at stitching::

    Error: place.tcl, 232 scan: 8 free scan inputs and 24 outputs for 8 chains

A scan output counted as free when no block pin was on its net, but after buffer_ports every
output port hangs on a port buffer. The stitching now looks through buffers for the driver,
and a port driven by a partition is not free.

The second run placed the top. Its failing endpoints were all inputs of the sequencer's view.
The worst were the credit returns (``u_seq/sl1_crd_return`` at -233.8 ps), which the
sequencer of that time added to its counters in the cycle of arrival. Next came
``u_seq/dsc_valid`` at -160.8 ps, because the top's pin plan sorted ``dsc_data`` ahead of
``dsc_valid`` and the pin sat about 100 um from the sequencer's own. The west pins now
follow the sequencer's order, and repair_design gets a 150 um wire limit at the top, because
the south strip carries the slice pins of the east banks about 300 um to the sequencer.

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - third run
     - fourth run
     - fifth run
   * - setup WNS at SS
     - -233.8 ps
     - -209.4 ps
     - -43.7 ps
     - -47.8 ps
   * - setup TNS at SS
     - -953 ps
     - -806 ps
     - -70 ps
     - -84 ps
   * - failing endpoints
     - 6
     - 8
     - 3
     - 3
   * - ``u_seq/dsc_valid``
     - -160.8 ps
     - -4.8 ps
     - met
     - met
   * - hold WNS at FF, ideal clocks
     - +15.4 ps
     - +15.4 ps
     - +15.1 ps
     - +15.2 ps
   * - max-slew violations
     - not counted
     - 39
     - 12
     - 11
   * - cells
     - 24,054
     - 24,210
     - 24,264
     - 24,290
   * - SLVT
     - 0.0%
     - 0.0%
     - 0.0%
     - 0.0%
   * - global placement overflow
     - 0.0988
     - 0.0991
     - 0.1000
     - 0.0987

The third run left 39 max-slew violations, all on ``OAI21x1`` cells of the fill crossbar
(worst ``_28107_/Y`` at 349.6 ps against 320 ps). Timing repair resizes and removes buffers after
repair_design has run, so the placement step now ends with a second repair_design.
The fourth run also used the views of the 16:12 sequencer placement, in which the credit
returns are registered (:doc:`place_repair`), and the fifth run those of the sequencer on
commit ``a43b406``. The floorplan figures above and the picture are the fifth run's; its
sequencer view is 98.33 um wide, so the west channel is 10.10 um.

Worst paths
-----------

In the fourth run setup repair reached -17.5 ps with LVT and RVT alone, so no SLVT pass ran.
The closing repair_design and the legalisation after it cost 26 ps, and the placed WNS is
-43.7 ps. Every failing endpoint is still an input of the sequencer's view.

.. list-table::
   :header-rows: 1

   * - endpoint
     - required
     - arrival
     - slack
   * - ``u_seq/prb_ready``
     - 585.9 ps
     - 629.6 ps
     - -43.7 ps
   * - ``u_seq/sl3_crd_return``
     - 852.6 ps
     - 866.6 ps
     - -14.1 ps
   * - ``u_seq/sl2_hit_miss``
     - 844.9 ps
     - 857.5 ps
     - -12.6 ps

The fifth run gave -47.8 ps, with ``u_seq/prb_ready`` again the worst endpoint and
``u_seq/sl2_hit_valid`` at -36.0 ps next. The fourth run's probe ready path is short but slow::

     450.00  450.00 ^ input external delay
      73.74  523.74 ^ prb_ready (in)
      80.08  603.82 ^ input200/Y (BUFx2_ASAP7_75t_L)
      25.75  629.57 ^ u_seq/prb_ready (tpf_seq)

The sequencer's own constraints give ``prb_ready`` 500 ps outside the block, so the top has
only 50 ps from its port to the sequencer's pin, and the port buffer alone takes 80 ps with a
149 ps slew at its input. The slice paths run along the south strip from pins under the east
banks. These misses are split between the top and the sequencer's port budget, and no RTL
change is needed at the top. The top's own logic (crossbars, read arbitration and output
registers) meets setup, and its worst own path is an APB to ``clk`` crossing at +393.8 ps
against its 1 ns bound.

The 12 max-slew violations left are again ``OAI21x1`` cells of the fill crossbar, the worst
``_27280_/Y`` at 337.3 ps. Hold at FF is +15.1 ps with ideal clocks and needed no buffer.

The early sign-off run passes on the placed top in both modes, and the scan chains were traced
by query: the 16 partition chains pass through their blocks and the eight chains of the top run
from ``scan_in[16]`` to ``scan_in[23]`` to their own outputs::

    signoff run signoff/tpf_top.toml --early build/tpf_top/4_place.odb --out build/flow2/early_top

    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed

``make checks`` on the top fails on two endpoints, the D pins of the two reset synchronisers'
first stages, which check_setup calls unconstrained although the SDC bounds them with a
set_max_delay from ``rst_n`` and ``apb_presetn``. The early run accepts those bounds.

Not checked
-----------

- No global route, so the spine's centre cut (about 1,600 wires against about 2,950 tracks)
  is not confirmed yet, and no congestion map exists.
- Timing inside the partitions comes from their views, with ideal clocks and placement
  parasitics. Flat timing across the levels was not run.
- The top's supply has no M8 feed points yet, so no IR drop was computed.
- The floorplan check script stops on the top (``expected boolean value but got ""``) and
  misreads one sequencer chain after repair, so the chains were traced by a query of our own.
- The top's M5 and M6 straps in the channels end within the partitions' edge margins, outside
  their obstructions. No DRC was run to judge them.
