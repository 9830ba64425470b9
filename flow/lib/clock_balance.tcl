# Balance of the clock regions and groups by delay buffers at their roots

# Regions, from the names of their branch buffers
proc clock_regions {} {
  set regions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clkbuf_((west|east|upper|lower|band)\d*)$} [$inst getName]  -> region]} {
      lappend regions $region
    }
  }
  return [lsort $regions]
}

proc region_sinks {regions} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach region $regions {
    set pending [list [[[$block findInst clkbuf_$region] findITerm X] getNet]]
    while {$pending ne {}} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set cell [[$inst getMaster] getName]
        set output ""
        if {$pin eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
          set output [$inst findITerm GCLK]
        } elseif {$pin eq "A" && [string match *_inv_* $cell]} {
          set output [$inst findITerm Y]
        } elseif {$pin eq "A" && ([string match *_buf_* $cell] || [string match *_dlygate* $cell])} {
          set output [$inst findITerm X]
        }
        if {$output eq ""} {
          dict lappend found $region [get_pins "[$inst getName]/$pin"]
        } else {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

proc region_means {sinks} {
  set means [dict create]
  dict for {region pins} $sinks {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    }
    dict set means $region [expr {$sum / [llength $pins]}]
  }
  return $means
}

proc delay_buffers {region} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clkbuf_delay_${region}_(\\d+)\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc add_delay {region cell} {
  set block [ord::get_db_block]
  set branch [$block findInst clkbuf_$region]
  unset_dont_touch [get_cells [$branch getName]]
  set input [$branch findITerm A]
  set net [$input getNet]
  set index 1
  while {[$block findInst clkbuf_delay_${region}_$index] ne "NULL"} {
    incr index
  }
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkbuf_delay_${region}_$index]
  $delay setLocation {*}[$branch getLocation]
  $delay setPlacementStatus PLACED
  $input disconnect
  [$delay findITerm A] connect $net
  set below [odb::dbNet_create $block clk_delay_${region}_$index]
  [$delay findITerm X] connect $below
  $input connect $below
  set_dont_touch [get_cells [list [$delay getName] [$branch getName]]]
}

# Takes out the delay buffer nearest the branch buffer
proc remove_delay {region} {
  set block [ord::get_db_block]
  set branch [$block findInst clkbuf_$region]
  unset_dont_touch [get_cells [$branch getName]]
  set input [$branch findITerm A]
  set below [$input getNet]
  foreach iterm [$below getITerms] {
    if {[$iterm isOutputSignal]} {
      set delay [$iterm getInst]
    }
  }
  set above [[$delay findITerm A] getNet]
  unset_dont_touch [get_cells [$delay getName]]
  $input disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $below
  $input connect $above
  set_dont_touch [get_cells [$branch getName]]
}

# Each region's sinks hang below its branch buffer, clkbuf_REGION. A region
# whose sinks arrive early on average gets delay buffers in front of its
# branch buffer, one a round, while that brings it nearer the region that
# was latest at the start; with REMOVE set, a region that came out late
# loses one of its delay buffers instead. The target stays put, so that no
# region overshoots and drags the others after it. ESTIMATE is the script
# that refreshes the parasitics after each round's edits.
proc balance_regions {regions cell rounds remove estimate} {
  set sinks [region_sinks $regions]
  set step [dict create]
  set before [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    uplevel #0 $estimate
    set means [region_means $sinks]
    puts "clock: mean arrival by region [dict map {region value} $means {format %.3f $value}]"
    if {$round == 0} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
      if {$remove} {
        set free [lmap region $regions {expr {[llength [delay_buffers $region]] == 0 ? [dict get $means $region] : [continue]}}]
        if {$free ne {}} {
          set target [tcl::mathfunc::max {*}$free]
        }
      }
    }
    dict for {region arrival} $before {
      dict set step $region [expr {max(0.02, abs([dict get $means $region] - $arrival))}]
    }
    set before [dict create]
    set edits {}
    dict for {region arrival} $means {
      set gap [expr {$target - $arrival}]
      set half [expr {0.5 * ([dict exists $step $region] ? [dict get $step $region] : 0.1)}]
      if {$gap >= $half} {
        lappend edits [list add_delay $region $cell]
      } elseif {$remove && -$gap >= 2 * $half && [delay_buffers $region] ne {}} {
        lappend edits [list remove_delay $region]
      } else {
        continue
      }
      dict set before $region $arrival
    }
    if {$edits eq {}} {
      break
    }
    foreach edit $edits {
      {*}$edit
    }
  }
}

# One trim on the extracted wires of the routed layout: each region gets
# or loses whole delay buffers, a buffer counted at STEP ns, towards the
# latest mean that every region can reach.
proc trim_regions {regions cell step} {
  set sinks [region_sinks $regions]
  set means [region_means $sinks]
  puts "clock: extracted mean arrival by region [dict map {region value} $means {format %.3f $value}]"
  set target 0.0
  dict for {region mean} $means {
    set target [expr {max($target, $mean - $step * [llength [delay_buffers $region]])}]
  }
  dict for {region mean} $means {
    set count [expr {round(($target - $mean) / $step)}]
    for {set index 0} {$index < $count} {incr index} {
      add_delay $region $cell
    }
    for {set index 0} {$index < -$count} {incr index} {
      remove_delay $region
    }
    if {$count != 0} {
      puts "clock: region $region [expr {$count > 0 ? "gets" : "loses"}] [expr {abs($count)}] delay buffers"
    }
  }
}

# Driver of a clock pin's net above any delay buffers and cells
proc clock_driver_above {iterm} {
  while {1} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^clkbuf_(pad|trim)_} [$driver getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
  }
}

# Roots of the groups below the regions: clock gates, SRAM branch buffers
# and inverters, and the regions' register branch buffers, each with its
# input pin. A gate inside an SRAM branch belongs to that branch's group,
# which was balanced within itself when the tree was built.
proc group_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set driver [clock_driver_above [$inst findITerm CLK]]
      if {$driver ne "" && [regexp {^clk(buf|inv)_sram_} [$driver getName]]} {
        continue
      }
      lappend roots [$inst findITerm CLK]
    } elseif {[regexp {^clk(buf|inv)_sram_} $name] || [regexp {^clkbuf_.*_registers$} $name]} {
      lappend roots [$inst findITerm A]
    }
  }
  return $roots
}

proc sinks_from {iterm} {
  set inst [$iterm getInst]
  set output [$inst findITerm GCLK]
  if {$output eq "NULL"} {
    set output [$inst findITerm X]
  }
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  set found {}
  set pending [list [$output getNet]]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set cell [[[$load getInst] getMaster] getName]
      set pin [[$load getMTerm] getName]
      if {$pin eq "A" && ([string match *_buf_* $cell] || [string match *_dlygate* $cell])} {
        lappend pending [[[$load getInst] findITerm X] getNet]
      } elseif {$pin eq "CLK" && [[$load getInst] findITerm GCLK] ne "NULL"} {
        lappend pending [[[$load getInst] findITerm GCLK] getNet]
      } else {
        lappend found [get_pins "[[$load getInst] getName]/$pin"]
      }
    }
  }
  return $found
}

# Clock port above a pin of the tree
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
}

proc pin_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  }
  return [expr {$sum / [llength $pins]}]
}

# One trim of the groups on the extracted wires: a group whose registers
# arrive early on average against the median group gets delay buffers in
# front of its root, and a late one loses those that it has. SHIFTS moves a
# clock's target off the median by the given ns.
proc trim_groups {cell step {shifts {}}} {
  set by_clock [dict create]
  foreach root [group_roots] {
    set pins [sinks_from $root]
    dict lappend by_clock [clock_port_of $root] [list $root [pin_mean $pins] [llength $pins]]
  }
  dict for {clock means} $by_clock {
    set shift 0.0
    if {[dict exists $shifts $clock]} {
      set shift [dict get $shifts $clock]
    }
    puts -nonewline "clock: $clock: "
    trim_clock_groups $means $cell $step $shift
  }
}

proc trim_clock_groups {means cell step {shift 0.0}} {
  set block [ord::get_db_block]
  set sorted [lsort -real -index 1 $means]
  set total [tcl::mathop::+ {*}[lmap entry $sorted {lindex $entry 2}]]
  set count 0
  foreach entry $sorted {
    incr count [lindex $entry 2]
    if {$count >= $total / 2} {
      set target [lindex $entry 1]
      break
    }
  }
  puts [format "clock: groups' median mean arrival %.3f ns, from %.3f to %.3f" $target [lindex $sorted 0 1] [lindex $sorted end 1]]
  if {$shift != 0} {
    set target [expr {$target + $shift}]
    puts [format "clock: groups aim %+.3f ns off the median, at %.3f ns" $shift $target]
  }
  set added 0
  set removed 0
  foreach entry $sorted {
    lassign $entry root mean
    set inst [$root getInst]
    set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]
    set steps [expr {round(($target - $mean) / $step)}]
    for {set index 0} {$index < $steps} {incr index} {
      set net [$root getNet]
      set number 0
      while {[$block findInst clkbuf_trim_${name}_$number] ne "NULL"} {
        incr number
      }
      unset_dont_touch [get_cells [$inst getName]]
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkbuf_trim_${name}_$number]
      $delay setLocation {*}[$inst getLocation]
      $delay setPlacementStatus PLACED
      set below [odb::dbNet_create $block clk_trim_${name}_$number]
      $root disconnect
      [$delay findITerm A] connect $net
      [$delay findITerm X] connect $below
      $root connect $below
      set_dont_touch [get_cells [list [$delay getName] [$inst getName]]]
      incr added
    }
    for {set index 0} {$index < -$steps} {incr index} {
      set below [$root getNet]
      set driver ""
      foreach iterm [$below getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      # Only delay buffers of the trim's own cell come out, whose step the
      # count assumes; a slower delay cell stays
      if {$driver eq "" || ![regexp {^clkbuf_(pad|trim)_} [$driver getName]] || [[$driver getMaster] getName] ne $cell} {
        break
      }
      set above [[$driver findITerm A] getNet]
      unset_dont_touch [get_cells [list [$driver getName] [$inst getName]]]
      $root disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $below
      $root connect $above
      set_dont_touch [get_cells [$inst getName]]
      incr removed
    }
  }
  puts "clock: groups trimmed, $added delay buffers added and $removed taken out"
}
