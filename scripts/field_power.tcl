# Power of a final layout over the field bench's window, in OpenROAD

package require json

set design $::env(FIELD_DESIGN)
set layout $::env(FIELD_LAYOUT)
set spef $::env(FIELD_SPEF)
set saif $::env(FIELD_SAIF)
set scope $::env(FIELD_SCOPE)
set sdc $::env(FIELD_SDC)
set unannotated_bound $::env(FIELD_UNANNOTATED_BOUND)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(FIELD_THREADS)
source flow/$design/setup.tcl

# Typical corner
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macro_cells {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_cells {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $layout/final.def
read_spef $spef

# Clocks as built
set ::clock_tree_built 1
read_sdc $sdc

# Activity of the window
read_saif -scope $scope $saif
report_activity_annotation

# The simulation's activity of every cell pin, from the file itself
set handle [open $saif r]
set duration_ps {}
set scope_depth [llength [split $scope /]]
set stack {}
set simulated [dict create]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
    lappend stack [string map {\\ {}} $name]
  } elseif {$line eq "(NET"} {
    lappend stack {}
  } elseif {$line eq ")"} {
    set stack [lrange $stack 0 end-1]
  } elseif {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) .*\(TC (\d+)\)\)$} $line -> net high toggles]} {
    set path [lrange $stack $scope_depth end-1]
    if {[llength $path] == 1} {
      dict set simulated "[lindex $path 0]/[string map {\\ {}} $net]" [list $toggles $high]
    }
  } elseif {$line eq "(TIMESCALE 1ps)"} {
    set unit ok
  } else {
    regexp {^\(DURATION (\d+)\)$} $line -> duration_ps
  }
}
close $handle
if {![info exists unit] || $duration_ps eq {} || [dict size $simulated] == 0} {
  error "no 1 ps TIMESCALE, no DURATION or no cell pins in $saif"
}

# Every connected signal pin of a cell must carry the simulation's activity.
# On the clock tree ahead of the gates the power engine takes the clock's own
# rate, which counts where the simulation shows the same within 1%. The
# engine carries no activity across the SRAMs, whose Liberty has no register
# group, so their A_DOUT pins and the register inputs behind them stay at
# zero. Their toggles are counted below.
set pins 0
set from_clock 0
set unannotated {}
set lost_toggles 0
foreach instance [get_cells *] {
  if {[$instance liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "saif"} {
      continue
    }
    set name [string map {\\ {}} [get_full_name $pin]]
    if {$origin eq "clock" && [dict exists $simulated $name]} {
      set rate [expr {[lindex [dict get $simulated $name] 0] / ($duration_ps * 1e-12)}]
      if {abs($rate - $density) <= 0.01 * $density} {
        incr from_clock
        continue
      }
    }
    lappend unannotated "$name $origin $density"
    if {[dict exists $simulated $name]} {
      incr lost_toggles [lindex [dict get $simulated $name] 0]
    }
  }
}
set share [expr {$pins ? double([llength $unannotated]) / $pins : 1.0}]
puts [format "field_power: %d cell pins, %d at the clock's rate as simulated, %d without the simulation's activity (%.4f%%, bound %.4f%%)" \
  $pins $from_clock [llength $unannotated] [expr {100.0 * $share}] [expr {100.0 * $unannotated_bound}]]
puts "field_power: $lost_toggles toggles of the simulation on those pins"
foreach entry [lrange $unannotated 0 9] {
  puts "  unannotated: $entry"
}
if {$share > $unannotated_bound} {
  error "unannotated pins above the bound"
}

# Power by group
set json $::env(FIELD_OUT)/power.json
report_power -format json -digits 6 > $json
set handle [open $json r]
set report [json::json2dict [read $handle]]
close $handle
set groups {
  "clock network" Clock
  "registers" Sequential
  "combinational" Combinational
  "macros" Macro
  "total" Total
}
set period [get_property [get_clocks core_clk] period]
puts [format "field_power: window %.3f ns (%.1f core cycles), typical corner (1.20 V, 25 C)" \
  [expr {$duration_ps / 1000.0}] [expr {$duration_ps / 1000.0 / $period}]]
puts [format "%-15s %10s %10s %10s %10s" group internal switching leakage total]
foreach {title key} $groups {
  if {![dict exists $report $key]} {
    error "no $key group in the power report"
  }
  set row [dict get $report $key]
  set values {}
  foreach column {internal switching leakage total} {
    if {![dict exists $row $column]} {
      error "no $column power in the $key group"
    }
    lappend values [expr {1000.0 * [dict get $row $column]}]
  }
  puts [format "%-15s %10.3f %10.3f %10.4f %10.3f  mW" $title {*}$values]
}
puts [format "FIGURE field_power_mw %.2f" [expr {1000.0 * [dict get $report Total total]}]]
