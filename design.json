{
  "top": "pe_top",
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
    "rtl/pe_slice.sv",
    "rtl/pe_reset_sync.sv",
    "rtl/pe_cfg_bus.sv",
    "rtl/pe_reg_bridge.sv",
    "rtl/pe_xbar_tx.sv",
    "rtl/pe_xbar_rx.sv",
    "rtl/pe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pe_top_tb",
    "files": [
      "model/pe_model_pkg.sv",
      "tb/pe_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=contention",
      "+test=fan_in,throughput",
      "+test=jumbo,stall,jumbo_long",
      "+test=queues",
      "+test=errors",
      "+test=registers",
      "+test=core_reset +verilator+rand+reset+2",
      "+test=mgmt_reset,mgmt_pulse,ack_edge",
      "+test=table_move",
      "+test=policer_write"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pe_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "pe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pe_top/settings.tcl",
    "sdc": [
      "constraints/pe_top.func.sdc"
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
