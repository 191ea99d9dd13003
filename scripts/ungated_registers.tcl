proc register_name {cell} {
  regsub {\$_.*$} [get_full_name $cell] {} name
  return $name
}

# The registers at the end of every path from (or through) the given objects
proc path_ends {option objects} {
  set cells {}
  foreach path [find_timing_paths $option $objects -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    lappend cells [get_cells -of_objects $pin]
  }
  return $cells
}

# The registers at the start of every path to the given ports
proc path_starts {ports} {
  set cells {}
  foreach path [find_timing_paths -to $ports -sort_by_slack -group_path_count 100000 -endpoint_path_count 1000] {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    lappend cells [get_cells -of_objects $pin]
  }
  return $cells
}

proc write_group {channel reason cells} {
  set names [lsort -unique [lmap cell $cells { register_name $cell }]]
  foreach name $names {
    puts $channel "$name\t$reason"
  }
  return [llength $names]
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $::env(NETLIST)
link_design pnc
read_sdc $::env(SDC)

set registers [all_registers -cells]
set out [open $::env(REPORT) w]
puts $out "register\treason"

# SRAM READ REGISTERS
# The first registers behind each SRAM's read data
set read_pins {}
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
  foreach pin [get_pins -of_objects $sram -filter "direction == output"] {
    lappend read_pins $pin
  }
}
set read_registers [path_ends -through $read_pins]
set count(read) [write_group $out "SRAM read register, clocked by the early branch or beside it" $read_registers]

# LANE CAPTURE FLOPS
# Every register of the two lane clocks, with the capture clusters
set lane_registers {}
foreach clock {lane_a_clk lane_b_clk} {
  foreach cell [all_registers -cells -clock $clock] {
    lappend lane_registers $cell
  }
}
set count(lane) [write_group $out "lane clock domain, with the capture clusters of the lane clock structure" $lane_registers]

# PASS-THROUGH STAGES
set pass_registers {}
foreach cell $registers {
  if {[string match u_pt_pipe.* [get_full_name $cell]]} {
    lappend pass_registers $cell
  }
}
set count(pass) [write_group $out "pass-through stage, two core cycles pin to pin" $pass_registers]

# CORE-CLOCK PORT REGISTERS
# The registers that capture the core-clock inputs and launch the core-clock outputs, whose
# arrival sets the port budgets
set core_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] stream_ready sweep_trig pt_in_data[*] pt_in_valid}]
set core_outputs [get_ports {reg_ack reg_rdata[*] stream_data[*] stream_last stream_valid pt_out_data[*] pt_out_valid}]
set port_registers [concat [path_ends -from $core_inputs] [path_starts $core_outputs]]
set count(port) [write_group $out "register at a core-clock port" $port_registers]
close $out

puts "ungated registers: $count(read) SRAM read, $count(lane) lane, $count(pass) pass-through, $count(port) core port"
foreach group {read lane pass port} {
  if {$count($group) == 0} {
    error "ungated registers: the query found no register of group $group"
  }
}
