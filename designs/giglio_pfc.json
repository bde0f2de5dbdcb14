{
  "top": "giglio_pfc",
  "files": [
    "rtl/common/pfc_clock_forward.sv",
    "rtl/common/pfc_clock_gate.sv",
    "rtl/common/pfc_clock_mux.sv",
    "rtl/common/pfc_desc_ram.sv",
    "rtl/common/pfc_reset_sync.sv",
    "rtl/common/pfc_slot_ram.sv",
    "rtl/common/pfc_sync.sv",
    "rtl/channel/pfc_beat_tracker.sv",
    "rtl/channel/pfc_channel.sv",
    "rtl/channel/pfc_completion_fifo.sv",
    "rtl/channel/pfc_decompressor.sv",
    "rtl/channel/pfc_emit_queue.sv",
    "rtl/channel/pfc_event_crossing.sv",
    "rtl/channel/pfc_first_set.sv",
    "rtl/channel/pfc_group_output.sv",
    "rtl/channel/pfc_link_control.sv",
    "rtl/channel/pfc_request_link.sv",
    "rtl/channel/pfc_request_path.sv",
    "rtl/channel/pfc_request_queue.sv",
    "rtl/channel/pfc_return_link.sv",
    "rtl/channel/pfc_rx_capture.sv",
    "rtl/channel/pfc_secded_decode.sv",
    "rtl/channel/pfc_slot_manager.sv",
    "rtl/top/giglio_pfc.sv",
    "rtl/top/pfc_gated_register.sv",
    "rtl/top/pfc_group_fifo.sv",
    "rtl/top/pfc_lane_head.sv",
    "rtl/top/pfc_lane_register.sv",
    "rtl/top/pfc_lane_slice.sv",
    "rtl/top/pfc_mapper.sv",
    "rtl/top/pfc_merge.sv",
    "rtl/top/pfc_record_intake.sv",
    "rtl/top/pfc_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "ch0_rx_clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "ch1_rx_clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "ch2_rx_clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "ch3_rx_clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch3_rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "giglio_pfc_tb",
    "files": [
      "tb/pfc_bench_pkg.sv",
      "tb/pfc_apb_driver.sv",
      "tb/pfc_mc_checker.sv",
      "tb/pfc_memory_model.sv",
      "tb/giglio_pfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=realistic",
      "+test=latency",
      "+test=three_column",
      "+test=ctu_8x8",
      "+test=errors",
      "+test=rx_reset",
      "+test=core_reset",
      "+test=apb",
      "+test=backpressure",
      "+test=edges",
      "+test=long_latency"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pfc_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": [
        "rtl/models/fakeregfile_128x64.sv"
      ]
    },
    {
      "name": "fakeram_256x64",
      "model": [
        "rtl/models/fakeram_256x64.sv"
      ]
    },
    {
      "name": "pfc_channel",
      "model": null
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/giglio_pfc/config.mk",
    "sdc": [
      "constraints/giglio_pfc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_return_gbytes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
