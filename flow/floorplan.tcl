source [file join [file dirname [info script]] load.tcl]

read_verilog $synth_dir/$design.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc snap {value grid} { expr {round($value / $grid) * $grid} }

# OUTLINE
# Every flop counts with the area of its scan twin, since the swap follows the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_flop_of [$master getName]]} {
    set master [$db findMaster [dict get $scan_flop_of [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was sized from the netlist at RTL freeze and is kept since; the size that this netlist alone would give
# is printed beside it
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set sized_rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set sized_sites [expr {int(ceil($core_area / ($sized_rows * $row_height) / $site_width))}]
puts [format "FLOORPLAN this netlist alone would give %d sites by %d rows; the frozen outline has %d by %d" \
  $sized_sites $sized_rows $frozen_sites $frozen_rows]
set rows $frozen_rows
set sites $frozen_sites
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "FLOORPLAN cells %.1f um2 (flops as scan flops), macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f %%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Each memory is found by its master and the generate indices in its name
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set band_middle [expr {$core_margin + $core_height / 2.0}]

proc macros_of {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp $pattern [$inst getName] -> first second third]} {
      dict set found [list $first $second $third] $inst
    }
  }
  return $found
}

proc put_macro {inst x y orientation} {
  upvar #0 macro_grid_x grid_x macro_grid_y grid_y
  set x [snap $x $grid_x]
  set y [snap $y $grid_y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# The database keeps the brackets of flattened names escaped
set register_file [macros_of $block fakeregfile_128x64 {gen_copy\\?\[(\d)\\?\]\.gen_limb\\?\[(\d)\\?\]\.gen_half\\?\[(\d)\\?\]}]
set constants [macros_of $block fakeram7_128x64 {gen_const\\?\[(\d)\\?\]()()}]
set microcode [macros_of $block fakeram_256x64 {gen_bank\\?\[(\d)\\?\]()()}]
if {[dict size $register_file] != 24 || [dict size $constants] != 6 || [dict size $microcode] != 4} {
  error "expected 24 register-file, 6 constant and 4 microcode macros, found [dict size $register_file], [dict size $constants] and [dict size $microcode]"
}

set regfile_master [$db findMaster fakeregfile_128x64]
set regfile_width [expr {double([$regfile_master getWidth]) / $dbu}]
set regfile_height [expr {double([$regfile_master getHeight]) / $dbu}]
set ucode_master [$db findMaster fakeram_256x64]
set ucode_width [expr {double([$ucode_master getWidth]) / $dbu}]
set ucode_height [expr {double([$ucode_master getHeight]) / $dbu}]
set const_master [$db findMaster fakeram7_128x64]
set const_width [expr {double([$const_master getWidth]) / $dbu}]
set const_height [expr {double([$const_master getHeight]) / $dbu}]

# Pins are on the left edge in R0. A pair of columns faces its pin edges across one channel:
# the west column is mirrored (MY) and the east one is not.
set pair_width [expr {$ucode_width + $pin_channel + $ucode_width}]

# Microcode at the west end, two banks a column, beside the loader and the input pins
set ucode_west [expr {$core_left + $end_inset}]
dict for {key inst} $microcode {
  set bank [lindex $key 0]
  set column [expr {$bank / 2}]
  set upper [expr {$bank % 2 == 0}]
  set x [expr {$ucode_west + $column * ($ucode_width + $pin_channel)}]
  set y [expr {$upper ? $band_middle + $macro_gap_y / 2 : $band_middle - $macro_gap_y / 2 - $ucode_height}]
  put_macro $inst $x $y [expr {$column == 0 ? "MY" : "R0"}]
}

# Constants at the east end, three limbs a column, beside the unloader and the output pins
set const_west [expr {$core_right - $end_inset - 2 * $const_width - $pin_channel}]
dict for {key inst} $constants {
  set limb [lindex $key 0]
  set column [expr {$limb / 3}]
  set level [expr {1 - $limb % 3}]
  set x [expr {$const_west + $column * ($const_width + $pin_channel)}]
  set y [expr {$band_middle - $const_height / 2 + $level * ($const_height + $macro_gap_y)}]
  put_macro $inst $x $y [expr {$column == 0 ? "MY" : "R0"}]
}

# Register file across the middle: copy A the upper row, copy B the lower, one column a limb from west to east.
# The two halves of a limb face each other, so that the read, write and address registers sit in their shared channel.
set limb_width [expr {2 * $regfile_width + $pin_channel}]
set band_west [expr {$ucode_west + 2 * $ucode_width + $pin_channel}]
set limb_gap [expr {($const_west - $band_west - 6 * $limb_width) / 7.0}]
if {$limb_gap < 0} {
  error [format "the register-file band is %.2f um too wide for the core" [expr {-7 * $limb_gap}]]
}
dict for {key inst} $register_file {
  lassign $key copy limb half
  set x [expr {$band_west + $limb_gap + $limb * ($limb_width + $limb_gap) + $half * ($regfile_width + $pin_channel)}]
  set y [expr {$copy == 0 ? $band_middle + $macro_gap_y / 2 : $band_middle - $macro_gap_y / 2 - $regfile_height}]
  put_macro $inst $x $y [expr {$half == 0 ? "MY" : "R0"}]
}

# HALOS AND HOLD BANDS
# Rows stop a halo short of every macro. Along each pin edge a soft blockage keeps the global placer out, so that
# the hold buffers that the macro inputs may need find room there later; legalization may still use it.
foreach inst [concat [dict values $register_file] [dict values $constants] [dict values $microcode]] {
  set box [$inst getBBox]
  set low [expr {[$box yMin] - round($macro_halo * $dbu)}]
  set high [expr {[$box yMax] + round($macro_halo * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set near [expr {[$box xMax] + round($macro_halo * $dbu)}]
    set far [expr {$near + round($hold_band * $dbu)}]
  } else {
    set far [expr {[$box xMin] - round($macro_halo * $dbu)}]
    set near [expr {$far - round($hold_band * $dbu)}]
  }
  set band [odb::dbBlockage_create $block $near $low $far $high]
  $band setSoft
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
set die_middle [expr {$die_width / 2.0}]
source $flow_dir/pins.tcl

# POWER GRID
source $flow_dir/pdn.tcl

# SCAN FLOPS
source $flow_dir/scan_swap.tcl

# The constraints name registers, so they are read once the swap has made the scan flops
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $pnr_dir/1_floorplan.odb
write_def $pnr_dir/1_floorplan.def
report_design_area
