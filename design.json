{
  "top": "cfc",
  "files": [
    "rtl/cfc_sync.sv",
    "rtl/cfc_reset_sync.sv",
    "rtl/cfc_clock_gate.sv",
    "rtl/cfc_sram_256x128.sv",
    "rtl/cfc_sram_256x32.sv",
    "rtl/cfc_sram_32x46.sv",
    "rtl/cfc_sram_128x64.sv",
    "rtl/cfc_control.sv",
    "rtl/cfc_tree.sv",
    "rtl/cfc_output.sv",
    "rtl/cfc_key_fetch.sv",
    "rtl/cfc_key_store.sv",
    "rtl/cfc_compare.sv",
    "rtl/cfc_ahb_slave.sv",
    "rtl/cfc_regs.sv",
    "rtl/cfc_ahb.sv",
    "rtl/cfc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_nest",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_fab",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "rst_nest_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cfc_tb",
    "files": [
      "tb/cfc_tb_pkg.sv",
      "tb/cfc_tb_ahb.sv",
      "tb/cfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ties",
      "+test=keysets",
      "+test=streams",
      "+test=presorted",
      "+test=backpressure",
      "+test=errors_l2 +mchk_in_load",
      "+test=errors_inject +held_errors +stream_table_read_fault=45a500001000 +stream_table_write_fault=35a500009000",
      "+test=nest_reset",
      "+test=fab_reset +cut_writes",
      "+test=abort +after_last_record",
      "+test=registers +errinj_overwrite +errlog_first +errinj_same_unit"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cfc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_32x46",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_merge_interval_cycles",
    "claimed": 5
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
