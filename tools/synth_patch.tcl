lassign $argv out_file source_file sdc_file top
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LIBRARIES
# As for the block, with LVT first so that the patch's cells take the block's default flavour
foreach vt {LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_lef [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# CELL CHOICE
# The block's dont-use list; the patch holds no flops, which the layout script adds as scan flops
set_dont_use {
  DFF* SDF* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*
}
set_port_buffer -none

read_rtl -top $top $source_file
read_sdc $sdc_file
synthesize
report_cell_usage -flat
write_netlist -noattr $out_file
