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

Fix
---

The shift SDC of every level now holds scan_en at 1 on the SE pins of the scan flops, found
by their cell (``SDFH*``), and leaves the port and the clock gates' SE pins free. The clock
gates then pass the clock in shift mode and every gated flop is clocked. In a netlist from
before the scan swap the query finds no scan flop and no pin is held.

On the bank's placed database, with the changed SDC::

    checks: tpf_bank func passed on 4_place.odb (4 macros, no unconstrained endpoint, no unmatched name)
    checks: tpf_bank shift passed on 4_place.odb (4 macros, no unconstrained endpoint, no unmatched name)

The same run first failed on 11 supply findings such as ``load_slew2229/VDD is on no supply
net``. The buffers that repair_design adds were never joined to the supply nets, so the
placement script now runs global_connect after repair.

.. list-table::
   :header-rows: 1

   * - level
     - unconstrained endpoints in shift, before
     - after
   * - tpf_bank
     - 2,140
     - 0
   * - tpf_seq
     - 9,562
     - 0

``make ci-flow`` was run once from a clean sequencer build (``make clean-level
LEVEL=tpf_seq``). It synthesised, floorplanned and placed the level and passed both modes in
444 s::

    checks: tpf_seq func passed on 4_global.odb (3 macros, no unconstrained endpoint, no unmatched name)
    checks: tpf_seq shift passed on 4_global.odb (3 macros, no unconstrained endpoint, no unmatched name)

The early sign-off run passes its sdc, constrained and exceptions checks in both modes on the
sequencer's global placement and on the bank's detailed placement::

    signoff run signoff/tpf_seq.toml --early build/tpf_seq/4_global.odb --out build/flow2/early_seq
    signoff run signoff/tpf_bank.toml --early build/tpf_bank/4_place.odb --out build/flow2/early_bank

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed

Among the constrained items, ``endpoints/shift`` and ``clock/shift`` report 0 unconstrained
endpoints and 0 unclocked register clock pins on both levels.

