# vpe_tile_1ghz: the specification's limits for the 1.0 GHz grade
kind = "block"
kit = "asap7"
cells = 100000                      # synthesised cells, at most twice the planned 50,000

[limits]
ir_drop_pct = 2.0
size_ratio = 1.0                    # the ceiling is cells itself

# No macro figure is added to the power check: the macro's Liberty view
# draws about 2.9 mW a macro at 1.0 GHz (1.345 pJ a clock edge), above the
# 2.0 mW a macro at full rate that the IR drop limit assumes.

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# functional port budgets, by edge: each keeps its share of the period,
# the 850 MHz budget scaled by 1,000/1,176 and rounded up to the picosecond
[[timing.port]]
name = ["col_in_*"]
modes = ["func"]
input_ns = [0.0, 0.358]

[[timing.port]]
name = ["ret_in_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

# a neighbour's input budget bounds our output path, so abutted tiles close
[[timing.port]]
name = ["col_out_*"]
modes = ["func"]
output_ns = [0.0, 0.607]

[[timing.port]]
name = ["ret_out_*"]
modes = ["func"]
output_ns = [0.0, 0.565]

[[timing.port]]
name = ["row_in_*"]
modes = ["func"]
input_ns = [0.0, 0.358]

[[timing.port]]
name = ["issue_*"]
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]

[[timing.port]]
name = ["barrier_*"]
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.502]

[[timing.port]]
name = ["row_out_*"]
modes = ["func"]
output_ns = [0.0, 0.607]

# ring return paths abut like the forward rings: in at the east and south
# edges, out at the west and north edges
[[timing.port]]
name = ["row_wrap_in_*", "col_wrap_in_*"]
modes = ["func"]
input_ns = [0.0, 0.358]

[[timing.port]]
name = ["row_wrap_out_*", "col_wrap_out_*"]
modes = ["func"]
output_ns = [0.0, 0.607]

[[timing.port]]
name = ["net_*"]
modes = ["func"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.451]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]

# scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_mac_per_cycle"
min = 1.0

[[goal]]
figure = "bench_mem_per_cycle"
min = 1.0

[[goal]]
figure = "bench_dma_bytes_per_cycle"
min = 16.0

[[goal]]
figure = "bench_load_to_use_cycles"
min = 4
max = 4

[[goal]]
figure = "bench_row_hop_cycles"
min = 1
max = 1

[[goal]]
figure = "bench_col_hop_cycles"
min = 1
max = 1

[[goal]]
figure = "bench_return_hop_cycles"
min = 1
max = 1

[[goal]]
figure = "bench_ring_words_per_cycle"
min = 1.0

# the late change's bank select is part of this grade's function
[[goal]]
figure = "bench_stride_mem_per_cycle"
min = 1.0

[[goal]]
figure = "bench_stride_dma_beats_per_cycle"
min = 1.0

# the outline of release 1.0
[[goal]]
figure = "die_area_um2"
max = 44200
