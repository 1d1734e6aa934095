proc setting { name default } {
    if { [info exists ::env($name)] && $::env($name) ne "" } {
        return $::env($name)
    }
    return $default
}

# steps that only the router in use has, as procedures hook_NAME in the file that FLOW_HOOKS names
set hook_file [setting FLOW_HOOKS ""]
if { $hook_file ne "" } {
    source $hook_file
}
proc hook { name } {
    if { [info procs ::hook_$name] ne "" } {
        ::hook_$name
    }
}

# inputs and outputs
set design_top [setting TOP ortler_nbm]
set netlist [setting NETLIST build/synth/ortler_nbm.v]
set sdc_file [setting SDC constraints/func.sdc]
set shift_sdc_file [setting SHIFT_SDC constraints/shift.sdc]
set out_dir [setting OUT build/pnr]

# kit: the flow platform's technology and cell views, which sign-off reads too,
# and each SRAM's views from the platform where it has them, else from the kit
set platform_dir [file join [setting FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]

set sram_masters {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}

proc sram_view { kind file } {
    global platform_dir sram_dir
    set path [file join $platform_dir $kind $file]
    if { [file exists $path] } {
        return $path
    }
    return [file join $sram_dir $kind $file]
}

set lef_files [list \
    [file join $platform_dir lef sg13g2_tech.lef] \
    [file join $platform_dir lef sg13g2_stdcell.lef]]
foreach master $sram_masters {
    lappend lef_files [sram_view lef $master.lef]
}

# the SRAMs' fast views are at -55 C, which stands in for the -40 C corner
array set corner_libs {}
foreach {corner cell_corner sram_corner} {
    slow slow_1p08V_125C slow_1p08V_125C
    fast fast_1p32V_m40C fast_1p32V_m55C
    typ  typ_1p20V_25C   typ_1p20V_25C
} {
    set corner_libs($corner) [list [file join $platform_dir lib sg13g2_stdcell_$cell_corner.lib]]
    foreach master $sram_masters {
        lappend corner_libs($corner) [sram_view lib ${master}_$sram_corner.lib]
    }
}
set timing_corners {slow fast}
# wire capacitance against the platform's nominal values, as the sign-off extracts each corner
set wire_capacitance_scale {slow 1.12 fast 0.88}
set report_corner slow

set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# floorplan
set site_name CoreSite
# die and lane fences come from flow/outline.py, which sizes them from a measured layout
set utilization_aim 62.0
set aspect_aim 1.6
set lane_fill_aim 79.5
source flow/outline.tcl
set die_width [setting DIE_WIDTH $die_width]
set die_height [setting DIE_HEIGHT $die_height]
set core_margin 20.0
set utilization_band {55.0 68.0}

set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

set macro_halo 20.0
set macro_orientations {R0 MX}

set capture_channel 100.0
set capture_gap 60.0
set north_row_gap 80.0
set north_strip 150.0
set history_channel 150.0

# registers of each history filter: its state, its shift select, its memory's read and write
# data, and its measurement (0 timing, 1 frequency, 2 power)
set history_filters {
    0 {^u_history\.((partial|carries|new_count|mem_wdata|filter_select)\[0\]|(carry|filter_high)\[0\]\$|u_hist_mem0\.|timing\[)}
    1 {^u_history\.((partial|carries|new_count|mem_wdata|filter_select)\[1\]|(carry|filter_high)\[1\]\$|u_hist_mem1\.|inc\[)}
    2 {^u_history\.((partial|carries|new_count|mem_wdata|filter_select)\[2\]|(carry|filter_high)\[2\]\$|u_hist_mem2\.|metric\[)}
}

# the north row runs west to east in this order, peak memories next to the history stack
set north_row_order {uw_mem hyp_mem peak_mem0 peak_mem1}
set capture_order {cap_mem0 cap_mem1 cap_mem2 cap_mem3}
set history_order {hist_mem0 hist_mem1 hist_mem2}

# lanes; without LANES the count is read from the netlist's lane names
set lane_count [setting LANES 0]
set lane_pattern {g_lane\[([0-9]+)\]}
set lane_rows 2
# the fences fill the band from the capture halo to the north strip, and from a west
# margin, which keeps the clock muxes and the west port buffers, to the history halo
set lane_trunk_channel 60.0
set lane_channel 10.0
set lane_margin 10.0
set lane_spread_fanout 12
set lane_fill_limit 80.0

# pins, listed west to east on the south edge from the die's corner, and south to
# north on the west edge from its middle
set pin_layer_south Metal2
set pin_layer_west Metal3
set pin_size_south {0.2 1.0}
set pin_size_west {1.0 0.2}
set pin_groups_south {
    sample 1480.0 4.0 {smp_clk iq_i iq_q iq_valid iq_slot}
    report 1700.0 4.0 {rpt_data rpt_valid rpt_ready}
    ahb    2300.0 4.0 {fab_clk ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst
                       ahb_hprot ahb_hmastlock ahb_hwdata ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata}
}
set pin_groups_west {
    reset -75.0 10.0 {core_rst_n smp_rst_n fab_rst_n}
    clock -15.0 30.0 {core_clk scan_clk}
    stop   55.0  8.0 {stop_req stop_ack}
    tune   85.0  8.0 {tune_req tune_beam tune_freq tune_ack}
    scan  365.0  8.0 {test_mode scan_en scan_in scan_out}
}

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.44
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.0
set strap_width_tm1 2.2
set strap_pitch_tm1 75.6
set strap_offset_tm1 13.6
set macro_strap_width_m5 2.2
set macro_strap_pitch_m5 20.0
set macro_strap_offset_m5 4.0

# scan
set scan_chains_core 14
set scan_chains_sample 1
set scan_chains_fabric 1
set scan_flop_map {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set synchronizer_pattern {(^|/|\.)meta(\$|_reg|\[|$)}
set clock_roots {core core_clk sample smp_clk fabric fab_clk}

# placement
set place_density 0.68
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# clock trees; delay cells bring the root gate's free branch, the gate subtrees, the scan branches
# and the SRAM read registers to within the tolerance of their targets
set cts_cluster_size 8
set insertion_limits {core_clk 3.0 * 2.7}
set skew_limit 0.6
# farthest that a clock gate drives the tree cell behind it, in microns
set gate_drive_reach 40.0
# farthest that a leaf cell of a clock tree drives a sink, in microns
set leaf_reach 250.0
set balance_tolerance 0.1
set gate_tolerance 0.15
# The read registers of a core SRAM arrive at least 0.1 ns after its clock pin by the global
# route's estimate. The routed tree came out up to 0.3 ns off that estimate near hist_mem2, where
# no lead left its read at -0.053 ns, and a lead of 0.2 ns put the scan clock's insertion within
# 0.02 ns of its limit of 2.7 ns.
set sram_clock_lead {core_clk 0.1 smp_clk 0.0}
# The 256-word SRAMs keep one-cycle reads at 160 MHz, where their read data comes 0.2 ns short
# of the period at the slow corner (5.44 ns and more from the clock), so their clock pins are
# taken one tree level earlier.
set sram_clock_advance {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set read_delay_cells {sg13g2_buf_4 sg13g2_buf_2}
set scan_clock_port scan_clk
set scan_repeater_cell sg13g2_buf_16
set scan_repeater_step 600.0
set scan_direct_reach 100.0
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set setup_margin 0.3
set hold_margin 0.15

# global routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set repair_rounds 3

# detailed routing and fill; the core clock may miss by this much at global route
set route_slack_limit -0.4
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
