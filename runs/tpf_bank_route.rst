Staging bank, routed to GDS
===========================

The bank went from its detailed placement through the clock tree, global route with repair,
detailed route, one ECO round on the extracted database and fill, to GDS and routed views.
Detailed route ran on six threads, the other stages on four.

SRAM clock pins
---------------

In the first routed run the SRAM clock pins hung from the trunk and came about 126 ps before
the registers, so the write paths into the SRAMs lost that much setup.

::

    325.74 ^ u_fill.entry_valid[1]_reg/CLK
    199.21 ^ u_sram0.u_ram/clk (fakeram_256x128)
    -92.90   slack (VIOLATED)

The clock tree stage now puts buffers in series ahead of each SRAM clock pin until the pin is
within half a buffer of the registers' median arrival at SS (Clock tree in the flow). Three
BUFx4 went ahead of each pin, and the four pins ended -6.3 to +11.1 ps from a median of
284.0 ps.

Setup at global route was then -24.0 ps against -53.0 ps before. Repair at global route still
made hold worse (-9.5 to -30.5 ps). Hold buffers that repair placed were moved by the
legaliser and the clock nets were routed again. We no longer count on that repair for hold
and close the level on the extracted routed database instead.

ECO on the routed database
--------------------------

The routed, extracted bank missed setup by 61.7 ps, on the fill write paths into the SRAMs,
and hold by 14.0 ps on scan paths. The ECO stage repaired both on the extracted wires and
routed the 271 changed nets again.

::

    eco: setup WNS -61.7 ps, hold WNS -14.0 ps on the routed database
    [INFO RSZ-0032] Inserted 119 hold buffers.
    eco: 271 nets to route again
    eco: 0 violations after detailed route
    eco: setup WNS -12.0 ps, TNS -13.6 ps, hold WNS 4.3 ps, 8620 cells, 0.3% SLVT

Results
-------

Setup is at SS and hold at FF, both with propagated clocks. Figures up to global route use
estimated wires, the later ones the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - cells
     - overflow or DRC
     - minutes
   * - clock tree
     - +16.7 ps
     - 0
     - +3.1 ps
     - 8,364
     -
     - 3.7
   * - global route and repair
     - -25.1 ps
     - -90.8 ps
     - -30.5 ps
     - 8,496
     - overflow 0
     - 10.2
   * - detailed route
     - -61.7 ps
     - -2,241.6 ps
     - -14.0 ps
     - 8,496
     - 0 violations
     - 42.6
   * - ECO
     - -12.0 ps
     - -13.6 ps
     - +4.3 ps
     - 8,620
     - 0 violations
     - 26.5

What is open
------------

- Setup still misses by 12.0 ps on the write of ``u_sram0`` from ``u_fill.entry_valid[1]_reg``
  and by 1.6 ps on one fill tag input. A second ECO round has not been run.
- The SRAMs have no layout in the kit. They are empty cells in the GDS, so the decks see
  only their outline.
- The sign-off figures of this database are in the sign-off run of the bank (run table).
