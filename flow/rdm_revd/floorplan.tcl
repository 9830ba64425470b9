# Floorplan of revision D: revision A's outline, SRAM array and keep-outs,
# revision B's pins, scan flops, decoder port output registers

source flow/lib/setup.tcl
read_design

# Outline
set core_w [expr {$core_sites * $site_width}]
set core_h [expr {$core_rows * $row_height}]
set core_x $core_margin_x
set core_y $core_margin_y
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_w + 2 * $core_x}] [expr {$core_h + 2 * $core_y}]] \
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

# Halos: rows are cut around every SRAM. The slivers of row left in the gaps
# between columns are dropped: the keep-outs below leave them empty, and
# the power grid can reach them only through straps of its own.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

proc block_box {x0 y0 x1 y1} {
  set dbu [$::block getDbUnitsPerMicron]
  odb::dbBlockage_create $::block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Keep-outs: the gaps between columns and the strips between the array and
# the north and south edges stay free of cells, because nothing placed there
# can reach the channels without crossing an SRAM.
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
}
set lowest [lindex [lsort -real [lmap {row y orient wrappers} $macro_rows {set y}]] 0]
set highest [lindex [lsort -real [lmap {row y orient wrappers} $macro_rows {set y}]] end]
block_box $array_x0 $core_y $array_x1 [expr {$core_y + $lowest}]
block_box $array_x0 [expr {$core_y + $highest + $macro_h}] $array_x1 [expr {$core_y + $core_h}]

# Pins where revision B's abstract has them: every signal port at its
# layer and rectangle from the committed table, so that the top level can
# take revision D in place of revision B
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

# The decoder port keeps revision B's order from west to east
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
  lappend placed [list [lindex $shape 1] $name]
}
set placed [lmap item [lsort -real -index 0 $placed] {lindex $item 1}]
if {$placed ne $order} {
  error "the decoder port's pins are not in revision B's order"
}

# Scan flops go in now, ahead of the power grid
source flow/lib/scan_swap.tcl

# Decoder port output registers in the rows along the south edge from the
# port's west pin eastwards, in columns by pin order, with room left for
# their drivers and the repair. They are fixed before global
# placement, which then draws the read data's multiplexers towards them.
set window_x0 1e9
set window_x1 0
foreach name [ports_matching {dec_*}] {
  set box [[$block findBTerm $name] getBBox]
  set window_x0 [expr {min($window_x0, [$box xMin] / double($dbu))}]
  set window_x1 [expr {max($window_x1, [$box xMax] / double($dbu))}]
}
set registers {}
foreach inst [$block getInsts] {
  foreach pattern $dec_output_registers {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      set q [[$inst findITerm Q] getNet]
      set port [lindex [$q getBTerms] 0]
      if {$port eq ""} {
        error "output register [$inst getName] drives no port"
      }
      set box [$port getBBox]
      lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
      break
    }
  }
}
set registers [lsort -integer -index 0 $registers]
set row_width $dec_output_span
set used 0.0
foreach item $registers {
  set used [expr {$used + [[[lindex $item 1] getMaster] getWidth] / double($dbu)}]
}
set rows_needed [expr {int(ceil($used / $dec_output_fill / $row_width))}]
if {$rows_needed > $dec_output_rows} {
  error "decoder output registers need $rows_needed rows beside the window, $dec_output_rows allowed"
}
set columns [expr {int(ceil([llength $registers] / double($rows_needed)))}]
set pitch [expr {$row_width / $columns}]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set core_box [$block getCoreArea]
set index 0
foreach item $registers {
  set inst [lindex $item 1]
  set row [expr {$index % $rows_needed}]
  set column [expr {$index / $rows_needed}]
  set x [expr {round(($window_x0 + $column * $pitch) * $dbu)}]
  set x [expr {[$core_box xMin] + (($x - [$core_box xMin]) / $site_dbu) * $site_dbu}]
  set y [expr {[$core_box yMin] + $row * $row_dbu}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "floorplan: %d decoder output registers in %d rows from x %.1f um, pins from %.1f to %.1f um" \
  [llength $registers] $rows_needed $window_x0 $window_x0 $window_x1]

save_stage 1_floorplan
