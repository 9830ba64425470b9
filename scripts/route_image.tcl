# Picture of a routed or globally routed layout, with the router's markers if given

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(IMAGE_DEF)

set options {}

# Congestion map: the picture's own global route, with the flow's settings
if {[info exists ::env(IMAGE_CONGESTION)] && $::env(IMAGE_CONGESTION)} {
  set design $::env(FLOW_DESIGN)
  source flow/$design/setup.tcl
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  lappend options -display_option [list "Heat Maps/Routing Congestion" true]
}
if {[info exists ::env(IMAGE_SIGNALS)] && !$::env(IMAGE_SIGNALS)} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
lappend options -display_option [list "Instances/Physical/Fill cell" false]
set width 2400
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width {*}$options $::env(IMAGE_PNG)
