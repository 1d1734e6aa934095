rtl/lib/sync_bit.sv
rtl/core/request_queue.sv
tests/unit/cross/sg13g2_slgcp_1.sv
rtl/lib/clock_gate.sv
rtl/core/scheduler.sv
tests/unit/watchdog/tb_watchdog.sv
