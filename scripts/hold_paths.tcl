# Worst hold path through each hold buffer of a routed database, at the fast corner

set design $::env(FLOW_DESIGN)
source flow/$design/setup.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(HOLD_THREADS)

read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macro_cells {
  read_liberty $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(HOLD_ODB)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold buffers: every instance that a hold repair added and the database still holds
set hold_cells {}
foreach record $::env(HOLD_RECORDS) {
  set file [open $record]
  gets $file header
  if {[lrange [split $header \t] 0 4] ne {stage step change instance master}} {
    error "hold paths: $record does not start with a repair record header"
  }
  while {[gets $file line] >= 0} {
    lassign [split $line \t] stage step change name
    if {$step eq "repair_timing -hold" && $change eq "added"} {
      lappend hold_cells [string map {\\ {}} $name]
    }
  }
  close $file
}
if {$hold_cells eq {}} {
  error "hold paths: no hold buffer in $::env(HOLD_RECORDS)"
}

set is_hold [dict create]
foreach name $hold_cells {
  dict set is_hold $name 1
}

set out [open $::env(HOLD_OUT) w]
puts $out [join {instance master area_um2 slack_ns cell_delay_ns path_hold_cells path_hold_delay_ns start end
  start_clock end_clock} \t]
set missing 0
foreach name [lsort -unique $hold_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set output [get_pins -of_objects [get_cells $name] -filter "direction==output"]
  set input [get_pins -of_objects [get_cells $name] -filter "direction==input"]
  set path [lindex [find_timing_paths -through $output -path_delay min -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts $out [join [list $name [$master getName] [format %.3f $area] - - - - - - - -] \t]
    continue
  }

  # The buffer's own delay on the path, and that of every hold buffer on
  # it, input pin to output pin, since hold repair can chain them
  set arrivals [dict create]
  foreach point [get_property $path points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  set delay -
  set chain 0
  set chain_delay 0.0
  dict for {pin_name arrival} $arrivals {
    set cell_name [file dirname $pin_name]
    if {![dict exists $is_hold $cell_name]} {
      continue
    }
    set cell_input [get_full_name [get_pins -of_objects [get_cells $cell_name] -filter "direction==input"]]
    if {$pin_name ne $cell_input || ![dict exists $arrivals $cell_name/X]} {
      continue
    }
    set own [expr {[dict get $arrivals $cell_name/X] - $arrival}]
    incr chain
    set chain_delay [expr {$chain_delay + $own}]
    if {$cell_name eq $name} {
      set delay [format %.4f $own]
    }
  }

  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  puts $out [join [list $name [$master getName] [format %.3f $area] \
    [format %.4f [get_property $path slack]] $delay $chain [format %.4f $chain_delay] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [expr {$start_clock eq "" ? "-" : [get_full_name $start_clock]}] \
    [expr {$end_clock eq "" ? "-" : [get_full_name $end_clock]}]] \t]
}
close $out
puts "hold paths: [llength [lsort -unique $hold_cells]] recorded hold buffers, $missing no longer in the layout"
