# Platform settings

set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap tag {R L SL} { string cat $platform/lef/asap7sc7p5t_28_ $tag _1x_220121a.lef }]
set macro_master fakeram_256x64
set macro_lef $platform/lef/$macro_master.lef
set lib_dir $platform/lib/NLDM
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set top_design skardu_elf
set func_sdc constraints/func.sdc
set thread_count 8

# Slow corner libraries
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
lappend slow_libs $lib_dir/$macro_master.lib

# Cells
# Flops stay in RVT, and repair may size the scan flop but never make it a plain or falling-edge one.
set scan_flop SDFHx1_ASAP7_75t_R
set scan_flops SDFHx*_ASAP7_75t_R
set plain_flops {DFFHQNx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL* DH* DL* SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL}
set tap_cell TAPCELL_ASAP7_75t_R
