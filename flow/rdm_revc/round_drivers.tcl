# Revision C's round, ahead of repair: every x1 driver on a path under the
# setup margin whose net spans more than round_long_net gets a buf_4 beside
# it. On the first routed layout the AHB read path's nand4_1 drove 60 fF over
# 330 um in 1.0 ns, and the setup repair took back every buffer that it tried
# there.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set round_long_net 150
set round_driver_buffer sg13g2_buf_4

proc net_span_um {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

set buffered [dict create]
foreach path [paths_under max slow $round_setup_margin] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![string match *_1 [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [dict exists $buffered [$net getName]] || [net_span_um $net] <= $round_long_net} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts [format "%s: %s (%s) drives %s over %.0f um, buffered beside it" $round_name [$inst getName] \
      [[$inst getMaster] getName] [$net getName] [net_span_um $net]]
    dict set buffered [$net getName] 1
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $round_driver_buffer -location [list $x $y] \
      -buffer_name round_drive -net_name round_drive
  }
}
puts "$round_name: [dict size $buffered] long nets of x1 drivers buffered"
