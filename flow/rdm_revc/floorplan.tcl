# Floorplan of revision C: outline, SRAM array, keep-outs, pins, scan flops

source flow/lib/setup.tcl
read_design

# Outline
set core_w [expr {$core_sites * $site_width}]
set core_h [expr {$core_rows * $row_height}]
set core_x $core_margin_x
set core_y $core_margin_y
set die_w [expr {$core_w + 2 * $core_x}]
set die_h [expr {$core_h + 2 * $core_y}]
if {abs($die_w - $die_aspect * $die_h) > $site_width / 2} {
  error "die $die_w x $die_h um is not $die_aspect:1 within a site"
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_w}] [expr {$core_y + $core_h}]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
align_tracks

# SRAM array
foreach {row y orient wrappers} $macro_rows {
  foreach x $macro_columns wrapper $wrappers {
    set inst [find_macro $wrapper]
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
      -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]]
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

proc block_box {x0 y0 x1 y1} {
  set dbu [$::block getDbUnitsPerMicron]
  odb::dbBlockage_create $::block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Keep-outs: the gaps between columns beside each SRAM row, and a strip
# between an SRAM row and the edge where it lies within reach of it
set macro_w [expr {[[[find_macro u_store0] getMaster] getWidth] / double($dbu)}]
set macro_h [expr {[[[find_macro u_store0] getMaster] getHeight] / double($dbu)}]
set array_x0 [expr {$core_x + [lindex $macro_columns 0]}]
set array_x1 [expr {$core_x + [lindex $macro_columns end] + $macro_w}]
foreach {row y orient wrappers} $macro_rows {
  set y0 [expr {$core_y + $y - $macro_halo}]
  set y1 [expr {$core_y + $y + $macro_h + $macro_halo}]
  foreach left [lrange $macro_columns 0 end-1] right [lrange $macro_columns 1 end] {
    block_box [expr {$core_x + $left + $macro_w}] $y0 [expr {$core_x + $right}] $y1
  }
  if {$y < $edge_keepout} {
    block_box $array_x0 $core_y $array_x1 [expr {$core_y + $y}]
  }
  if {$core_h - ($y + $macro_h) < $edge_keepout} {
    block_box $array_x0 [expr {$core_y + $y + $macro_h}] $array_x1 [expr {$core_y + $core_h}]
  }
}

# Decoder port pins in revision A's order, from south to north on the east
# edge, evenly spread over their window
set dec_window [lrange [lsearch -inline -exact -index 0 [lmap {a b c d e} $pin_windows {list $a $b $c $d $e}] dec] 1 3]
lassign $dec_window side from to
if {$side ne "right"} {
  error "the decoder port's window is on the $side edge, planned on the east edge"
}
set order {}
set table [open $dec_pin_order]
foreach line [split [read $table] "\n"] {
  if {[regexp {^(dec_[^,]+),} $line -> name]} {
    lappend order $name
  }
}
close $table
set dec_ports [ports_matching {dec_*}]
if {[lsort $order] ne [lsort $dec_ports]} {
  error "the decoder port's pin order names other ports than the netlist"
}
set pitch [expr {floor(($to - $from) / ([llength $order] - 1) / $track_pitch_y) * $track_pitch_y}]
set y [expr {$core_y + $from}]
foreach name $order {
  set track_y [expr {round($y / $track_pitch_y) * $track_pitch_y}]
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list [expr {$die_w - 0.36}] $track_y] \
    -pin_size {0.72 0.2} -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

# Other pins by interface
set pinned $dec_ports
foreach {interface side from to patterns} $pin_windows {
  if {$interface eq "dec"} {
    continue
  }
  set names [ports_matching $patterns]
  set offset [expr {$side in {top bottom} ? $core_x : $core_y}]
  set region "$side:[expr {$offset + $from}]-[expr {$offset + $to}]"
  set_io_pin_constraint -pin_names $names -region $region
  lappend pinned {*}$names
}
set unpinned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $pinned} {
    lappend unpinned [$bterm getName]
  }
}
if {$unpinned ne {}} {
  error "ports without a window: $unpinned"
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude bottom:*

# Scan flops go in now, ahead of the power grid
source flow/lib/scan_swap.tcl

save_stage 1_floorplan
