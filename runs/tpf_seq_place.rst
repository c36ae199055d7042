Sequencer, first placement
==========================

The sequencer was placed from the RTL at ``NUM_CTX`` 12, with 49,843 synthesised cells and
8,416 flops. Its core is 89.7 x 163.1 um (14,627 um2), sized for 56%, with the three register
files in a row along the north edge, their pins facing east, and its ports on the edges that
face their neighbours at the top.

.. image:: tpf_seq_place.png
   :width: 400

The scan enable tree took 828 buffers in repair_design. No slew, capacitance or fanout
violation is left.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS
     - -300.6 ps
   * - setup TNS at SS
     - -82,757 ps
   * - hold WNS at FF, ideal clocks
     - -10.2 ps
   * - cells after repair
     - 53,037
   * - SLVT
     - 0%
   * - utilisation (cells, taps, register files over the core)
     - 56.4%
   * - global placement overflow
     - 0.0997
   * - scan chains
     - 4 x 2,104 flops

The worst setup paths, as reported::

    Startpoint: u_probe.dropped[1]_reg
    Endpoint: u_probes_skipped.count[31]_reg
                                   -300.64   slack (VIOLATED)
    Startpoint: g_ctx[10].u_ctx.row_address[4]_reg
    Endpoint: g_ctx[10].u_ctx.cursor_line[47]_reg
                                   -261.36   slack (VIOLATED)

Both end in the top bits of a wide sum: the 32-bit PROBES_SKIPPED counter, and the 48-bit row
address of a context, whose next value is computed in the same cycle. The worst hold path is
``u_intake.descriptor[8]_reg`` into ``u_rf0.u_macro`` at -10.2 ps.

The synthesis maps adders with Yosys's default carry logic. A parallel-prefix map
(``+/choices/kogge-stone.v`` ships with Yosys) was not tried in this session, and the level
misses the -50 ps target until either the adders are mapped faster or the RTL splits these sums.

Not checked
-----------

- Timing is with ideal clocks and placement parasitics.
- No timing repair ran: this stage ran repair_design alone.
