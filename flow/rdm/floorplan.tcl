# Floorplan of rdm: outline, SRAM array, keep-outs, pins, scan flops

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

# Pins by interface
set pinned {}
foreach {interface side from to patterns} $pin_windows {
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
lassign $revision_b_window side from to
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude "$side:[expr {$core_x + $from}]-[expr {$core_x + $to}]"

# Scan flops go in now, ahead of the power grid
source flow/lib/scan_swap.tcl

save_stage 1_floorplan
