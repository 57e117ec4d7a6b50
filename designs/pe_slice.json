{
  "top": "pe_slice",
  "files": [
    "rtl/pe_pkg.sv",
    "rtl/pe_sync.sv",
    "rtl/pe_clock_gate.sv",
    "rtl/pe_sram_128x64.sv",
    "rtl/pe_sram_256x32.sv",
    "rtl/pe_sram_256x128.sv",
    "rtl/pe_buf_mgr.sv",
    "rtl/pe_cell_buf.sv",
    "rtl/pe_chan_table.sv",
    "rtl/pe_counters.sv",
    "rtl/pe_policer.sv",
    "rtl/pe_rx_ctrl.sv",
    "rtl/pe_rx_dequeue.sv",
    "rtl/pe_rx_parse.sv",
    "rtl/pe_sched.sv",
    "rtl/pe_slice_regs.sv",
    "rtl/pe_tag_insert.sv",
    "rtl/pe_tag_strip.sv",
    "rtl/pe_tx_ctrl.sv",
    "rtl/pe_tx_input.sv",
    "rtl/pe_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "pe_slice_tb",
    "files": [
      "model/pe_model_pkg.sv",
      "tb/pe_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=rate",
      "+test=policer",
      "+test=idle",
      "+test=bypass",
      "+test=registers",
      "+test=buffer,queues",
      "+test=table,move",
      "+test=tenure",
      "+test=reset +verilator+rand+reset+2",
      "+test=errors,sweep",
      "+test=random +seed=1 +scale=16",
      "+test=random +seed=3 +scale=16"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pe_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pe_slice/settings.tcl",
    "sdc": [
      "constraints/pe_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
