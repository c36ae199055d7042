Integration of the tile
=======================

The tile (``tpf_top``) is placed 16 times on the chip, once beside each matrix unit, and connects to that matrix unit, its front end, four LLC slices, the snoop filter and the APB bus. This note lists what the chip and the neighbours of the tile must do. The ports and registers themselves are specified in the interface note (Interface of the tile), and the port budgets in the plan (Plan of the tile, Clocks).

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - north
     - ``mu0_*``, ``mu1_*``, ``mu_*``
   * - south
     - ``sl0_*`` to ``sl3_*``, with the fill ports of all four slices under the centre of the tile
   * - west
     - ``dsc_*``, ``prb_*``, ``apb_*``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func mode
     - shift mode
     - relation
   * - ``clk``
     - 1.0 GHz
     - 200 MHz
     - the matrix unit, the front end, the slices and the snoop filter run on it
   * - ``apb_pclk``
     - 100 MHz
     - 200 MHz
     - asynchronous to ``clk``

Every port except the APB ports is sampled and driven on the rising edge of ``clk``, and the neighbours must be on the same clock. The APB ports are in the ``apb_pclk`` domain. The tile synchronises everything that crosses between the two clocks, so the chip needs no phase relation between them.

Resets
------

``rst_n`` resets the ``clk`` logic and ``apb_presetn`` the APB slave. Either can be asserted alone, at any time and asynchronously to its clock, and the tile synchronises both. The internal reset starts and ends a few cycles after the port, so the neighbours must follow ``link_up`` and not the reset port. A pulse on ``rst_n`` or ``apb_presetn`` that spans no rising edge of its clock may be missed, and one that spans a single edge resets the logic for two cycles, as a longer one would.

- ``slN_link_up`` and ``mu_link_up`` are register outputs, low from the start of the internal ``clk`` reset until the cycle after it ends.
- When ``slN_link_up`` falls, slice N drops every request of this tile that it holds and every fill beat of this tile not yet accepted.
- Slice N returns its full credit count for this tile only after ``slN_link_up`` rises again.
- When ``mu_link_up`` falls, the matrix unit takes every descriptor and read it has outstanding at this tile as lost.
- The slices' queues for this tile are reset only together with the tile. A slice must never reset its queues for this tile while the tile's ``rst_n`` stays high, because the tile would then keep credits and expect fills that the slice no longer holds, and the affected tiles would never complete.
- An ``apb_presetn`` reset alone returns the registers to their defaults. This clears ``CTRL.RUN``, so the tile stops taking descriptors until software sets it again.

Software
--------

``CTRL.RUN`` resets to 0, and the tile takes no descriptor and sends no request until software has set it. After every reset, software writes the hash masks, the rates, the bursts and the miss thresholds, and sets ``RUN`` last. Before it changes the hash masks it clears ``RUN``, and it sets ``RUN`` again after the last mask write. Rates, bursts and thresholds can be changed while ``RUN`` is set.

LLC slices
----------

- Requests have no ready. A slice returns one credit on ``slN_crd_return`` for every request it can take, and must accept every request issued against a credit.
- Credits start at zero after every ``clk`` reset of the tile. A slice must never hold more than 64 credits of this tile.
- The fill returns the request's tag unchanged on both beats.
- The two beats of a line may come in either order, and beats of different lines and slices may interleave.
- A beat is held on ``slN_fill_*`` until ``slN_fill_ready`` takes it.
- The slice sends one pulse on ``slN_hit_valid`` for each lookup of this tile, with ``slN_hit_miss`` high for a miss.

Matrix unit
-----------

- The matrix unit owns the 1,024 staging lines of its tile and names the first line of each tile in the descriptor.
- It reads the lines of a tile only after the edge that samples that tile's ``mu_cpl_valid``. Only then do the lines hold the complete tile.
- A read accepted at edge t is returned at the sampling edge t + 5, or t + 6 after a bank collision.
- Each port returns its lines in the order it accepted them.
- Neither the read responses nor the completions have a ready. The matrix unit must take every one in the cycle it arrives, and completions come at most one per cycle.
- Probes on ``prb_*`` are hints to the snoop filter. The filter may stall them for any time without stalling the tile.

Power
-----

The partitions route M1 to M6 and the top routes M7. The chip mesh crosses the tile on M7 and feeds it from M8.

- Every third M7 track over the tile is reserved for the chip mesh. These tracks are 0.192 um apart, at x = 0.144 + 0.192k um from the tile's origin, and the tile draws no top wire, supply wire or pin on them. The chip must place its mesh on exactly these tracks, which it has not yet confirmed.
- The tile's M7 supply wires are minimum-width wires on free tracks, VDD on track 0 and VSS on track 6 of every twelve.
- The chip's M8 straps must cross the tile's M7 supply wires and connect to them there. These crossings are the only feed points of the tile, and the tile's IR run uses them as its sources at the M8 pitch that the chip grid states. The chip has not stated that pitch yet, so the top's IR run has not been made.
- The tile's static IR budget of 3% per rail is measured from those crossings down. The drop in the chip grid above M8 is not part of it.
- The tile's power figures add 4 mW for each of its 16 ``fakeram_256x128`` and 1.5 mW for each of its 3 ``fakeregfile_64x64`` to the models' own power.

Scan
----

The tile has 24 scan chains on ``scan_in[23:0]`` and ``scan_out[23:0]``, each of one clock domain and about 550 flops or fewer. ``scan_en`` high selects shift. The chip drives ``clk`` and ``apb_pclk`` at 200 MHz in shift mode and 1.0 GHz and 100 MHz in func mode. Clock gates are open while ``scan_en`` is high. Synchroniser first stages are not on a chain.

.. list-table::
   :header-rows: 1

   * - bits
     - chains
     - clock
   * - 2:0
     - ``u_bank0``
     - ``clk``
   * - 5:3
     - ``u_bank1``
     - ``clk``
   * - 8:6
     - ``u_bank2``
     - ``clk``
   * - 11:9
     - ``u_bank3``
     - ``clk``
   * - 15:12
     - ``u_seq``
     - ``clk``
   * - 22:16
     - top logic
     - ``clk``
   * - 23
     - top logic
     - ``apb_pclk``

During shift the functional outputs follow the chain contents. The neighbours must be in their own test mode or in reset while the tile shifts, so that they act on no request, fill ready, read response or completion.
