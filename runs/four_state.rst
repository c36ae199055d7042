Four-state reset simulation
===========================

We ran the whole tile's RTL in Icarus Verilog from an unknown start. The flops, the staging SRAMs and the register files start unknown, both clocks run for 20 ``clk`` cycles, then ``rst_n`` and ``apb_presetn`` are held low together for 80 ``clk`` cycles and released. From 8 ``clk`` cycles (and 4 ``apb_pclk`` cycles) after the release, every control output is sampled in the middle of each cycle of its clock. The bench then sets ``CTRL.RUN``, reads ``STATUS``, sends an aligned, a straddling and an illegal descriptor, answers every request with both fill beats and reads eight lines on each port. Fill data, ``slN_hit_miss`` and every data input whose valid is low stay unknown throughout.

The command is ``make four-state``. It takes about 7 s.

Icarus 13 stops on two forms in the RTL. The packed-array constants of the APB register block did not parse, so they are now two functions with a case statement. Yosys proved the old and the new module equivalent (1,468 points), ``verilator --lint-only -Wall`` over the tile reports nothing, and the bench still passes::

    PASS  design       14 of 14 items passed, 21 s
    PASS  bench        16 of 16 items passed, 85 s

The second form is a loop variable that selects into a packed array on the left-hand side, in six modules. The script runs these modules as Verilog that Yosys elaborates from the same source, with case statements as multiplexer trees so that an unknown select stays unknown::

    four-state: note: Icarus cannot elaborate rtl/tpf_bank_fill.sv; it runs as Verilog elaborated by Yosys
    four-state: note: Icarus cannot elaborate rtl/tpf_fill_xbar.sv; it runs as Verilog elaborated by Yosys
    four-state: note: Icarus cannot elaborate rtl/tpf_rsp_xbar.sv; it runs as Verilog elaborated by Yosys
    four-state: note: Icarus cannot elaborate rtl/tpf_seq_issue.sv; it runs as Verilog elaborated by Yosys
    four-state: note: Icarus cannot elaborate rtl/tpf_seq_probe.sv; it runs as Verilog elaborated by Yosys
    four-state: note: Icarus cannot elaborate rtl/tpf_seq_progress.sv; it runs as Verilog elaborated by Yosys

Result
------

The first run fails on two outputs::

    four-state: UNKNOWN mu_cpl_id first at 108.0 ns
    four-state: UNKNOWN mu_cpl_err first at 108.0 ns
    four-state: completion id 7 err 1 at 685.5 ns
    four-state: samples 672, requests 16, fill beats 32, completions 3 (1 with error), read responses 16
    four-state: FAIL, 2 control outputs unknown after reset: mu_cpl_err mu_cpl_id (7 s)

``tpf_seq_cpl`` loads ``mu_cpl_id`` and ``mu_cpl_err`` only when a completion is picked, and their register has no reset. Both therefore keep their power-up value from reset until the first completion, 577 samples here, while ``mu_cpl_valid`` is low. Every other control output is known at every sample, including ``mu_link_up``, the slice ``link_up`` outputs and ``apb_pready``. The fix is a reset of the two registers in ``tpf_seq_cpl``. Until it lands, or until the interface note says that both are data qualified by ``mu_cpl_valid``, the check stays failed.

.. list-table::
   :header-rows: 1

   * - input
     - unknown control outputs
     - verdict
   * - the RTL as it stands
     - ``mu_cpl_id``, ``mu_cpl_err``
     - FAIL
   * - ``hold_valid`` of ``tpf_read_port`` without its reset (``make four-state-bad``, the patch in ``tests/cases``)
     - both read ports' ``rd_ready`` and ``rsp_valid``, the four ``fill_ready``, ``mu_cpl_id``, ``mu_cpl_err``
     - FAIL, as intended

What it does not cover
----------------------

- Icarus takes the else branch of an ``if`` whose condition is unknown, so the RTL can hide an unknown that a gate-level run would show. The six elaborated modules are stricter than the rest.
- A flop behind a clock gate whose enable is unknown takes its D input, because a rising edge to an unknown clock counts as an edge.
- The stimulus is short and fixed. A ``clk`` reset alone and an APB reset alone are not run here, and neither is a shift before reset.
