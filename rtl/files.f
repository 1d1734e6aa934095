rtl/lib/sync_bit.sv
rtl/lib/reset_sync.sv
rtl/lib/clock_mux.sv
rtl/lib/clock_gate.sv
rtl/lib/sram_2p_512x32.sv
rtl/lib/sram_1p_512x64.sv
rtl/lib/sram_1p_256x64.sv
rtl/lib/sram_1p_256x32.sv
rtl/core/sincos_table.sv
rtl/core/nco.sv
rtl/core/rotator.sv
rtl/core/correlator.sv
rtl/core/lane.sv
rtl/core/capture_reader.sv
rtl/core/sw_port_arbiter.sv
rtl/core/search_control.sv
rtl/core/peak_select.sv
rtl/core/peak_merge.sv
rtl/core/history.sv
rtl/core/request_queue.sv
rtl/core/scheduler.sv
rtl/core/report_out.sv
rtl/core/config_regs.sv
rtl/cross/clock_reset.sv
rtl/cross/stop_control.sv
rtl/cross/ahb_slave.sv
rtl/cross/capture.sv
rtl/ortler_nbm.sv
