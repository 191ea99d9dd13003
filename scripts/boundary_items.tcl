# BOUNDARY ITEMS
# Each item is a port group, with the lane clock edge that captures it where a lane window has two.
set input_items {
  {lane_a_rise     {lane_a_data[*]}                       {rise lane_a_clk}}
  {lane_a_fall     {lane_a_data[*]}                       {fall lane_a_clk}}
  {lane_b_rise     {lane_b_data[*]}                       {rise lane_b_clk}}
  {lane_b_fall     {lane_b_data[*]}                       {fall lane_b_clk}}
  {register_in     {reg_req reg_we reg_addr[*] reg_wdata[*]} {}}
  {stream_ready    {stream_ready}                         {}}
  {sweep_trig      {sweep_trig}                           {}}
  {pass_in         {pt_in_data[*] pt_in_valid}            {}}
  {scan_in_lane_a  {scan_in[0]}                           {}}
  {scan_in_lane_b  {scan_in[1]}                           {}}
  {scan_in_core    {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]} {}}
}
set output_items {
  {register_out    {reg_ack reg_rdata[*]}}
  {stream_out      {stream_data[*] stream_last stream_valid}}
  {pass_out        {pt_out_data[*] pt_out_valid}}
  {scan_out_lane_a {scan_out[0]}}
  {scan_out_lane_b {scan_out[1]}}
  {scan_out_core   {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}}
}

# Worst slack of the paths from an input port or to an output port, or "none" where no timed path
# exists. Setup is the max delay and hold the min delay.
proc port_slack {port side check edge} {
  set options [list -path_delay [dict get {setup max hold min} $check] -group_path_count 1 -endpoint_path_count 1]
  if {$side eq "input"} {
    lappend options -from $port
  } else {
    lappend options -to $port
  }
  if {[llength $edge] == 2} {
    lassign $edge transition clock
    lappend options -${transition}_to [get_clocks $clock]
  }
  set worst none
  foreach end [find_timing_paths {*}$options] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# {item port check slack} for every port of every item
proc boundary_slacks {} {
  set found {}
  foreach side {input output} {
    foreach item [set ::${side}_items] {
      lassign $item name patterns edge
      set ports [get_ports $patterns]
      if {[llength $ports] == 0} {
        error "boundary: $name matches no port"
      }
      set named [lsort -dictionary -index 0 [lmap port $ports { list [get_full_name $port] $port }]]
      foreach entry $named {
        lassign $entry port_name port
        foreach check {setup hold} {
          lappend found [list $name $port_name $check [port_slack $port $side $check $edge]]
        }
      }
    }
  }
  return $found
}
