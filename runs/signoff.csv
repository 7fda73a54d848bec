name,figure,value
vpe_tile,bench_col_hop_cycles,1
vpe_tile,bench_dma_bytes_per_cycle,16
vpe_tile,bench_load_to_use_cycles,4
vpe_tile,bench_mac_per_cycle,1
vpe_tile,bench_mem_per_cycle,1
vpe_tile,bench_return_hop_cycles,1
vpe_tile,bench_ring_words_per_cycle,1
vpe_tile,bench_row_hop_cycles,1
vpe_tile,bench_stride_dma_beats_per_cycle,0.15
vpe_tile,bench_stride_mem_per_cycle,0.858
vpe_tile,cell_area_um2,10447
vpe_tile,core_area_um2,41665
vpe_tile,die_area_um2,43447.2
vpe_tile,excepted_endpoints,0
vpe_tile,exceptions,1
vpe_tile,hold_slack_ns,0.007184
vpe_tile,period_ns,1.176
vpe_tile,power_mw,71.3634
vpe_tile,setup_slack_ns,0.01
vpe_tile,synth_cells,72026
vpe_tile,timed_endpoints,61652
vpe_tile,wire_length_um,838791
vpe_tile_1ghz,bench_col_hop_cycles,1
vpe_tile_1ghz,bench_dma_bytes_per_cycle,16
vpe_tile_1ghz,bench_load_to_use_cycles,4
vpe_tile_1ghz,bench_mac_per_cycle,1
vpe_tile_1ghz,bench_mem_per_cycle,1
vpe_tile_1ghz,bench_return_hop_cycles,1
vpe_tile_1ghz,bench_ring_words_per_cycle,1
vpe_tile_1ghz,bench_row_hop_cycles,1
vpe_tile_1ghz,bench_stride_dma_beats_per_cycle,1
vpe_tile_1ghz,bench_stride_mem_per_cycle,1
vpe_tile_1ghz,cell_area_um2,10577.4
vpe_tile_1ghz,core_area_um2,41665
vpe_tile_1ghz,die_area_um2,43447.2
vpe_tile_1ghz,excepted_endpoints,0
vpe_tile_1ghz,exceptions,1
vpe_tile_1ghz,hold_slack_ns,0.006883
vpe_tile_1ghz,period_ns,1
vpe_tile_1ghz,power_mw,84.7155
vpe_tile_1ghz,setup_slack_ns,0.000982
vpe_tile_1ghz,synth_cells,71764
vpe_tile_1ghz,timed_endpoints,61652
vpe_tile_1ghz,wire_length_um,836922
vpe_tile_eco,bench_col_hop_cycles,1
vpe_tile_eco,bench_dma_bytes_per_cycle,16
vpe_tile_eco,bench_load_to_use_cycles,4
vpe_tile_eco,bench_mac_per_cycle,1
vpe_tile_eco,bench_mem_per_cycle,1
vpe_tile_eco,bench_return_hop_cycles,1
vpe_tile_eco,bench_ring_words_per_cycle,1
vpe_tile_eco,bench_row_hop_cycles,1
vpe_tile_eco,bench_stride_dma_beats_per_cycle,1
vpe_tile_eco,bench_stride_mem_per_cycle,1
vpe_tile_eco,cell_area_um2,10451.2
vpe_tile_eco,core_area_um2,41665
vpe_tile_eco,die_area_um2,43447.2
vpe_tile_eco,excepted_endpoints,0
vpe_tile_eco,exceptions,1
vpe_tile_eco,hold_slack_ns,0.007188
vpe_tile_eco,period_ns,1.176
vpe_tile_eco,power_mw,71.353
vpe_tile_eco,setup_slack_ns,0.006978
vpe_tile_eco,synth_cells,71712
vpe_tile_eco,timed_endpoints,61652
vpe_tile_eco,wire_length_um,839067
vpe_tile_lp,bench_col_hop_cycles,1
vpe_tile_lp,bench_dma_bytes_per_cycle,16
vpe_tile_lp,bench_load_to_use_cycles,4
vpe_tile_lp,bench_mac_per_cycle,1
vpe_tile_lp,bench_mem_per_cycle,1
vpe_tile_lp,bench_return_hop_cycles,1
vpe_tile_lp,bench_ring_words_per_cycle,1
vpe_tile_lp,bench_row_hop_cycles,1
vpe_tile_lp,bench_stride_dma_beats_per_cycle,1
vpe_tile_lp,bench_stride_mem_per_cycle,1
vpe_tile_lp,cell_area_um2,9778.53
vpe_tile_lp,core_area_um2,41665
vpe_tile_lp,die_area_um2,43447.2
vpe_tile_lp,excepted_endpoints,0
vpe_tile_lp,exceptions,2
vpe_tile_lp,hold_slack_ns,0.004138
vpe_tile_lp,period_ns,1.176
vpe_tile_lp,power_mw,32.4042
vpe_tile_lp,setup_slack_ns,0.018994
vpe_tile_lp,synth_cells,61566
vpe_tile_lp,timed_endpoints,50234
vpe_tile_lp,wire_length_um,831537
