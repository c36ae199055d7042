{
  "top": "tpf_top",
  "files": [
    "rtl/tpf_apb_regs.sv",
    "rtl/tpf_bank.sv",
    "rtl/tpf_bank_event.sv",
    "rtl/tpf_bank_fill.sv",
    "rtl/tpf_bank_read.sv",
    "rtl/tpf_cfg_shadow.sv",
    "rtl/tpf_clock_gate.sv",
    "rtl/tpf_fill_skid.sv",
    "rtl/tpf_fill_xbar.sv",
    "rtl/tpf_read_arb.sv",
    "rtl/tpf_read_port.sv",
    "rtl/tpf_reset_sync.sv",
    "rtl/tpf_rf_64x64.sv",
    "rtl/tpf_rsp_xbar.sv",
    "rtl/tpf_seq.sv",
    "rtl/tpf_seq_arbiter.sv",
    "rtl/tpf_seq_config.sv",
    "rtl/tpf_seq_counter.sv",
    "rtl/tpf_seq_cpl.sv",
    "rtl/tpf_seq_ctx.sv",
    "rtl/tpf_seq_encoder.sv",
    "rtl/tpf_seq_hash.sv",
    "rtl/tpf_seq_intake.sv",
    "rtl/tpf_seq_issue.sv",
    "rtl/tpf_seq_load.sv",
    "rtl/tpf_seq_order.sv",
    "rtl/tpf_seq_prefix.sv",
    "rtl/tpf_seq_probe.sv",
    "rtl/tpf_seq_progress.sv",
    "rtl/tpf_seq_throttle.sv",
    "rtl/tpf_seq_window.sv",
    "rtl/tpf_sram_256x128.sv",
    "rtl/tpf_sync.sv",
    "rtl/tpf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low"
    }
  ],
  "bench": {
    "top": "tpf_tb",
    "files": [
      "tb/tpf_tb_pkg.sv",
      "tb/tpf_model.sv",
      "tb/tpf_slice_model.sv",
      "tb/tpf_mu_model.sv",
      "tb/tpf_dsc_source.sv",
      "tb/tpf_apb_driver.sv",
      "tb/tpf_reset_check.sv",
      "tb/tpf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=geometry",
      "+test=illegal",
      "+test=backpressure",
      "+test=throttle",
      "+test=collision",
      "+test=starve",
      "+test=events",
      "+test=clk_reset",
      "+test=apb_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tpf_model.sv",
  "platform": "asap7",
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Relational Fabric, Section IV-A"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "tpf_seq",
    "tpf_bank"
  ],
  "flow": {
    "config": "flow/settings/tpf_top.tcl",
    "sdc": [
      "constraints/tpf_top_func.sdc"
    ]
  }
}
