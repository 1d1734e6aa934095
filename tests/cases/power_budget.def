# written by tests/cases/make_power_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ortler_nbm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 150000 ) ;
COMPONENTS 13 ;
    - u_clock_reset.u_core_mux.u_mux sg13g2_mux2_2 + PLACED ( 10000 50000 ) N ;
    - u_clock_reset.u_core_gate.u_gate sg13g2_slgcp_1 + PLACED ( 40000 50000 ) N ;
    - clkbuf_0__000001_ sg13g2_buf_8 + PLACED ( 60000 50000 ) N ;
    - u_stop_control.enable$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 20000 20000 ) N ;
    - g_lane\[0\].u_lane.u_nco.phase\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 80000 60000 ) N ;
    - g_lane\[0\].u_lane.u_nco.phase\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 85000 60000 ) N ;
    - u_peak_merge.best\[0\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 90000 90000 ) N ;
    - u_capture.sample_i\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 10000 10000 ) N ;
    - _000101_ sg13g2_xor2_1 + PLACED ( 82000 62000 ) N ;
    - _000102_ sg13g2_inv_1 + PLACED ( 81000 58000 ) N ;
    - _000103_ sg13g2_nand2_1 + PLACED ( 88000 80000 ) N ;
    - u_history.u_hist_mem0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 120000 120000 ) N ;
    - FILLER_0_1 sg13g2_fill_1 + PLACED ( 5000 5000 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 50000 ) E ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 52000 ) E ;
    - smp_clk + NET smp_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 10000 ) E ;
    - fab_clk + NET fab_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 12000 ) E ;
END PINS
NETS 14 ;
    - core_clk ( PIN core_clk ) ( u_clock_reset.u_core_mux.u_mux A0 )
       + USE CLOCK
      + ROUTED Metal2 ( 60000 50000 ) ( * 60000 )
      NEW Metal3 ( 60000 60000 ) ( 90000 * ) ;
    - scan_clk ( PIN scan_clk ) ( u_clock_reset.u_core_mux.u_mux A1 )
       + USE CLOCK
      + ROUTED Metal2 ( 60000 50000 ) ( * 60000 )
      NEW Metal3 ( 60000 60000 ) ( 90000 * ) ;
    - smp_clk ( PIN smp_clk ) ( u_capture.sample_i\[0\]$_DFF_P_ CLK )
       + USE CLOCK
      + ROUTED Metal2 ( 60000 50000 ) ( * 60000 )
      NEW Metal3 ( 60000 60000 ) ( 90000 * ) ;
    - fab_clk ( PIN fab_clk )
       + USE CLOCK
      + ROUTED Metal2 ( 60000 50000 ) ( * 60000 )
      NEW Metal3 ( 60000 60000 ) ( 90000 * ) ;
    - _000002_ ( u_clock_reset.u_core_mux.u_mux X ) ( u_clock_reset.u_core_gate.u_gate CLK )
      ( u_stop_control.enable$_DFF_PP0_ CLK ) + USE CLOCK
      + ROUTED Metal2 ( 60000 50000 ) ( * 60000 )
      NEW Metal3 ( 60000 60000 ) ( 90000 * ) ;
    - _000001_ ( u_clock_reset.u_core_gate.u_gate GCLK ) ( clkbuf_0__000001_ A )
       + USE CLOCK
      + ROUTED Metal2 ( 60000 50000 ) ( * 60000 )
      NEW Metal3 ( 60000 60000 ) ( 90000 * ) ;
    - clknet_0__000001_ ( clkbuf_0__000001_ X ) ( g_lane\[0\].u_lane.u_nco.phase\[0\]$_DFF_P_ CLK )
      ( g_lane\[0\].u_lane.u_nco.phase\[1\]$_DFF_P_ CLK ) ( u_peak_merge.best\[0\]$_DFFE_PP_ CLK ) ( u_history.u_hist_mem0.u_macro A_CLK ) + USE CLOCK
      + ROUTED Metal2 ( 60000 50000 ) ( * 60000 )
      NEW Metal3 ( 60000 60000 ) ( 90000 * ) ;
    - _000010_ ( u_stop_control.enable$_DFF_PP0_ Q ) ( u_clock_reset.u_core_gate.u_gate GATE )
       + USE SIGNAL
      + ROUTED Metal2 ( 60000 50000 ) ( * 60000 )
      NEW Metal3 ( 60000 60000 ) ( 90000 * ) ;
    - _000011_ ( g_lane\[0\].u_lane.u_nco.phase\[0\]$_DFF_P_ Q ) ( _000101_ A )
      ( _000102_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 60000 50000 ) ( * 60000 )
      NEW Metal3 ( 60000 60000 ) ( 90000 * ) ;
    - _000012_ ( g_lane\[0\].u_lane.u_nco.phase\[1\]$_DFF_P_ Q ) ( _000101_ B )
      ( _000103_ B ) + USE SIGNAL
      + ROUTED Metal2 ( 60000 50000 ) ( * 60000 )
      NEW Metal3 ( 60000 60000 ) ( 90000 * ) ;
    - _000013_ ( _000102_ Y ) ( g_lane\[0\].u_lane.u_nco.phase\[0\]$_DFF_P_ D )
       + USE SIGNAL
      + ROUTED Metal2 ( 60000 50000 ) ( * 60000 )
      NEW Metal3 ( 60000 60000 ) ( 90000 * ) ;
    - _000014_ ( _000101_ X ) ( g_lane\[0\].u_lane.u_nco.phase\[1\]$_DFF_P_ D )
       + USE SIGNAL
      + ROUTED Metal2 ( 60000 50000 ) ( * 60000 )
      NEW Metal3 ( 60000 60000 ) ( 90000 * ) ;
    - _000015_ ( u_peak_merge.best\[0\]$_DFFE_PP_ Q ) ( _000103_ A )
      ( u_history.u_hist_mem0.u_macro A_DIN[0] ) + USE SIGNAL
      + ROUTED Metal2 ( 60000 50000 ) ( * 60000 )
      NEW Metal3 ( 60000 60000 ) ( 90000 * ) ;
    - _000016_ ( _000103_ Y ) ( u_peak_merge.best\[0\]$_DFFE_PP_ D )
       + USE SIGNAL
      + ROUTED Metal2 ( 60000 50000 ) ( * 60000 )
      NEW Metal3 ( 60000 60000 ) ( 90000 * ) ;
END NETS
END DESIGN
