# the route stage's extraction of a saved routed database
source flow/settings.tcl
source flow/parasitics.tcl

read_db [setting LAYOUT $out_dir/final].odb
write_extraction [setting EXTRACTION $out_dir/final]
