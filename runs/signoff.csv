name,figure,value
hondara_mtx,bench_cycles,12504
hondara_mtx,bench_drain_start_ns,11060
hondara_mtx,bench_idle_end_ns,15084
hondara_mtx,bench_idle_start_ns,12584
hondara_mtx,bench_load_end_ns,11060
hondara_mtx,bench_load_start_ns,487
hondara_mtx,bench_peak_checks_per_kcycle,4000
hondara_mtx,bench_sustained_checks_per_kcycle,1680
hondara_mtx,cell_area_um2,6252.39
hondara_mtx,core_area_um2,23253.4
hondara_mtx,die_area_um2,24625
hondara_mtx,excepted_endpoints,2474
hondara_mtx,exceptions,18
hondara_mtx,hold_slack_ns,0.004956
hondara_mtx,max_delays_ns,1.25
hondara_mtx,period_ns,1.25
hondara_mtx,power_mw,62.0777
hondara_mtx,setup_slack_ns,0.316466
hondara_mtx,synth_cells,34094
hondara_mtx,timed_endpoints,37868
hondara_mtx,wire_length_um,279663
hondara_mtx-eco,bench_cycles,12509
hondara_mtx-eco,bench_drain_start_ns,11067
hondara_mtx-eco,bench_idle_end_ns,15091
hondara_mtx-eco,bench_idle_start_ns,12592
hondara_mtx-eco,bench_load_end_ns,11067
hondara_mtx-eco,bench_load_start_ns,487
hondara_mtx-eco,bench_peak_checks_per_kcycle,4000
hondara_mtx-eco,bench_sustained_checks_per_kcycle,1691
hondara_mtx-eco,cell_area_um2,6212.3
hondara_mtx-eco,core_area_um2,23253.4
hondara_mtx-eco,die_area_um2,24625
hondara_mtx-eco,excepted_endpoints,2474
hondara_mtx-eco,exceptions,18
hondara_mtx-eco,hold_slack_ns,0.003667
hondara_mtx-eco,max_delays_ns,1.25
hondara_mtx-eco,period_ns,1.25
hondara_mtx-eco,power_mw,62.2328
hondara_mtx-eco,setup_slack_ns,0.266354
hondara_mtx-eco,synth_cells,34429
hondara_mtx-eco,timed_endpoints,37868
hondara_mtx-eco,wire_length_um,291668
hondara_mtx_1ghz,bench_cycles,12504
hondara_mtx_1ghz,bench_drain_start_ns,8848
hondara_mtx_1ghz,bench_idle_end_ns,12068
hondara_mtx_1ghz,bench_idle_start_ns,10068
hondara_mtx_1ghz,bench_load_end_ns,8848
hondara_mtx_1ghz,bench_load_start_ns,390
hondara_mtx_1ghz,bench_peak_checks_per_kcycle,4000
hondara_mtx_1ghz,bench_sustained_checks_per_kcycle,1680
hondara_mtx_1ghz,cell_area_um2,6252.39
hondara_mtx_1ghz,core_area_um2,23253.4
hondara_mtx_1ghz,die_area_um2,24625
hondara_mtx_1ghz,excepted_endpoints,2474
hondara_mtx_1ghz,exceptions,18
hondara_mtx_1ghz,hold_slack_ns,0.004956
hondara_mtx_1ghz,max_delays_ns,1
hondara_mtx_1ghz,period_ns,1
hondara_mtx_1ghz,power_mw,77.2595
hondara_mtx_1ghz,setup_slack_ns,0.066466
hondara_mtx_1ghz,synth_cells,34094
hondara_mtx_1ghz,timed_endpoints,37868
hondara_mtx_1ghz,wire_length_um,279663
