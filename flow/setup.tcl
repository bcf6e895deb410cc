# DESIGN AND RUN
set design calpe_mpt
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
# Detailed routing runs at eight threads whatever THREADS says, so that a
# build at another thread count routes as the release did.
set route_threads 8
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

# VIEWS AND TIMING
proc read_libraries {} {
  global slow_libs macro_libs
  foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
}

# From the clock tree on, hold is repaired at the fast corner too. The
# SRAMs have one typical view, which serves both corners under its derate.
set fast_libs [corner_libs FF $vt_order]
proc read_corner_libraries {} {
  global slow_libs fast_libs macro_libs
  define_corners slow fast
  foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
  foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
}

proc read_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  read_libraries
}

# The flow times the functional SDC with scan_en and test_mode left free,
# so that the scan shift paths get hold repair with the functional ones and
# nets that test_mode gates are not taken as constants and skipped by repair.
# Sign-off holds both by case analysis in each mode.
set flow_sdc $func_sdc
proc read_timing {sdc} {
  global platform dont_use threads
  set_thread_count $threads
  read_sdc $sdc
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  source $platform/setRC.tcl
  # The kit gives M8 and M9 no resistance, which stops the grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # Wire RC fitted to the extraction of a routed build of this block
  # (flow/rc_fit.py on run R11). The kit's values read
  # 5 to 25% more capacitance on every layer and half as much again
  # resistance on M2, so the global-route estimate put clock and data later
  # than the extracted wires did, by different amounts. M7 carries too
  # little signal wire here to fit and keeps the kit's values.
  set_layer_rc -layer M2 -resistance 2.98e-2 -capacitance 0.175
  set_layer_rc -layer M3 -resistance 3.13e-2 -capacitance 0.139
  set_layer_rc -layer M4 -resistance 1.80e-2 -capacitance 0.165
  set_layer_rc -layer M5 -resistance 1.87e-2 -capacitance 0.139
  set_layer_rc -layer M6 -resistance 1.13e-2 -capacitance 0.133
  # Placement estimates per unit of Steiner length, vias included for
  # signals. Clock nets are estimated as M5, where their trunks run.
  set_wire_rc -signal -resistance 4.24e-2 -capacitance 0.153
  set_wire_rc -clock -layer M5
  set_dont_use [get_lib_cells $dont_use]
}

# HOLD REPAIR
# The kit's delay cells HB1xp67 to HB4xp67 fall under the platform's *xp*
# rule. Hold repair alone may use them, since HB4xp67 gives about 2.3 times
# the delay of BUFx2 at FF for 1.4 times its area.
proc repair_hold {margin} {
  set cells [get_lib_cells HB*xp67_ASAP7_75t_*]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $cells
}

# STAGE REPORTS
# Each stage writes its worst paths and one summary line to runs of the
# build folder, which the run records quote.
proc report_stage {stage} {
  global report_dir
  set block [ord::get_db_block]
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $report_dir/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set file [open $report_dir/${stage}_summary.txt w]
  puts $file [format "stage %s" $stage]
  puts $file [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $file [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $file [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $file [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts $file [format "cells %d" $cells]
  puts $file [format "cell_area_um2 %.1f" $area]
  close $file
}
