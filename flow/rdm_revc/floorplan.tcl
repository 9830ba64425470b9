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

# Pins where release 1.4's abstract has them: every signal port at its
# layer and rectangle from the committed table, so that the top level sees
# the same pins whatever the netlist
set shapes [dict create]
set table [open $pin_positions]
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string match #* $line] || [string match pin,* $line]} {
    continue
  }
  lassign [split $line ,] name direction layer x1 y1 x2 y2
  if {$name in {VDD VSS}} {
    continue
  }
  if {[dict exists $shapes $name]} {
    error "port $name has two shapes in $pin_positions"
  }
  dict set shapes $name [list $layer $x1 $y1 $x2 $y2]
}
close $table
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
if {[lsort $ports] ne [lsort [dict keys $shapes]]} {
  error "the pin table names other ports than the netlist"
}
dict for {name shape} $shapes {
  lassign $shape layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# The decoder port keeps revision A's order from south to north
set order {}
set table [open $dec_pin_order]
foreach line [split [read $table] "\n"] {
  if {[regexp {^(dec_[^,]+),} $line -> name]} {
    lappend order $name
  }
}
close $table
set placed {}
dict for {name shape} [dict filter $shapes key dec_*] {
  lappend placed [list [lindex $shape 2] $name]
}
set placed [lmap item [lsort -real -index 0 $placed] {lindex $item 1}]
if {$placed ne $order} {
  error "the decoder port's pins are not in revision A's order"
}

# Scan flops go in now, ahead of the power grid
source flow/lib/scan_swap.tcl

save_stage 1_floorplan
