source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(IMAGE_DEF)

# The loader's corner of the core, about the ECO site, with the new cells and the registers they read marked
set ::image_area {28 2 62 28}
set ::image_file $::env(IMAGE_FILE)
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} { gui::set_display_controls "Layers/$layer" visible false }
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name {u_loader.since_start*} -highlight 0
  select -type Inst -name {u_loader.spacing_open*} -highlight 0
  select -type Inst -name {u_reg_port.u_registers.start_spacing*} -highlight 0
  select -type Inst -name {u_loader.since_kept*} -highlight 1
  select -type Inst -name {u_loader.kept*} -highlight 1
  select -type Inst -name {eco_spacing_*} -highlight 2
  select -type Inst -name {hold_eco*} -highlight 3
  gui::clear_selections
  save_image -area $::image_area -resolution 0.04 $::image_file
} false
