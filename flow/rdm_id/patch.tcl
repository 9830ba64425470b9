# The ID change on the spares layout: spare cells connected in metal alone,
# no cell added, removed, moved or resized

source flow/lib/setup.tcl

set ::clock_tree_built 1
read_db $::env(ID_START)
set block [ord::get_db_block]

# Names in the database keep the netlist's escaped brackets
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "id eco: no instance $name"
  }
  return $inst
}
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "id eco: no net $name"
  }
  return $net
}

# Each line of the patch: spare, its output pin, the register and pin that it
# now drives, the net that drove that pin, and the spare's inputs
set routed {}
set index 0
set patch [open $::env(ID_PATCH)]
foreach line [split [read $patch] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line spare_name output sink_name sink_pin old_name inputs
  set spare [find_inst $spare_name]
  $spare setDoNotTouch 0

  # The spare's tie is cut: its tie net goes, with the tie cell's output left
  # open like an unused spare's
  set tie_nets {}
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_tie_* [$net getName]]} {
      if {[$net getName] ni $tie_nets} {
        lappend tie_nets [$net getName]
      }
      $net setDoNotTouch 0
      $iterm disconnect
    }
  }
  foreach name $tie_nets {
    set net [$block findNet $name]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      [$iterm getInst] setDoNotTouch 1
    }
    odb::dbNet_destroy $net
  }

  # Inputs from existing nets, which keep their wires and gain a branch
  foreach {pin name} $inputs {
    set net [find_net $name]
    [$spare findITerm $pin] connect $net
    if {[$net getName] ni $routed} {
      lappend routed [$net getName]
    }
  }

  # The register's input moves to the spare's output on a new net; the old
  # net loses that pin, so its wires are drawn again
  set new_net [odb::dbNet_create $block "eco_id_net_$index"]
  $new_net setSigType SIGNAL
  [$spare findITerm $output] connect $new_net
  set sink [[find_inst $sink_name] findITerm $sink_pin]
  set old_net [$sink getNet]
  if {[$old_net getName] ne [[find_net $old_name] getName]} {
    error "id eco: $sink_name/$sink_pin is on [$old_net getName], not $old_name"
  }
  $sink disconnect
  $sink connect $new_net
  set wire [$old_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend routed [$new_net getName]
  $spare setDoNotTouch 1
  incr index
  puts "id eco: $spare_name drives $sink_name/$sink_pin, tie nets cut: $tie_nets"
}
close $patch
if {$index == 0} {
  error "id eco: the patch holds no change"
}

set out [open $flow_out/1_patch_nets.txt w]
puts $out [join $routed "\n"]
close $out
puts "id eco: [llength $routed] nets to route: $routed"
# Marks and properties that the DEF leaves out, for the final database
source flow/rdm_spares/marks.tcl
write_marks $flow_out/marks.txt

write_db $flow_out/1_patch.odb
write_def $flow_out/1_patch.def
