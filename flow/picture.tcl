# Run in OpenROAD with QT_QPA_PLATFORM=offscreen. It reads the DEF because it
# cannot read the stage databases.
source flow/settings.tcl

set def_file [setting DEF $out_dir/place.def]
set image [setting IMAGE $out_dir/placed.png]

foreach lef $lef_files {
    read_lef $lef
}
read_def $def_file

# cells, macros and fences without the supply straps; narrower pictures leave the cells out
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $image
puts "picture written to $image"
