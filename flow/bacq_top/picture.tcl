# Layout picture of bacq_top

source [file join [file dirname [info script]] config.tcl]
set def_file [setting PICTURE_DEF [file join $results 3_place.def]]
set png_file [setting PICTURE_PNG [file rootname $def_file].png]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {[file exists $lane_lef]} { read_lef $lane_lef }
read_def $def_file

# Draw the cells and macros without the supply nets
set options [list -width [setting PICTURE_WIDTH 3000] -display_option {Nets/Power false} -display_option {Nets/Ground false}]
set area [setting PICTURE_AREA ""]
if {$area ne ""} { lappend options -area $area }
save_image {*}$options $png_file
puts "picture: $def_file drawn to $png_file"
