# Gate of a setup round (revision B's or C's): a routed layout on its own extraction, timed as the round times it

source flow/lib/setup.tcl
source flow/rdm_revb/setup.tcl

set ::clock_tree_built 1
set layout $::env(CHECK_LAYOUT)
read_db $layout.odb
read_constraints
read_spef -corner slow ${layout}_rc_slow.spef
read_spef -corner fast ${layout}_rc_fast.spef
source flow/rdm_uci/timer.tcl

# Every net with a load must carry the extraction's parasitics. Drivers of
# nets without loads (unread inputs, unused SRAM outputs) have none.
proc has_load {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers\.\n(.*)Found ([0-9]+) partially unannotated drivers} $text \
      -> count names partial]} {
  error "no count of unannotated drivers in:\n$text"
}
if {[llength $names] != $count} {
  error "$count unannotated drivers counted, [llength $names] listed"
}
set unannotated 0
foreach name $names {
  set slash [string last / $name]
  if {$slash < 0} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  }
  incr unannotated [has_load $net]
}
set lines {}
set failed 0
set verdict [expr {$unannotated + $partial == 0 ? "pass" : "FAIL"}]
if {$verdict ne "pass"} {
  set failed 1
}
lappend lines "$verdict parasitics: $unannotated loaded nets without parasitics, $partial partly without\
  ([expr {$count - $unannotated}] drivers without loads)"

# Worst setup and hold at each corner against the aims
foreach corner {slow fast} {
  foreach {check side aim} [list setup max $round_setup_aim hold min $round_hold_aim] {
    set worst [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1] 0]
    if {$worst eq ""} {
      error "no $check path at $corner"
    }
    set slack [expr {1e9 * [$worst slack]}]
    set verdict [expr {$slack >= $aim ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
      set failed 1
    }
    lappend lines [format "%s %s %s %+.4f ns (aim %+.3f), %s <- %s" $verdict $check $corner $slack $aim \
      [get_full_name [$worst pin]] [get_full_name [get_property $worst startpoint]]]
  }
}

set report [open $::env(CHECK_REPORT) w]
puts $report "layout $layout"
foreach line $lines {
  puts $report $line
  puts $line
}
close $report
report_corners $::env(CHECK_REPORT)
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format end >> $::env(CHECK_REPORT)
  report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format end >> $::env(CHECK_REPORT)
}
report_checks -path_delay max -scenes slow -sort_by_slack -fields {slew cap fanout} -digits 4 >> $::env(CHECK_REPORT)
report_checks -path_delay min -scenes fast -sort_by_slack -fields {slew cap fanout} -digits 4 >> $::env(CHECK_REPORT)
if {$failed} {
  error "the setup round misses its aims on $layout"
}
