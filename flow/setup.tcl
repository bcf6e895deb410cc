# DESIGN AND RUN
set design calpe_mpt
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
file mkdir $report_dir

# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $build_dir/lib                 ;# unpacked copies of the kit's Liberty
set vt_order {L R SL}                      ;# first flavour gives flops, ties and clock buffers

# Slow corner for synthesis and placement, Liberty by Vt flavour
proc corner_libs {corner flavours} {
  global lib_dir
  set files {}
  foreach vt $flavours {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib]
    }
  }
  return $files
}
set slow_libs [corner_libs SS $vt_order]
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_order { lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
set macro_lefs [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef]

# Cells kept out of the netlist. DFFHQx4 has no scan twin, and the low-drive
# xp and x1p sizes crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICGx*DC_*}

# Every plain flop and its scan twin, same drive
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# CELLS
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx2_ASAP7_75t_L
set site asap7sc7p5t

# SDC
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
