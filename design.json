{
  "top": "hawea_dbg",
  "files": [
    "rtl/hawea_dbg_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/revision_bit.sv",
    "rtl/crossing_guard.sv",
    "rtl/field_comparator.sv",
    "rtl/port_monitor.sv",
    "rtl/stall_controller.sv",
    "rtl/port_registers.sv",
    "rtl/command_sync.sv",
    "rtl/event_fifo.sv",
    "rtl/trigger_sequencer.sv",
    "rtl/event_core.sv",
    "rtl/fifo_ram.sv",
    "rtl/trace_bank.sv",
    "rtl/trace_compressor.sv",
    "rtl/record_fifo.sv",
    "rtl/trace_merge.sv",
    "rtl/register_decoder.sv",
    "rtl/register_bridge.sv",
    "rtl/ahb_slave.sv",
    "rtl/hawea_dbg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "cclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "mrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "crst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hawea_dbg_tb",
    "files": [
      "tb/hawea_dbg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,record_fifo",
      "+test=sequence,event_overrun",
      "+test=replay",
      "+test=reset_m",
      "+test=reset_c",
      "+test=reset_f",
      "+test=freeze_cases,wrap_freeze",
      "+test=post_count,memory_queue",
      "+test=order,freeze_at_wrap",
      "+test=ahb_errors,count",
      "+test=stop_step,stop_dip,stop_pulse"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/hawea_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mclk_1066.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
