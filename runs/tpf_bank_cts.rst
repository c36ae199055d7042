Staging bank, clock tree and first routing
==========================================

The bank was taken from its detailed placement through the clock tree, global route and
repair, with four threads. The tree is built with BUFx4, BUFx8 and BUFx12f in LVT, and the
clock wires are estimated on M5.

Cause and fix
-------------

The bank's four SRAM clock pins stand 60 to 80 um up the two logic channels, while the
ungated registers of the tree sit in the strip along the east edge. We tried three ways of
hanging the SRAM clock pins on the register tree after the build:

- Straight onto the nearest leaf net. The pins came about 300 ps after the registers at the
  fast corner, hold repair stopped at its buffer limit (``RSZ-0060``) with -341.9 ps left.
- Through a BUFx8 beside each pin, fed from the nearest register leaf, 90 to 160 um away.
  The pins still came about 130 ps late and hold repair again stopped at ``RSZ-0060``.
- Through a BUFx8 beside each pin, fed from the nearest net of the trunk above the clock
  gates. The tree step then closed with the margins kept.

::

    cts: u_sram0.u_ram/clk buffered from clknet_0_clk, driver 115.0 um away
    cts: setup WNS -38.8 ps, hold WNS -15.1 ps before repair
    [INFO RSZ-0032] Inserted 1100 hold buffers.

Most of the 1,100 hold buffers sit on the shift paths from one scan flop to the next, which
repair sees because scan_en is freed for hold repair. The rest are on SRAM inputs.

The first global route with a layer adjustment of 0.25 ended with 27 overflowing cells in
the south-east corner, where the SRAM read data, the fill data and the east ports meet.
With 0.15 the same placement routed globally with no overflow and 22.6% usage.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree
     - global route
     - after repair at global route
   * - setup WNS at SS
     - +91.6 ps
     - +16.7 ps
     - -53.0 ps
     - -92.9 ps
   * - hold WNS at FF
     - +5.5 ps
     - +3.1 ps
     - +0.3 ps
     - -15.5 ps
   * - cells
     - 6,420
     - 8,013
     - 
     - 
   * - SLVT
     - 0%
     - 0.4%
     - 
     - 

The SRAM clock taken from the trunk arrives about 100 ps before the registers at the slow
corner. The write paths into the SRAMs, which cross the bank from the fill queue in the east
strip, lose that much setup, and they are the worst paths at global route::

    Startpoint: u_fill.entry_valid[3]_reg
    Endpoint: u_sram0.u_ram (rising edge-triggered flip-flop clocked by clk)
       -85.79   slack (VIOLATED)

Not checked
-----------

- Repair at global route made setup worse, from -53.0 to -92.9 ps, and left hold at -15.5 ps.
  The cause is not found yet.
- The SRAM clock should arrive with the registers. A feed chosen by clock arrival rather
  than by distance was not tried.
- Fill, GDS, the routed views and the sign-off run were not reached (see below).

Detailed route
--------------

A second run from the same placement (commit a08c17f, 4 threads beside other jobs) routed the
bank to the end. The router started its first pass at 5,518 violations, reached 14 after the
first passes and 0 at the end, in 62 minutes of elapsed time::

    route: global route overflow 0
    route: 0 violations after detailed route
    [INFO ANT-0002] Found 0 net violations.
    route: setup WNS -92.9 ps, TNS -12524.0 ps, hold WNS -15.5 ps, 8041 cells, 0.4% SLVT

The timing line is estimated from global-route parasitics, as the route step reports it, not
extracted. The OpenROAD session kept running for 14 minutes after it had written
6_route.odb, and we stopped it, so the finish, stream and view stages did not run and no
check of signoff judged the routed bank.
