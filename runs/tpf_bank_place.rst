Staging bank, first placement
=============================

The bank was taken from synthesis to detailed placement with its own floorplan: the four
SRAM columns in a row along the north edge as two facing pairs (MY, R0, MY, R0) with a 20 um
logic channel between the pin edges of each pair, every port on the east edge, and a core
sized for 54% once the scan swap and repair are counted.

.. image:: tpf_bank_place.png
   :width: 600

The synthesised bank has 5,739 cells (5,731 LVT, 8 RVT clock gates, no SLVT) and 1,670 flops,
against the 18,000 cells of the estimate. The four SRAMs take 5,618 um2 of the 12,443 um2
core, so the level is set by its macros.

Cause and fix
-------------

The first detailed placement met setup but left 1,679 max-slew violations, every one on an
SE pin::

    u_read.g_line[0].line_q[125]_reg/SE   320.00 17344.84 -17024.84 (VIOLATED)

The swap ties SE of all 1,670 scan flops to the scan_en port, and the SDC holds scan_en at 0
by case analysis, so repair_design treated the net as a constant and left it unbuffered. The
placement script now frees scan_en for repair_design and holds it again for the reports.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - max-slew violations
     - 1,679
     - 0
   * - setup WNS at SS
     - +91.6 ps
     - +91.6 ps
   * - hold WNS at FF
     - +5.2 ps
     - +5.2 ps
   * - cells
     - 6,261
     - 6,418
   * - utilisation (cells, taps, SRAMs over the core)
     - 54.4%
     - 54.7%

The worst setup path runs from ``fill_tag[21]`` to ``u_fill.g_row[0].g_pair[2].paired_reg``
at +91.6 ps, and the worst hold path from ``u_fill.g_entry[0].data_q[234]_reg`` to the data
input of ``u_sram3.u_ram`` at +5.2 ps against the SRAM's 50 ps hold time.

The placer puts most logic in the east channel and in the strip along the east edge, where
the ports and the line register are. The west channel holds little and the band south of the
SRAM row is nearly empty. That band is kept because it gives the bank the height that the
top's 1.4:1 outline needs.

Not checked
-----------

- Timing is with ideal clocks and placement parasitics; no clock tree or routing yet.
- Hold at FF is +5.2 ps before the tree. The SRAM inputs will need hold buffers after it.
- The shift-mode SDC leaves every flop unclocked in OpenSTA (see :doc:`shift_unconstrained`).
