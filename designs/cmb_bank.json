{
  "top": "cmb_bank",
  "files": [
    "rtl/common/cmb_pkg.sv",
    "rtl/common/cmb_clock_gate.sv",
    "rtl/common/cmb_reset_sync.sv",
    "rtl/common/cmb_sync.sv",
    "rtl/bank/cmb_bank_pkg.sv",
    "rtl/bank/cmb_access_pipeline.sv",
    "rtl/bank/cmb_arbiter.sv",
    "rtl/bank/cmb_bank.sv",
    "rtl/bank/cmb_clear_engine.sv",
    "rtl/bank/cmb_ecc_decoder.sv",
    "rtl/bank/cmb_ecc_encoder.sv",
    "rtl/bank/cmb_epoch_counters.sv",
    "rtl/bank/cmb_fifo.sv",
    "rtl/bank/cmb_request_queue.sv",
    "rtl/bank/cmb_response_queue.sv",
    "rtl/bank/cmb_sram.sv",
    "rtl/bank/cmb_word_merge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cmb_tb",
    "files": [
      "rtl/top/cmb_top_pkg.sv",
      "rtl/top/cmb_apb_slave.sv",
      "rtl/top/cmb_error_log.sv",
      "rtl/top/cmb_fetch_port.sv",
      "rtl/top/cmb_flush_control.sv",
      "rtl/top/cmb_half_combine.sv",
      "rtl/top/cmb_half_stage.sv",
      "rtl/top/cmb_host_port.sv",
      "rtl/top/cmb_local_responses.sv",
      "rtl/top/cmb_output_buffer.sv",
      "rtl/top/cmb_outstanding.sv",
      "rtl/top/cmb_region_clear.sv",
      "rtl/top/cmb_register_file.sv",
      "rtl/top/cmb_return_allocator.sv",
      "rtl/top/cmb_return_combine.sv",
      "rtl/top/cmb_skid_buffer.sv",
      "rtl/top/cmb_top.sv",
      "rtl/top/cmb_window_table.sv",
      "tb/cmb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=fairness",
      "+test=hazards",
      "+test=flush",
      "+test=ecc",
      "+test=errors",
      "+test=isolation",
      "+test=windows",
      "+test=stalls",
      "+test=failover",
      "+test=resets",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cmb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank/config.mk",
    "sdc": [
      "constraints/cmb_bank_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
