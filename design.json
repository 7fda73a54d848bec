{
  "top": "vpe_tile",
  "files": [
    "rtl/vpe_pkg.sv",
    "rtl/vpe_clock_gate.sv",
    "rtl/vpe_sram.sv",
    "rtl/vpe_reset_pipe.sv",
    "rtl/vpe_return_channel.sv",
    "rtl/vpe_ring_wrap.sv",
    "rtl/vpe_skid_buffer.sv",
    "rtl/vpe_scoreboard.sv",
    "rtl/vpe_issue.sv",
    "rtl/vpe_regfile_entry.sv",
    "rtl/vpe_regfile_read.sv",
    "rtl/vpe_regfile.sv",
    "rtl/vpe_bf16_multiply.sv",
    "rtl/vpe_product_format.sv",
    "rtl/vpe_fp32_align.sv",
    "rtl/vpe_compound_adder.sv",
    "rtl/vpe_leading_zero_shift.sv",
    "rtl/vpe_fp32_add.sv",
    "rtl/vpe_lane.sv",
    "rtl/vpe_mem_pipe.sv",
    "rtl/vpe_bank_select.sv",
    "rtl/vpe_bank.sv",
    "rtl/vpe_local_store.sv",
    "rtl/vpe_dma.sv",
    "rtl/vpe_dma_port.sv",
    "rtl/vpe_net_input.sv",
    "rtl/vpe_net_queue.sv",
    "rtl/vpe_net_port.sv",
    "rtl/vpe_config.sv",
    "rtl/vpe_memory.sv",
    "rtl/vpe_ring_tap.sv",
    "rtl/vpe_ring_fifo.sv",
    "rtl/vpe_ring.sv",
    "rtl/vpe_tile.sv"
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
      "tb/vpe_tile_if.sv",
      "tb/vpe_tb_util_pkg.sv",
      "tb/vpe_ref_arith_pkg.sv",
      "tb/vpe_ring_pkg.sv",
      "tb/vpe_ref_pkg.sv",
      "tb/vpe_env_pkg.sv",
      "tb/vpe_bench_pkg.sv",
      "tb/vpe_tests_pkg.sv",
      "tb/vpe_tile_tb.sv"
    ],
    "inc": [
      "tb"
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
    "config": "flow/config.mk",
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
