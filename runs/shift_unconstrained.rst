Shift mode, unconstrained endpoints
===================================

The CI checks read each level's shift-mode SDC on the placed database and fail on any
unconstrained endpoint. Both partitions fail::

    checks: FAIL shift: Warning: There are 2140 unconstrained endpoints.    (tpf_bank)
    checks: FAIL shift: Warning: There are 9562 unconstrained endpoints.    (tpf_seq)

The shift SDC sets case analysis 1 on the scan_en port. That constant reaches the SE pin of
every ICG, and OpenSTA passes no rising edge through an ICG whose SE is held at 1, so every
flop behind a clock gate is unclocked and every path into the SRAMs and out of the line
register is unconstrained.

We tried one change on the bank, in a scratch copy of the SDC: the case analysis on the SE
pins of the scan flops alone, leaving the ICGs' SE free::

    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]

With it the bank had no unconstrained endpoint in shift mode. The SDC belongs to the
constraints, so the change is not made here, and ``make ci-flow`` fails on shift mode until it is.

The func mode passes on both levels.

Each check of ``flow/checks.tcl`` was seen to fail once on a bad input, on the bank:

.. list-table::
   :header-rows: 1

   * - bad input
     - finding
   * - SDC naming ``fill_beats``
     - ``[WARNING STA-0366] port 'fill_beats' not found.``
   * - ``u_sram1`` moved onto ``u_sram0`` and unfixed
     - ``u_sram1.u_ram is PLACED, not fixed``, ``u_sram0.u_ram overlaps u_sram1.u_ram``
   * - one VDD pin disconnected
     - ``_4239_/VDD is on no supply net``
   * - shift SDC as it stands
     - ``There are 2140 unconstrained endpoints.``
