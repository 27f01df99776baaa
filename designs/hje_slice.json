{
  "top": "hje_slice",
  "files": [
    "rtl/common/hje_pkg.sv",
    "rtl/common/hje_clock_gate.sv",
    "rtl/common/hje_ram_page.sv",
    "rtl/common/hje_ram_slot.sv",
    "rtl/common/hje_sync.sv",
    "rtl/slice/hje_slice.sv",
    "rtl/slice/hje_slice_input.sv",
    "rtl/slice/hje_slice_pipe.sv",
    "rtl/slice/hje_slice_resid.sv",
    "rtl/slice/hje_slice_result.sv",
    "rtl/slice/hje_slice_spill.sv",
    "rtl/slice/hje_slice_spill_axi.sv",
    "rtl/slice/hje_slice_spill_fetch.sv",
    "rtl/slice/hje_slice_spill_pages.sv",
    "rtl/slice/hje_slice_spill_streams.sv",
    "rtl/slice/hje_slice_table.sv"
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
  "bench": {
    "top": "hje_tb",
    "files": [
      "rtl/top/hje_top_pkg.sv",
      "rtl/top/hje_top.sv",
      "rtl/top/hje_top_apb.sv",
      "rtl/top/hje_top_axi.sv",
      "rtl/top/hje_top_axi_request.sv",
      "rtl/top/hje_top_axi_write.sv",
      "rtl/top/hje_top_column.sv",
      "rtl/top/hje_top_control.sv",
      "rtl/top/hje_top_crossbar.sv",
      "rtl/top/hje_top_input.sv",
      "rtl/top/hje_top_map.sv",
      "rtl/top/hje_top_pin_stage.sv",
      "rtl/top/hje_top_port_gate.sv",
      "rtl/top/hje_top_receive_fifo.sv",
      "rtl/top/hje_top_request_queue.sv",
      "rtl/top/hje_top_reset.sv",
      "rtl/top/hje_top_result.sv",
      "rtl/top/hje_top_station.sv",
      "rtl/top/hje_top_tag.sv",
      "rtl/top/hje_top_tuple_queue.sv",
      "sim/fakeram_256x128.sv",
      "sim/fakeram7_64x256.sv",
      "tb/hje_tb_pkg.sv",
      "tb/hje_tb_apb_driver.sv",
      "tb/hje_tb_axi_memory.sv",
      "tb/hje_tb_scoreboard.sv",
      "tb/hje_tb_tuple_driver.sv",
      "tb/hje_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=barrier",
      "+test=streams",
      "+test=residency",
      "+test=overflow",
      "+test=spill",
      "+test=axi",
      "+test=axi_reset",
      "+test=apb",
      "+test=resets",
      "+test=cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/slice.rst",
  "model": "model/hje_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/hje_slice.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
