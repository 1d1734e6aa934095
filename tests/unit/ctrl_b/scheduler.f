rtl/lib/sync_bit.sv
rtl/core/request_queue.sv
rtl/core/scheduler.sv
tests/unit/ctrl_b/tb_scheduler.sv
