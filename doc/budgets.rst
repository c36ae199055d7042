Port budgets
============

The tile is closed in two steps. Each partition (``tpf_seq`` and the four copies of ``tpf_bank``) is placed and timed alone against budgets at its own ports, and the top is then timed with the partitions' views. The top's port budgets are the specification's: 400 ps for the matrix unit, 450 ps for descriptors and probes, 550 ps for the slice ports and 4 ns for APB against ``apb_pclk``. This note derives the partition budgets from the top's structure, so that a partition which meets its budgets leaves the top enough of each cycle.

Every budget is a delay outside the partition, counted from the mean clock arrival at the registers, as the SDC writes it with ``at_mean_arrival``. An input budget is the latest arrival at the partition pin. An output budget is the time that the top and the receiving side need after the pin. What is left inside the partition is the 1,000 ps period less the budget and the 30 ps of setup uncertainty.

Figures used
------------

We take the distances from the plan's first floorplan estimate. They are replaced by measured ones once the top is placed.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - about 370 x 265 um
   * - west column (sequencer in its south half, APB and reset logic above)
     - about 56 um wide
   * - each bank
     - about 131 x 116 um, pins on the edge that faces the spine
   * - spine
     - 50 um wide, fill crossbar at its south end, read arbitration in the middle, read output registers at its north end
   * - channels between partitions
     - 12 um
   * - buffered wire at SS
     - 1 ps per um
   * - SDFHx1 clock to QN, and setup, at SS
     - 90 ps and 40 ps
   * - buffer at a top port
     - 20 ps

The wire figure comes from OpenSTA at the SS corner on a chain of ``BUFx4f_ASAP7_75t_R`` (RVT) with 80 um of M5 between buffers and the platform's layer RC. The buffers gave 0.75 ps per um, and about 0.88 ps per um with the wire's own resistance added. We round it up to 1 ps per um for the 5% derate and for routes that are not straight.

The longest wires are these:

- From the south end of the spine to the fill pins of a north bank, about 160 um.
- From the north edge to the middle of the spine, about 130 um, and from there to a bank's read pins, about 85 um.
- From the far end of a south bank's spine edge to the north output registers, about 250 um.
- From an east bank's event pins to the sequencer, about 260 um, west along the channel between the bank rows.
- From the sequencer to the north edge, about 250 um.
- From the sequencer to the pins of slices 0 and 1 on the south edge, at most 110 um, and to those of slices 2 and 3, at most 250 um.
- From the west edge to the farthest bank, about 330 um.

Staging bank
------------

One set of budgets serves all four copies, so each figure is taken at the bank that is farthest from the top's register.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - outside the bank
     - outside (ps)
     - budget (ps)
     - inside (ps)
   * - ``fill_valid``, ``fill_beat``, ``fill_tag``, ``fill_data``
     - in
     - skid register 90, round-robin pick and 4:1 mux 150, wire to a north bank 160
     - 400
     - 400
     - 570
   * - ``fill_ready``
     - out
     - wire 160, skid pop and pointer update 150, setup 40
     - 350
     - 350
     - 620
   * - ``fill_urgent``
     - out
     - wire to the north edge 250, ``muN_rd_ready`` gating 50, matrix unit 400
     - 700
     - 700
     - 270
   * - ``rd_valid``, ``rd_row``
     - in
     - E0 register 90, wire 130, arbitration 120, wire 85
     - 425
     - 450
     - 520
   * - ``rsp_data``
     - out
     - wire to the north output registers 250, 4:1 mux 60, setup 40
     - 350
     - 350
     - 620
   * - ``evt_valid``, ``evt_slot``, ``evt_count``
     - out
     - wire to the sequencer 260, its pin wire 30, setup 40
     - 330
     - 350
     - 620
   * - ``rst_n``
     - in
     - reset register 90, wire from the west column 260
     - 350
     - 400
     - 570
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - top scan budget 100, port buffer 20, wire 330
     - 450
     - 450
     - 520

Sequencer
---------

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - outside the sequencer
     - outside (ps)
     - budget (ps)
     - inside (ps)
   * - ``dsc_valid``, ``dsc_data``, ``prb_ready``
     - in
     - top budget 450, port buffer 20, wire 30
     - 500
     - 500
     - 470
   * - ``dsc_ready``, ``prb_valid``, ``prb_addr``
     - out
     - wire 30, port buffer 20, top budget 450
     - 500
     - 500
     - 470
   * - ``mu_cpl_valid``, ``mu_cpl_id``, ``mu_cpl_err``
     - out
     - wire to the north edge 250, port buffer 20, top budget 400
     - 670
     - 700
     - 270
   * - ``sl0_*``, ``sl1_*``
     - in, out
     - top budget 550, port buffer 20, wire 110
     - 680
     - 700
     - 270
   * - ``sl2_*``, ``sl3_*``
     - in, out
     - top budget 550, port buffer 20, wire 250
     - 820
     - 820
     - 150
   * - ``bank0_evt_*`` to ``bank3_evt_*``
     - in
     - bank register 90, bank pin wire 30, wire 260
     - 380
     - 400
     - 570
   * - ``cfg_*``
     - in
     - shadow register 90, wire 150
     - 240
     - 250
     - 720
   * - ``sts_*``
     - out
     - wire 150, status word select 150, setup 40
     - 340
     - 350
     - 620
   * - ``rst_n``
     - in
     - reset register at the pin 90, wire 60
     - 150
     - 200
     - 770
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - top scan budget 100, port buffer 20, wire 50
     - 170
     - 200
     - 770

What the budgets ask of the RTL
-------------------------------

Most ports leave the partition half a cycle or more. A few do not, and their logic must be built for it:

- The slice ports of slices 2 and 3 leave the sequencer 150 ps. Each input must go straight into a flop at the pin, and each output must come straight from one.
- ``mu_cpl_*`` and ``fill_urgent`` leave 270 ps, so they too must be register outputs placed at the pin.
- The top's fill pick and ``fill_ready`` loop depends on the skid buffers sitting at the south end of the spine, next to the fill pins of the south banks.

- The sequencer's ``rst_n`` reaches every clock gate's enable, and a gate's clock comes about 165 ps before its registers' once the tree is built. The top's copy of the reset register for the sequencer therefore sits at the sequencer's pin, and the budget is 200 ps rather than the 400 ps of the first estimate, which left the gates 215 ps short after the tree (run record Sequencer clock tree).

If the placed top shows longer wires, we move the budget, not the specification's limits.

Minimum budgets
---------------

An input's minimum budget is the least delay outside the partition, counted from the same reference. Most inputs take 0 ps. A port register can be clocked well after the reference at FF, though, and on its own tree branch it shares none of the reference's derate, so a 0 ps minimum asks for hold buffers on nearly every input. On a port's own net those buffers also slow every other load of the port, the clock gate enables among them. Three groups of inputs therefore take a minimum that the top's layout already gives.

.. list-table::
   :header-rows: 1

   * - partition
     - inputs
     - minimum (ps)
     - what the top gives
   * - ``tpf_bank``
     - ``fill_valid``, ``fill_beat``, ``fill_tag``, ``fill_data``
     - 30
     - at least 39.3 ps of hold slack into any bank at FF in flat timing of the second pass
   * - ``tpf_seq``
     - the ``crd_return``, ``hit_valid`` and ``hit_miss`` inputs of slices 0 and 1
     - 60
     - at least 65.4 ps of hold slack at these sequencer pins at FF, on the second pass's routed top with the flow's own extraction, against a sequencer view that asked for 30.9 ps more than a 0 ps budget would
   * - ``tpf_seq``
     - the same inputs of slices 2 and 3
     - 100
     - at least 80 ps of hold slack at these pins at FF on the same routed top, where the wire from the slice registers is about 250 um
   * - ``tpf_seq``
     - ``cfg_*``
     - 40
     - at least 53.9 ps of hold slack at these sequencer pins at FF, on the same routed top

The far slices' inputs take 100 ps and the near slices' 60 ps. The sequencer's tree clocks its throttle registers up to 68 ps before the reference, and with 60 ps at the far slices those registers were left about 2 ps between setup and hold together at SS, since the input budget spans the minimum to 820 ps. With 100 ps the sequencer's tree and ECO may delay the clock of a register behind those inputs that misses setup, within the hold that the larger minimum gives and within 40 ps of the mean clock arrival, since sign-off allows the port registers 50 ps. The credit registers cannot be delayed far, since their own launch has little slack, so ``sl3_crd_return`` is among the sequencer's worst setup paths. The partitions' views carry the hold that their pins then need, so the top's hold repair adds buffers at the top wherever its own wires give less.

Shift mode
----------

In shift mode both ``clk`` and ``apb_pclk`` run at 200 MHz. Every functional port keeps its functional budget in picoseconds, because the wires and the neighbours' registers are the same in both modes. APB keeps the 40% share of its period that it has in functional mode, so its budget becomes 2 ns. The scan ports at the top get the same 2 ns as the tester's share of the 5 ns cycle.

The partitions' scan budgets add the wire from the top's west edge to the budget at the top:

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - functional mode (ps)
     - shift mode (ps)
   * - ``tpf_top``
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 100
     - 2,000
   * - ``tpf_bank``
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 450
     - 2,400
   * - ``tpf_seq``
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 200
     - 2,100

In functional mode the scan ports carry nothing, but ``SDFHx1`` has a setup check on SI whatever SE holds, so the timer times them at 1 GHz. We give them a short outside budget of 100 ps at the top rather than cut them with a false path. Chain 23 of the top (``scan_in[23]`` and ``scan_out[23]``) is the ``apb_pclk`` chain and is timed against that clock. ``scan_en`` is held by case analysis in both modes, 0 in functional and 1 in shift mode.

Crossings and resets
--------------------

``rst_n`` and ``apb_presetn`` are asynchronous and each enters a two-flop synchroniser. The paths between ``apb_pclk`` and ``clk`` are four-phase requests and acknowledges into two-flop synchronisers, and data that is held stable while the handshake runs. Each is bounded by ``set_max_delay -ignore_clock_latency`` of 1 ns, the specification's limit for the top, with hold not judged. Inside a partition every port is synchronous to ``clk``, and the partitions' ``rst_n`` is a registered synchronous reset from the top.

Supply feed points
------------------

The partitions are fed by the top over their M6 supply pins. The top's own supply is minimum-width M7 wires on free tracks, one VDD and one VSS in every twelve tracks (0.768 um), and the chip's M8 straps cross them. Those crossings are the feed points, and the top's sign-off configuration lists them as its power sources. We take the chip's M8 grid to have one VDD and one VSS strap every 20 um, so a source lies on every top M7 wire of a net at every M8 strap of that net. The list is written into the top's configuration once the top's die and M7 offset are fixed after the first synthesis. Until then the top's grid and IR-drop checks stay on the pending list.
