source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def [env_or LAYOUT $results/3_place.def]

set image [env_or IMAGE $root_dir/doc/images/gbb_placed.png]
file mkdir [file dirname $image]
set block [ord::get_db_block]
set die [$block getDieArea]
set microns_per_pixel [expr {double([$die dx]) / [$block getDbUnitsPerMicron] / [env_or IMAGE_WIDTH 1000]}]

# placed cells alone, the signal wires over them without the supply grid, or the horizontal
# signal layers alone in one window, to show the pin channels
set area [env_or AREA ""]
if {$area ne ""} {
  save_image -resolution [expr {double([lindex $area 2] - [lindex $area 0]) / [env_or IMAGE_WIDTH 1000]}] \
    -area $area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/* false} \
    -display_option {Layers/Metal3 true} \
    -display_option {Layers/Metal5 true} \
    $image
} elseif {[env_or WIRES 0]} {
  save_image -resolution $microns_per_pixel \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $image
} else {
  save_image -resolution $microns_per_pixel \
    -display_option {Layers/* false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $image
}
