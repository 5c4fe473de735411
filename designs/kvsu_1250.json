{
  "top": "kvsu",
  "files": [
    "rtl/common/kvsu_clock_gate.sv",
    "rtl/common/kvsu_reset_sync.sv",
    "rtl/common/kvsu_sram_256x128.sv",
    "rtl/common/kvsu_sram_256x64.sv",
    "rtl/bank/kvsu_bank.sv",
    "rtl/bank/kvsu_bank_append_buffer.sv",
    "rtl/bank/kvsu_bank_append_gen.sv",
    "rtl/bank/kvsu_bank_read_gen.sv",
    "rtl/bank/kvsu_bank_read_select.sv",
    "rtl/bank/kvsu_bank_subbank.sv",
    "rtl/bank/kvsu_bank_walk.sv",
    "rtl/top/kvsu.sv",
    "rtl/top/kvsu_append_station.sv",
    "rtl/top/kvsu_axi_slave.sv",
    "rtl/top/kvsu_command_fifo.sv",
    "rtl/top/kvsu_crossbar.sv",
    "rtl/top/kvsu_desc_port.sv",
    "rtl/top/kvsu_desc_queue.sv",
    "rtl/top/kvsu_desc_station.sv",
    "rtl/top/kvsu_east_port.sv",
    "rtl/top/kvsu_error_counters.sv",
    "rtl/top/kvsu_read_station.sv",
    "rtl/top/kvsu_reset_ctrl.sv",
    "rtl/top/kvsu_sequencer.sv",
    "rtl/top/kvsu_west_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "axi_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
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
      "model/kvsu_model.sv",
      "tb/kvsu_tb_assertions.sv",
      "tb/kvsu_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.8",
      "+test=collide +period_ns=0.8",
      "+test=streams +period_ns=0.8",
      "+test=starts +period_ns=0.8",
      "+test=axi +period_ns=0.8",
      "+test=reset_core +period_ns=0.8",
      "+test=reset_response,reset_axi +period_ns=0.8",
      "+test=reset_both +period_ns=0.8",
      "+test=reset_sweep +period_ns=0.8",
      "+test=random +seed=1 +period_ns=0.8",
      "+test=clear +period_ns=0.8",
      "+test=irq_status +period_ns=0.8"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/kvsu_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "kvsu_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kvsu_1250/config.mk",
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
