# A trial placement judged for the floorplan's choice: slack at the slow
# corner, the decoder port's pin paths and the half-period paths into the
# falling-edge SRAM launch registers and launch gates, the banks' read data
# registers into the decoder port's output registers, with the longest net on each, and the
# global route's overflow and wire length. Reads FLOW_OUT/3_place.odb.

source flow/lib/setup.tcl
load_stage 3_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(TRIAL_REPORT) w]

# Half perimeter of a net's pins, um
proc net_span {net} {
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
  }
  return [expr {($x1 - $x0 + $y1 - $y0) / double($::dbu)}]
}

# Longest net on a path, by its driver pins
proc longest_net {path} {
  set longest 0
  set name ""
  foreach pin [get_property $path points] {
    set sta_pin [get_property $pin pin]
    if {[get_property $sta_pin direction] ne "output" && ![get_property $sta_pin is_port]} {
      continue
    }
    set net_name [get_full_name [get_nets -of_objects $sta_pin]]
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    set span [net_span $net]
    if {$span > $longest} {
      set longest $span
      set name $net_name
    }
  }
  return [list $longest $name]
}

proc worst_paths {title paths} {
  set worst ""
  set longest {0 ""}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set found [longest_net $path]
    if {[lindex $found 0] > [lindex $longest 0]} {
      set longest [list {*}$found [get_full_name [get_property $path endpoint]] $slack]
    }
  }
  puts $::report [format "%s: %d paths, worst slack %.3f ns, longest net %.0f um (%s, to %s, slack %.3f ns)" \
    $title [llength $paths] $worst {*}$longest]
}

proc summary {stage} {
  estimate_parasitics -$stage
  set scene [sta::find_scene slow]
  puts $::report [format "%s: setup WNS %.3f ns, TNS %.3f ns at the slow corner (ideal clocks)" $stage \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  set dec_in [get_ports {dec_rd_en dec_rd_addr[*] dec_release}]
  set dec_out [get_ports {dec_rd_sys[*] dec_rd_par1[*] dec_rd_par2[*] dec_ready}]
  worst_paths "$stage decoder port inputs" [find_timing_paths -from $dec_in -path_delay max -scenes slow \
    -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  worst_paths "$stage decoder port outputs" [find_timing_paths -to $dec_out -path_delay max -scenes slow \
    -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set falling {}
  foreach inst [get_cells -hierarchical *_launch*_DFF_N_*] {
    lappend falling [get_pins -of_objects $inst -filter "lib_pin_name == D"]
  }
  worst_paths "$stage half-period paths into the SRAM launch registers" [find_timing_paths -to $falling \
    -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set gates [get_pins -hierarchical *.u_launch_gate.u_cell/GATE]
  worst_paths "$stage half-period paths into the SRAM launch gates" [find_timing_paths -to $gates \
    -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set output_registers {}
  foreach inst [get_cells -hierarchical {u_dec_port.dec_rd_sys* u_dec_port.dec_rd_par1* u_dec_port.dec_rd_par2*}] {
    lappend output_registers [get_pins -of_objects $inst -filter "lib_pin_name == D"]
  }
  worst_paths "$stage bank read data into the decoder port output registers" [find_timing_paths \
    -from [get_cells -hierarchical u_bank_*.rdata*] -to $output_registers -path_delay max -scenes slow \
    -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
summary placement

foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $::env(TRIAL_REPORT).congestion
with_output_to_variable lengths {report_wire_length -summary -global_route}
puts $report "global route: [string trim $lengths]"
summary global_routing
close $report
write_def $flow_out/3_place_groute.def
