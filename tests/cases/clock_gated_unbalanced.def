# written by tests/cases/make_layout_check_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 19 ;
- u_mux sg13g2_mux2_2 + PLACED ( 20000 100000 ) N ;
- u_root sg13g2_buf_8 + PLACED ( 40000 100000 ) N ;
- u_leaf0 sg13g2_buf_4 + PLACED ( 80000 60000 ) N ;
- u_leaf1 sg13g2_buf_4 + PLACED ( 80000 140000 ) N ;
- r0_0 sg13g2_dfrbpq_1 + PLACED ( 100000 40000 ) N ;
- r0_1 sg13g2_dfrbpq_1 + PLACED ( 112000 40000 ) N ;
- r0_2 sg13g2_dfrbpq_1 + PLACED ( 124000 40000 ) N ;
- r0_3 sg13g2_dfrbpq_1 + PLACED ( 136000 40000 ) N ;
- r1_0 sg13g2_dfrbpq_1 + PLACED ( 100000 120000 ) N ;
- r1_1 sg13g2_dfrbpq_1 + PLACED ( 112000 120000 ) N ;
- r1_2 sg13g2_dfrbpq_1 + PLACED ( 124000 120000 ) N ;
- r1_3 sg13g2_dfrbpq_1 + PLACED ( 136000 120000 ) N ;
- u_gate sg13g2_slgcp_1 + PLACED ( 60000 140000 ) N ;
- u_gate_delay0 sg13g2_dlygate4sd3_1 + PLACED ( 62000 150000 ) N ;
- u_gate_delay1 sg13g2_dlygate4sd3_1 + PLACED ( 65000 150000 ) N ;
- u_gate_delay2 sg13g2_dlygate4sd3_1 + PLACED ( 68000 150000 ) N ;
- u_gate_delay3 sg13g2_dlygate4sd3_1 + PLACED ( 71000 150000 ) N ;
- u_gate_delay4 sg13g2_dlygate4sd3_1 + PLACED ( 74000 150000 ) N ;
- u_gate_delay5 sg13g2_dlygate4sd3_1 + PLACED ( 77000 150000 ) N ;
END COMPONENTS
PINS 4 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 90000 ) E ;
- scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 100000 ) E ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 110000 ) E ;
- gate_enable + NET gate_enable + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 120000 ) E ;
END PINS
NETS 15 ;
- core_clk ( PIN core_clk ) ( u_mux A0 ) ;
- scan_clk ( PIN scan_clk ) ( u_mux A1 ) ;
- test_mode ( PIN test_mode ) ( u_mux S ) ;
- clock_root ( u_mux X ) ( u_root A ) ;
- clock_trunk ( u_root X ) ( u_leaf0 A ) ( u_gate CLK ) ;
- clock_leaf0 ( u_leaf0 X ) ( r0_0 CLK ) ( r0_1 CLK ) ( r0_2 CLK ) ( r0_3 CLK ) ;
- clock_leaf1 ( u_leaf1 X ) ( r1_0 CLK ) ( r1_1 CLK ) ( r1_2 CLK ) ( r1_3 CLK ) ;
- gate_enable ( PIN gate_enable ) ( u_gate GATE ) ( u_gate SCE ) ;
- gate_delay0 ( u_gate GCLK ) ( u_gate_delay0 A ) ;
- gate_delay1 ( u_gate_delay0 X ) ( u_gate_delay1 A ) ;
- gate_delay2 ( u_gate_delay1 X ) ( u_gate_delay2 A ) ;
- gate_delay3 ( u_gate_delay2 X ) ( u_gate_delay3 A ) ;
- gate_delay4 ( u_gate_delay3 X ) ( u_gate_delay4 A ) ;
- gate_delay5 ( u_gate_delay4 X ) ( u_gate_delay5 A ) ;
- gated_leaf ( u_gate_delay5 X ) ( u_leaf1 A ) ;
END NETS
END DESIGN
