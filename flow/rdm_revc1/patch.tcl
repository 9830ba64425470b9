# Revision C1's change on revision C's final layout: spare cells connected
# in metal alone, no cell added, removed, moved or resized

source flow/lib/setup.tcl

set ::clock_tree_built 1
read_db $::env(PATCH_START)
set block [ord::get_db_block]

# Names in the database keep the netlist's escaped brackets
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "c1 patch: no instance $name"
  }
  return $inst
}
proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

# A new net is created once, on first use
proc patch_net {name} {
  set net [find_net $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match $::env(PATCH_NEW_PREFIX)* $name]} {
    error "c1 patch: no net $name"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Nets and cells of the clock, reset and scan trees are marked dont_touch.
# A connection lifts the mark for the one edit and puts it back.
proc connect_kept {iterm net} {
  set inst [$iterm getInst]
  set net_kept [$net isDoNotTouch]
  set inst_kept [$inst isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $inst_kept
}
proc disconnect_kept {iterm} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set net_kept [$net isDoNotTouch]
  set inst_kept [$inst isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $inst_kept
}

# A wire shape or via above a routing layer
proc wire_above {net layer_name} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top [[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set level [[[$shape getTechVia] getBottomLayer] getRoutingLevel]
      if {$level >= $top} {
        return 1
      }
    } elseif {[[$shape getTechLayer] getRoutingLevel] > $top} {
      return 1
    }
  }
  return 0
}

set routed {}
proc note_routed {net} {
  if {[$net getName] ni $::routed} {
    lappend ::routed [$net getName]
  }
}

set spares 0
set moves 0
set region_cells {}
set patch [open $::env(PATCH_FILE)]
foreach line [split [read $patch] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch [lindex $line 0] {
    cell {
      lassign $line kind name pins
      set spare [find_inst $name]
      lappend region_cells [$spare getName]
      $spare setDoNotTouch 0

      # The spare's tie net goes; its tie cell's output is left open like an unused spare's
      set tie_nets {}
      foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_tie_* [$net getName]]} {
          if {$net ni $tie_nets} {
            lappend tie_nets $net
          }
        }
      }
      foreach net $tie_nets {
        if {[wire_above $net Metal3]} {
          error "c1 patch: the tie net [$net getName] of $name has wires above Metal3, which a metal change keeps"
        }
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
          set owner [$iterm getInst]
          $owner setDoNotTouch 0
          $iterm disconnect
          if {$owner ne $spare} {
            $owner setDoNotTouch 1
          }
        }
        odb::dbNet_destroy $net
      }

      foreach {pin name} $pins {
        set net [patch_net $name]
        connect_kept [$spare findITerm $pin] $net
        note_routed $net
      }
      $spare setDoNotTouch 1
      incr spares
    }
    move {
      lassign $line kind name pin was name_to
      set iterm [[find_inst $name] findITerm $pin]
      lappend region_cells [[find_inst $name] getName]
      set old_net [$iterm getNet]
      if {[$old_net getName] ne [[find_net $was] getName]} {
        error "c1 patch: $name/$pin is on [$old_net getName], not $was"
      }
      if {[wire_above $old_net Metal3]} {
        error "c1 patch: [$old_net getName] loses $name/$pin and would be drawn again, but it has wires above Metal3"
      }
      disconnect_kept $iterm
      connect_kept $iterm [patch_net $name_to]
      set wire [$old_net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      note_routed $old_net
      note_routed [patch_net $name_to]
      incr moves
    }
    default {
      error "c1 patch: unknown line: $line"
    }
  }
}
close $patch

# A net that lost a pin is drawn again; a net that only gained one keeps its
# wires and gains a branch. Where a moved input leaves its old driver alone on
# its net, the net goes and the driver's output is left open like a spare's.
set open_nets {}
set to_route {}
foreach name $routed {
  set net [find_net $name]
  set pins [llength [$net getITerms]]
  if {$pins == 0} {
    error "c1 patch: net $name is left without pins"
  } elseif {$pins == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    if {![$driver isOutputSignal]} {
      error "c1 patch: net $name is left with one input pin"
    }
    if {[wire_above $net Metal3]} {
      error "c1 patch: net $name, left with its driver alone, has wires above Metal3"
    }
    disconnect_kept $driver
    odb::dbNet_destroy $net
    lappend open_nets $name
  } else {
    lappend to_route $name
  }
}
set out [open $flow_out/1_patch_nets.txt w]
puts $out [join $to_route "\n"]
close $out
set out [open $flow_out/1_patch_cells.txt w]
puts $out [join [lsort -unique $region_cells] "\n"]
close $out
set out [open $flow_out/1_patch_open_nets.txt w]
puts $out [join $open_nets "\n"]
close $out
puts "c1 patch: $spares spares connected, $moves pins moved, [llength $to_route] nets to route,\
  [llength $open_nets] removed with their driver left open: $open_nets"

source flow/rdm_spares/marks.tcl
write_marks $flow_out/marks.txt
write_db $flow_out/1_patch.odb
write_def $flow_out/1_patch.def
