{
  "top": "kvsu",
  "files": [
    "build/eco2/src/rtl/common/kvsu_clock_gate.sv",
    "build/eco2/src/rtl/common/kvsu_reset_sync.sv",
    "build/eco2/src/rtl/common/kvsu_sram_256x128.sv",
    "build/eco2/src/rtl/common/kvsu_sram_256x64.sv",
    "build/eco2/src/rtl/bank/kvsu_bank.sv",
    "build/eco2/src/rtl/bank/kvsu_bank_append_buffer.sv",
    "build/eco2/src/rtl/bank/kvsu_bank_append_gen.sv",
    "build/eco2/src/rtl/bank/kvsu_bank_read_gen.sv",
    "build/eco2/src/rtl/bank/kvsu_bank_read_select.sv",
    "build/eco2/src/rtl/bank/kvsu_bank_subbank.sv",
    "build/eco2/src/rtl/bank/kvsu_bank_walk.sv",
    "build/eco2/src/rtl/top/kvsu.sv",
    "build/eco2/src/rtl/top/kvsu_append_station.sv",
    "build/eco2/src/rtl/top/kvsu_axi_slave.sv",
    "build/eco2/src/rtl/top/kvsu_command_fifo.sv",
    "build/eco2/src/rtl/top/kvsu_crossbar.sv",
    "build/eco2/src/rtl/top/kvsu_desc_port.sv",
    "build/eco2/src/rtl/top/kvsu_desc_queue.sv",
    "build/eco2/src/rtl/top/kvsu_desc_station.sv",
    "build/eco2/src/rtl/top/kvsu_east_port.sv",
    "build/eco2/src/rtl/top/kvsu_error_counters.sv",
    "build/eco2/src/rtl/top/kvsu_read_station.sv",
    "build/eco2/src/rtl/top/kvsu_reset_ctrl.sv",
    "build/eco2/src/rtl/top/kvsu_sequencer.sv",
    "build/eco2/src/rtl/top/kvsu_west_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kvsu_tb",
    "files": [
      "build/eco2/src/model/kvsu_model.sv",
      "build/eco2/src/tb/kvsu_tb_assertions.sv",
      "build/eco2/src/tb/kvsu_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=collide",
      "+test=streams",
      "+test=starts",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=random +seed=1",
      "+test=clear",
      "+test=irq_status"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/kvsu_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "kvsu_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kvsu/config.mk",
    "sdc": [
      "constraints/kvsu/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
