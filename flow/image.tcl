source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "2_place"}]
set name [expr {[info exists ::env(IMAGE_NAME)] ? $::env(IMAGE_NAME) : $stage}]
set routing [expr {[info exists ::env(IMAGE_ROUTING)] && $::env(IMAGE_ROUTING)}]
set highlight [expr {[info exists ::env(IMAGE_HIGHLIGHT)] ? $::env(IMAGE_HIGHLIGHT) : ""}]
set net_highlight [expr {[info exists ::env(IMAGE_NET_HIGHLIGHT)] ? $::env(IMAGE_NET_HIGHLIGHT) : ""}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $pnr_dir/$stage.def

# About 800 pixels across
set die [[ord::get_db_block] getDieArea]
set ::image_resolution [expr {double([$die dx]) / [[ord::get_db_block] getDefUnits] / 800}]

# Cells, macros and signal wires only: the supply grid would hide the rest
set ::image_file $pnr_dir/$name.png
set ::image_routing $routing
set ::image_highlight $highlight
set ::image_net_highlight $net_highlight
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  # Signal wires on M2 to M4 show the routing without the straps above them
  if {$::image_routing} {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible true
    foreach layer {M1 M5 M6 M7 M8 M9 V5 V6 V7 V8} { gui::set_display_controls "Layers/$layer" visible false }
  }
  # The instances that match IMAGE_HIGHLIGHT, over the macros alone
  if {$::image_highlight ne ""} {
    gui::set_display_controls "Instances/StdCells/*" visible false
    foreach pattern $::image_highlight { select -type Inst -name $pattern -highlight 0 }
  }
  # The nets that match IMAGE_NET_HIGHLIGHT, drawn in a second colour
  foreach pattern $::image_net_highlight { select -type Net -name $pattern -highlight 1 }
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::image_resolution $::image_file
} false
