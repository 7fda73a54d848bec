{
  "top": "vpe_tile",
  "files": [
    "build/eco/tree/rtl/vpe_pkg.sv",
    "build/eco/tree/rtl/vpe_clock_gate.sv",
    "build/eco/tree/rtl/vpe_sram.sv",
    "build/eco/tree/rtl/vpe_reset_pipe.sv",
    "build/eco/tree/rtl/vpe_return_channel.sv",
    "build/eco/tree/rtl/vpe_ring_wrap.sv",
    "build/eco/tree/rtl/vpe_skid_buffer.sv",
    "build/eco/tree/rtl/vpe_scoreboard.sv",
    "build/eco/tree/rtl/vpe_issue.sv",
    "build/eco/tree/rtl/vpe_regfile_entry.sv",
    "build/eco/tree/rtl/vpe_regfile_read.sv",
    "build/eco/tree/rtl/vpe_regfile.sv",
    "build/eco/tree/rtl/vpe_bf16_multiply.sv",
    "build/eco/tree/rtl/vpe_product_format.sv",
    "build/eco/tree/rtl/vpe_fp32_align.sv",
    "build/eco/tree/rtl/vpe_compound_adder.sv",
    "build/eco/tree/rtl/vpe_leading_zero_shift.sv",
    "build/eco/tree/rtl/vpe_fp32_add.sv",
    "build/eco/tree/rtl/vpe_lane.sv",
    "build/eco/tree/rtl/vpe_mem_pipe.sv",
    "build/eco/tree/rtl/vpe_bank_select.sv",
    "build/eco/tree/rtl/vpe_bank.sv",
    "build/eco/tree/rtl/vpe_local_store.sv",
    "build/eco/tree/rtl/vpe_dma.sv",
    "build/eco/tree/rtl/vpe_dma_port.sv",
    "build/eco/tree/rtl/vpe_net_input.sv",
    "build/eco/tree/rtl/vpe_net_queue.sv",
    "build/eco/tree/rtl/vpe_net_port.sv",
    "build/eco/tree/rtl/vpe_config.sv",
    "build/eco/tree/rtl/vpe_memory.sv",
    "build/eco/tree/rtl/vpe_ring_tap.sv",
    "build/eco/tree/rtl/vpe_ring_fifo.sv",
    "build/eco/tree/rtl/vpe_ring.sv",
    "build/eco/tree/rtl/vpe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vpe_tile_tb",
    "files": [
      "build/eco/tree/tb/vpe_tile_if.sv",
      "build/eco/tree/tb/vpe_tb_util_pkg.sv",
      "build/eco/tree/tb/vpe_ref_arith_pkg.sv",
      "build/eco/tree/tb/vpe_ring_pkg.sv",
      "build/eco/tree/tb/vpe_ref_pkg.sv",
      "build/eco/tree/tb/vpe_env_pkg.sv",
      "build/eco/tree/tb/vpe_bench_pkg.sv",
      "build/eco/tree/tb/vpe_tests_pkg.sv",
      "build/eco/tree/tb/vpe_tile_tb.sv"
    ],
    "inc": [
      "build/eco/tree/tb"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=isa",
      "+test=ring +phase=gather +row_pos=0 +col_pos=7",
      "+test=ring +phase=flow +row_pos=3 +col_pos=4",
      "+test=ring +phase=reset +row_pos=6 +col_pos=1",
      "+test=ring +phase=bound +row_pos=6 +col_pos=6",
      "+test=ring +phase=rate +row_pos=7 +col_pos=0",
      "+test=dma",
      "+test=network",
      "+test=barrier",
      "+test=reset",
      "+test=conflict,stride"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/eco/tree/flow/config.mk",
    "sdc": [
      "flow/sdc/vpe_tile.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Cell Broadband Engine Next-Generation Processor",
      "M32R/D: A Microprocessor with Large-capacity On-chip DRAM"
    ]
  }
}
