# Scan chains stitched by location after global placement

source flow/lib/scan.tcl

set block [ord::get_db_block]
set scan_cells [dict values [dict create {*}$scan_flops]]

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return port
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

# A synchronizer's first stage takes its D straight from the other domain, a
# port or a constant, and feeds only the D of the second stage.
proc is_sync_first {inst domain_of} {
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} {
    return 0
  }
  set loads {}
  foreach iterm [$q getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL"} {
    return 0
  }
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain_of [[$load getInst] getName]]} {
    return 0
  }
  set source [driver_of [[$inst findITerm D] getNet]]
  if {$source eq "" || $source eq "port"} {
    return 1
  }
  set cell [[$source getMaster] getName]
  if {[string match *tie* $cell]} {
    return 1
  }
  set own [dict get $domain_of [$inst getName]]
  if {[dict exists $domain_of [$source getName]] && [dict get $domain_of [$source getName]] ne $own} {
    return 1
  }
  return 0
}

# Serpentine order: bands of rows, alternating direction
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [[lindex $flop 0] getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set domains [scan_flops_by_domain $scan_cells]
set plan [scan_chain_plan $domains]
set domain_of [dict create]
dict for {clock flops} $domains {
  foreach flop $flops {
    dict set domain_of [[lindex $flop 0] getName] $clock
  }
}

set dbu [$block getDbUnitsPerMicron]
set band [expr {round(40 * $dbu)}]
set scan_en [[$block findBTerm scan_en] getNet]
set report [open $flow_out/scan_chains.txt w]
set chain 0
dict for {clock flops} $domains {
  set count [dict get $plan $clock]

  # Vertical slices of equal flop count, one a chain
  set by_x [lsort -integer -index 1 [lmap flop $flops {
    list $flop [lindex [[lindex $flop 0] getLocation] 0]
  }]]
  set size [expr {int(ceil([llength $by_x] / double($count)))}]
  for {set slice 0} {$slice < $count} {incr slice} {
    set members [lmap item [lrange $by_x [expr {$slice * $size}] [expr {($slice + 1) * $size - 1}]] {
      lindex $item 0
    }]
    # Flops of one clock net are chained together, one group after the
    # other from the south. Each gated branch of the tree gets its own
    # insertion delay, and a shift hop from one branch to another loses that
    # difference of hold slack at the fast corner.
    set groups [dict create]
    foreach flop $members {
      set net [[[lindex $flop 0] findITerm CLK] getNet]
      dict lappend groups [$net getName] $flop
    }
    set keyed {}
    dict for {net group} $groups {
      set sum_y 0.0
      foreach flop $group {
        set sum_y [expr {$sum_y + [lindex [[lindex $flop 0] getLocation] 1]}]
      }
      lappend keyed [list [expr {$sum_y / [llength $group]}] $net]
    }
    set ordered {}
    foreach item [lsort -real -index 0 $keyed] {
      lappend ordered {*}[serpentine [dict get $groups [lindex $item 1]] $band]
    }

    # Falling-edge flops lead, so that shift never passes from a rising to a
    # falling edge.
    set falling [lsearch -all -inline -index 1 $ordered 1]
    set rising [lsearch -all -inline -index 1 $ordered 0]
    set insts [lmap flop [concat $falling $rising] {lindex $flop 0}]

    # The chain must not end on a synchronizer's first stage
    for {set last [expr {[llength $insts] - 1}]} {$last >= 0} {incr last -1} {
      if {![is_sync_first [lindex $insts $last] $domain_of]} {
        break
      }
    }
    if {$last < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    set insts [concat [lreplace $insts $last $last] [list [lindex $insts $last]]]

    # Connect
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $insts {
      [$inst findITerm SCD] connect $net
      [$inst findITerm SCE] connect $scan_en
      set net [output_net $inst Q]
    }

    # The scan output leaves its tie cell for the last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      if {[llength [$tied getBTerms]] == 0} {
        set driver [driver_of $tied]
        if {$driver ne "" && $driver ne "port" && [llength [$tied getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
        if {[llength [$tied getITerms]] == 0} {
          odb::dbNet_destroy $tied
        }
      }
    }
    $scan_out connect $net

    puts $report [format "chain %d %s %d flops, %d falling, %d clock nets, first %s, last %s" \
      $chain $clock [llength $insts] [llength $falling] [dict size $groups] \
      [[lindex $insts 0] getName] [[lindex $insts end] getName]]
    incr chain
  }
}
close $report
puts "scan: $chain chains stitched"
