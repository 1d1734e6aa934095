# written by tests/cases/make_split_net_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ortler_nbm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 720000 ) ;
COMPONENTS 9 ;
    - rebuffer5080 sg13g2_buf_1 + PLACED ( 48480 672840 ) FN ;
    - g_lane\[0\].u_lane.u_correlator.line_difference\[10\]\[9\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 33120 695520 ) FN ;
    - g_lane\[0\].u_lane.u_correlator.line_sum\[10\]\[10\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 31680 687960 ) FN ;
    - g_lane\[0\].u_lane.u_correlator.line_sum\[10\]\[11\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 40320 699300 ) FS ;
    - g_lane\[0\].u_lane.u_correlator.line_difference\[10\]\[5\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 30240 691740 ) S ;
    - g_lane\[0\].u_lane.u_correlator.line_sum\[10\]\[6\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 32160 703080 ) FN ;
    - g_lane\[0\].u_lane.u_correlator.line_sum\[9\]\[8\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 48480 687960 ) N ;
    - g_lane\[0\].u_lane.u_correlator.line_sum\[9\]\[9\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 47040 691740 ) FS ;
    - g_lane\[0\].u_lane.u_correlator.line_difference\[9\]\[11\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 48480 684180 ) FS ;
END COMPONENTS
NETS 1 ;
    - net5080 ( rebuffer5080 X ) ( g_lane\[0\].u_lane.u_correlator.line_difference\[10\]\[9\]$_DFF_P_ SCE ) ( g_lane\[0\].u_lane.u_correlator.line_sum\[10\]\[10\]$_DFF_P_ SCE ) ( g_lane\[0\].u_lane.u_correlator.line_sum\[10\]\[11\]$_DFF_P_ SCE ) ( g_lane\[0\].u_lane.u_correlator.line_difference\[10\]\[5\]$_DFF_P_ SCE ) ( g_lane\[0\].u_lane.u_correlator.line_sum\[10\]\[6\]$_DFF_P_ SCE ) ( g_lane\[0\].u_lane.u_correlator.line_sum\[9\]\[8\]$_DFF_P_ SCE ) ( g_lane\[0\].u_lane.u_correlator.line_sum\[9\]\[9\]$_DFF_P_ SCE ) ( g_lane\[0\].u_lane.u_correlator.line_difference\[9\]\[11\]$_DFF_P_ SCE ) + USE SIGNAL
      + ROUTED Metal2 ( 46080 693840 ) RECT ( -100 45 100 565 )
      NEW Metal2 ( 41280 701400 ) RECT ( -100 45 100 565 )
      NEW Metal3 ( 41280 701400 ) ( 48480 * )
      NEW Metal3 ( 46080 693840 ) ( 48000 * )
      NEW Metal2 ( 49440 686280 ) ( * 689640 )
      NEW Metal2 ( 48960 675780 ) ( * 686280 )
      NEW Metal2 ( 48480 701400 ) ( * 704760 )
      NEW Metal2 ( 48480 697200 ) ( * 701400 )
      NEW Metal2 ( 48480 693840 ) ( * 697200 )
      NEW Metal2 ( 48000 689640 ) ( * 693840 )
      NEW Metal2 ( 48000 704760 ) ( 48480 * )
      NEW Metal2 ( 48480 697200 ) ( 48960 * )
      NEW Metal2 ( 48000 693840 ) ( 48480 * )
      NEW Metal2 ( 48000 689640 ) ( 49440 * )
      NEW Metal2 ( 47520 689640 ) ( 48000 * )
      NEW Metal2 ( 48960 686280 ) ( 49440 * )
      NEW Metal2 ( 48480 701400 ) Via2_YX
      NEW Metal2 ( 41280 701400 ) Via2_YX
      NEW Metal2 ( 48000 693840 ) Via2_YX
      NEW Metal2 ( 46080 693840 ) Via2_YX
      NEW Metal1 ( 48000 704760 ) Via1_XY
      NEW Metal1 ( 41280 701400 ) Via1_XY
      NEW Metal1 ( 48960 697200 ) Via1_XY
      NEW Metal1 ( 48000 693840 ) Via1_XY
      NEW Metal1 ( 46080 693840 ) Via1_XY
      NEW Metal1 ( 49440 689640 ) Via1_XY
      NEW Metal1 ( 47520 689640 ) Via1_XY
      NEW Metal1 ( 49440 686280 ) Via1_XY
      NEW Metal1 ( 48960 675780 ) Via1_YY ;
END NETS
END DESIGN
