+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
rtl/lib/sync_bit.sv
rtl/lib/sram_2p_512x32.sv
rtl/cross/capture.sv
tests/unit/capture_answer/tb_capture_answer.sv
