source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb [expr {[file exists $::env(RESULTS_DIR)/$stage.sdc] ? "$stage.sdc" : "4_cts.sdc"}]

# CONSTRAINTS
# After the tree the constraints are read again, as the flow reads them before repair.
set tree_built [expr {$stage ni {3_place 2_floorplan}}]
if {$tree_built} {
  set ::clock_tree_built 1
  source $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
}
# A routed stage is timed on the parasitics extracted at each corner, when they are given.
if {[info exists ::env(REPORT_SPEF_DIR)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(REPORT_SPEF_DIR)/$corner.spef
  }
  set wires "extracted parasitics"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}
set corner slow
set out [open $::env(REPORT) w]
puts $out "stage $stage, corner $corner, clocks [expr {$tree_built ? "propagated" : "ideal"}], $wires"

proc instance_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

proc is_memory {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [expr {![catch {get_property [get_cells -of_objects $pin] is_memory} memory] && $memory}]
}

proc unit {name} {
  return [lindex [split $name .] 0]
}

# CLASS OF A PATH
# By its ends: SRAM reads and writes by wrapper, ports, resets, crossings, clock gate enables, the
# pass-through's middle stage, register read-back, and the rest by the module of the capture register.
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [instance_of $start]
  set end_name [instance_of $end]
  set end_pin [get_property $end lib_pin_name]
  if {[is_memory $start]} {
    return "SRAM read [unit $start_name]"
  }
  if {[is_memory $end]} {
    return "SRAM input [unit $end_name]"
  }
  if {[get_property $start is_port] || [get_property $end is_port]} {
    return "port"
  }
  if {[get_property [get_property $path endpoint_clock] full_name] ne "core_clk"
      || [get_property [get_property $path startpoint_clock] full_name] ne "core_clk"} {
    return "crossing or lane clock"
  }
  if {$end_pin in {RESET_B SET_B} || [string match "*rst_sync*" $start_name]} {
    return "reset"
  }
  if {[regexp {\.g_ptr_sync|\.rd_data\[|\.mem\[} $end_name]} {
    return "crossing or lane clock"
  }
  if {[get_property [get_cells -of_objects $end] ref_name] eq "sg13g2_slgcp_1"} {
    return "clock gate enable"
  }
  if {[string match "u_pt_pipe.pt_stage1*" $start_name] && [string match "u_pt_pipe.pt_stage2*" $end_name]} {
    return "pass-through middle stage (pt_pipe)"
  }
  if {[unit $end_name] eq "u_reg_if"} {
    return "register read-back (reg_if)"
  }
  return "logic [unit $end_name]"
}

# FAILING SETUP ENDPOINTS
set paths [find_timing_paths -path_delay max -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
set classes {}
foreach path $paths {
  set class [path_class $path]
  set slack [get_property $path slack]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 0.0 inf "" ""]
  }
  lassign [dict get $classes $class] count total worst start end
  incr count
  set total [expr {$total + $slack}]
  if {$slack < $worst} {
    set worst $slack
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    dict set worst_paths $class $path
  }
  dict set classes $class [list $count $total $worst $start $end]
}

set rows {}
dict for {class figures} $classes {
  lappend rows [concat [list $class] $figures]
}
puts $out [format "%-40s %6s %9s %9s  %s" class ends WNS TNS "worst path"]
set all_count 0
set all_total 0.0
foreach row [lsort -real -index 3 $rows] {
  lassign $row class count total worst start end
  puts $out [format "%-40s %6d %9.3f %9.3f  %s -> %s" $class $count $worst $total $start $end]
  incr all_count $count
  set all_total [expr {$all_total + $total}]
}
puts $out [format "%-40s %6d %9s %9.3f" "all classes" $all_count "" $all_total]

# WORST PATH OF EACH CLASS
set path_file [open $::env(PATHS_REPORT) w]
close $path_file
foreach row [lsort -real -index 3 $rows] {
  set class [lindex $row 0]
  set path [dict get $worst_paths $class]
  set path_file [open $::env(PATHS_REPORT) a]
  puts $path_file "CLASS $class"
  close $path_file
  report_checks -corner slow -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
    -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $::env(PATHS_REPORT)
}

# SUMMARY
foreach {what delay scene} {setup max slow hold min slow hold min fast} {
  set slack inf
  set end ""
  foreach path [find_timing_paths -path_delay $delay -corner $scene -group_path_count 1] {
    if {[get_property $path slack] < $slack} {
      set slack [get_property $path slack]
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  puts $out [format "worst %s %s %.3f ns at %s" $what $scene $slack $end]
}

# CELLS
# Taps, fill and diodes aside, and the SRAMs counted apart
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set logic 0
set macros 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] eq "CORE"} {
    incr logic
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts $out [format "cells %d and %d SRAMs, standard cell area %.0f um2" $logic $macros $area]
close $out
puts "endpoint classes: $all_count failing setup endpoints, TNS [format %.3f $all_total] ns"
