# vpe_tile_lp: the specification's limits for the low-power tile at 850 MHz
kind = "block"
kit = "asap7"
cells = 100000                      # synthesised cells, at most twice the planned 50,000

[limits]
ir_drop_pct = 2.0
size_ratio = 1.0                    # the ceiling is cells itself

# No macro figure is added to the power check, which counts each macro at
# its Liberty power on the workload. The IR drop at 2.0 mW a macro at full
# rate is judged by the project's own variant run.

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# functional port budgets, by edge
[[timing.port]]
name = ["col_in_*"]
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["ret_in_*"]
modes = ["func"]
input_ns = [0.0, 0.47]

# a neighbour's input budget bounds our output path, so abutted tiles close
[[timing.port]]
name = ["col_out_*"]
modes = ["func"]
output_ns = [0.0, 0.721]

[[timing.port]]
name = ["ret_out_*"]
modes = ["func"]
output_ns = [0.0, 0.671]

[[timing.port]]
name = ["row_in_*"]
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["issue_*"]
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]

[[timing.port]]
name = ["barrier_*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.59]

[[timing.port]]
name = ["row_out_*"]
modes = ["func"]
output_ns = [0.0, 0.721]

# ring return paths abut like the forward rings: in at the east and south
# edges, out at the west and north edges
[[timing.port]]
name = ["row_wrap_in_*", "col_wrap_in_*"]
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["row_wrap_out_*", "col_wrap_out_*"]
modes = ["func"]
output_ns = [0.0, 0.721]

[[timing.port]]
name = ["net_*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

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

# the late change's strided rates
[[goal]]
figure = "bench_stride_mem_per_cycle"
min = 1.0

[[goal]]
figure = "bench_stride_dma_beats_per_cycle"
min = 1.0

# power on the workload at TT, 37% under release 1.0's 71.60 mW
[[goal]]
figure = "power_mw"
max = 45.0

# the tile's outline (208.44 um square, 43,447 um2)
[[goal]]
figure = "die_area_um2"
max = 44200
