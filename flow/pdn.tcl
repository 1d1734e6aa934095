source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_db $out_dir/scan.odb

# supplies: cell rails, and the SRAMs' periphery and array pins
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# core grid: a ring in the core margin, Metal1 rails tied straight up to TopMetal1
# straps, which run to the die's edge as the block's pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core_grid -layers {Metal5 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width_tm1 -pitch $strap_pitch_tm1 \
    -offset $strap_offset_tm1 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAMs: Metal5 straps across their Metal4 supply pins. The periphery pins and the
# array pins cover two bands of the height, so the pitch is kept well under either band.
# Core-wide Metal5 straps left rails under them without a via to TopMetal1 (PDN-0179).
foreach orientation $macro_orientations {
    define_pdn_grid -name sram_grid_$orientation -macro -cells $sram_masters -orient $orientation \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
    add_pdn_stripe -grid sram_grid_$orientation -layer Metal5 -width $macro_strap_width_m5 \
        -pitch $macro_strap_pitch_m5 -offset $macro_strap_offset_m5
    add_pdn_connect -grid sram_grid_$orientation -layers {Metal4 Metal5}
    add_pdn_connect -grid sram_grid_$orientation -layers {Metal5 TopMetal1}
}

pdngen

foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

write_db $out_dir/pdn.odb
write_def $out_dir/pdn.def
