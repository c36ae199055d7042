Timing repair at placement
==========================

The placement step now repairs timing before it legalises. After repair_design it runs
repair_timing for setup, first with LVT and RVT alone and then, only while the worst slack at
SS is below -20 ps, once more with SLVT allowed. Hold is repaired at FF with a 5 ps margin,
and detailed placement follows. The step writes the worst paths before timing repair
(``place_setup_unrepaired.rpt``) and after it (``place_setup.rpt``), and the 200 worst
endpoints (``place_endpoints.rpt``). It fails when more than 35% of the level's cells are
SLVT, after writing the database. That test was seen to fail once, on the bank's database with
2,340 of its 6,420 cells counted as SLVT::

    Error: place: 2340 of 6420 cells are SLVT, over the limit of 35%

Both partitions were first placed from the RTL as it stood at 15:16, commit ``efb6930`` with
sequencer changes that were not committed yet. The sequencer maps its carry chains
with Kogge-Stone (:doc:`carry_map`).

.. image:: tpf_seq_repair.png
   :width: 300

Sequencer
---------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - endpoint TNS
     - failing endpoints
   * - after repair_design
     - -242.1 ps
     -
     -
   * - repair_timing, LVT and RVT
     - -196.3 ps
     - -3,932 ps
     - 33
   * - repair_timing, SLVT allowed
     - -194.3 ps
     - -4,023 ps
     - 32
   * - placed, after hold repair and legalisation
     - -196.3 ps
     - -4,020 ps
     - 32

The SLVT pass changed the threshold voltage of one cell, so the level has no SLVT cell
(0.0%). Hold repair inserted 51 buffers, and the placed hold WNS at FF is +5.4 ps with ideal
clocks. The level has 54,164 cells at 55.1% utilisation.

Every one of the 32 failing endpoints is a credit counter or its ``ok`` flag in
``g_slice[N].u_throttle``, and every path starts at a credit return port::

    Startpoint: sl2_crd_return (input port clocked by clk)
    Endpoint: g_slice[2].u_throttle.credits[2]_reg
     820.00  820.00 v input external delay
      39.22  895.77 v input421/Y (BUFx12f_ASAP7_75t_L)
     100.60  996.37 v place6332/Y (BUFx12f_ASAP7_75t_L)
      38.23 1034.60 v _83078_/Y (AO21x1_ASAP7_75t_L)
      ...
            -196.29   slack (VIOLATED)

The port budget leaves 150 ps inside the block for the far slices and 270 ps for the near
ones, while the RTL adds or subtracts the credit in the same cycle, and the counter sits in the
middle of the block, about 100 ps of wire from its pin. Repair cannot shorten this, so the
path needs an RTL change. The credit return of each slice should be registered in a flop
placed at its pin, and the counter should take the registered pulse. A returned credit then
becomes usable one cycle later than the interface note says, so that note changes with it.

Sequencer, latest RTL
---------------------

The sequencer was placed again at 16:12 from the RTL of that time, in which each slice's credit
return is registered before the counter. That RTL is commit ``a43b406`` except
``tpf_seq_cpl.sv``, which was still the version before it, without the reset of the completion
id. The placement step by then also ended with a second repair_design, which
:doc:`tpf_top_place` explains. The last column is the same flow on commit ``a43b406`` at 16:42,
with that reset in. The level now meets setup with no SLVT.

.. list-table::
   :header-rows: 1

   * - figure
     - 15:16 RTL
     - 16:12 RTL
     - ``a43b406``
   * - synthesised cells
     - 53,246
     - 54,138
     - 54,207
   * - flops
     - 10,792
     - 11,241
     - 11,241
   * - setup WNS after repair_design
     - -242.1 ps
     - -97.5 ps
     - -12.1 ps
   * - failing endpoints after repair_design
     -
     - 334
     - 7
   * - setup WNS after repair_timing, LVT and RVT
     - -196.3 ps
     - +10.5 ps
     - +10.6 ps
   * - SLVT pass
     - ran, one cell swapped
     - not needed
     - not needed
   * - placed setup WNS at SS
     - -196.3 ps
     - +7.4 ps
     - +9.9 ps
   * - placed setup TNS
     - -4,020 ps
     - 0 ps
     - 0 ps
   * - placed hold WNS at FF, ideal clocks
     - +5.4 ps
     - +4.7 ps
     - +5.1 ps
   * - cells placed
     - 54,164
     - 54,967
     - 55,019
   * - SLVT
     - 0.0%
     - 0.0%
     - 0.0%
   * - utilisation
     - 55.1%
     - 55.1%
     - 55.1%

Before timing repair, the worst paths of the later run came from ``rst_n``, whose 400 ps port
budget leaves 570 ps to fan the reset out to every context. The buffer tree took 480 ps of
that::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: g_ctx[10].u_ctx.generation_reg
     182.54  864.93 ^ place6138/Y (BUFx5_ASAP7_75t_L)
     109.93  974.86 ^ place6136/Y (BUFx2_ASAP7_75t_L)
             -97.50   slack (VIOLATED)

repair_timing rebuilt that tree. In the 16:12 run the worst placed path was
``u_cpl.mu_cpl_id[5]_reg`` to the ``mu_cpl_id[5]`` port at +7.4 ps, and two max-slew
violations of under 1 ps remained (``place5874/A`` at 320.85 ps). On ``a43b406`` the worst
placed path runs from ``u_issue.g_slice[2].stored_address[13]_reg`` to the
``sl2_req_addr[19]`` port at +9.9 ps, and no slew, capacitance or fanout violation is left.

Staging bank
------------

Timing repair had nothing to do on the bank. It enters repair_design at +91.5 ps, stays there,
and hold repair inserts 2 buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS
     - +91.6 ps
   * - hold WNS at FF, ideal clocks
     - +5.5 ps
   * - cells
     - 6,420
   * - SLVT
     - 0.0%
   * - utilisation
     - 54.7%

Not checked
-----------

- All figures use ideal clocks and placement parasitics. Hold buffers were added before any
  clock tree, for paths that are short whatever the tree does.
- The SRAM and register-file models are typical only, so paths through them are estimates.

Final placement of the day
--------------------------

After the probe-accounting change (commit e5acc78) and the bench round that followed (commit a08c17f), the sequencer and the top were placed again, the top against the sequencer's new placed views. The sequencer synthesised to 53,322 cells with 10,929 flops.

.. list-table::
   :header-rows: 1

   * - level
     - WNS ps
     - TNS ps
     - hold ps
     - cells
     - utilisation
   * - tpf_seq, commit a43b406
     - +9.9
     - 0
     - +5.1
     - 55,019
     - 55.1%
   * - tpf_seq, commit a08c17f
     - +8.5
     - 0
     - +5.0
     - 53,963
     - 54.9%
   * - tpf_top, commit a08c17f
     - -49.2
     - -122
     - +15.3
     - 24,317
     - 65.2%

The top's four failing endpoints are all inputs of the sequencer's view, from ports on the west and south edges::

    Startpoint: prb_ready (input port clocked by clk)
    Endpoint: u_seq (rising edge-triggered flip-flop clocked by clk)
                                    -49.21   slack (VIOLATED)
    Startpoint: sl3_crd_return (input port clocked by clk)
                                    -23.78   slack (VIOLATED)

The budget split gives the top about 50 ps from ``prb_ready`` to the sequencer's pin, and the port buffer alone takes most of it. The sequencer registers these inputs at its pins, so the fix is in the split of the budget between the levels, which we have not yet changed.
