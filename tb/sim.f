rtl/mtx_pkg.sv
rtl/mtx_sync.sv
rtl/mtx_clock_gate.sv
rtl/mtx_sram_256x64.sv
rtl/mtx_obs_fifo.sv
rtl/mtx_timebase.sv
rtl/mtx_config.sv
rtl/mtx_dispatch.sv
rtl/mtx_crossbar.sv
rtl/mtx_shadow_bank.sv
rtl/mtx_verdict.sv
rtl/mtx_log.sv
rtl/mtx_agent.sv
rtl/mtx_generator.sv
rtl/hondara_mtx.sv
tb/models/icgx2.sv
tb/models/fakeram_256x64.sv
tb/mtx_tb_pkg.sv
tb/hondara_mtx_tb.sv
