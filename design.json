{
  "top": "ldpc_decoder",
  "files": [
    "rtl/ldpc_gf16_mul.sv",
    "rtl/ldpc_clock_gate.sv",
    "rtl/ldpc_cand_ram.sv",
    "rtl/ldpc_dec_rf.sv",
    "rtl/ldpc_engine_table.sv",
    "rtl/ldpc_engine_rotate.sv",
    "rtl/ldpc_engine_score.sv",
    "rtl/ldpc_engine_pick.sv",
    "rtl/ldpc_engine_place.sv",
    "rtl/ldpc_engine.sv",
    "rtl/ldpc_apb_regs.sv",
    "rtl/ldpc_bus_tap.sv",
    "rtl/ldpc_collector.sv",
    "rtl/ldpc_core_counters.sv",
    "rtl/ldpc_dispatcher.sv",
    "rtl/ldpc_framer.sv",
    "rtl/ldpc_list_gen.sv",
    "rtl/ldpc_list_symbol.sv",
    "rtl/ldpc_reset_sync.sv",
    "rtl/ldpc_return_buffer.sv",
    "rtl/ldpc_return_tap.sv",
    "rtl/ldpc_status_bridge.sv",
    "rtl/ldpc_sync.sv",
    "rtl/ldpc_table_loader.sv",
    "rtl/ldpc_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldpc_decoder_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeregfile_64x64.v",
      "tb/ldpc_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mean_six",
      "+test=stalls +seed=1",
      "+test=resets +seed=2",
      "+test=cap,late_stop",
      "+test=framing",
      "+test=reconfig",
      "+test=apb_errors",
      "+test=forward",
      "+test=list_zero",
      "+test=gap",
      "+test=order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "ldpc_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ldpc_decoder/config.mk",
    "sdc": [
      "flow/sdc/ldpc_decoder_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}