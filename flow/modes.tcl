# Both modes at SS and FF, behind the tree: func on the scenes slow and fast, shift on shift_slow and shift_fast
set ::clock_tree_built 1
set_mode func
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode func
