# Every flop to its scan twin; the chains are stitched after global placement

source flow/lib/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set twins [dict create {*}$scan_flops]
set swapped 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![dict exists $twins $cell]} {
    continue
  }
  set twin [$db findMaster [dict get $twins $cell]]
  if {$twin eq "NULL"} {
    error "no cell [dict get $twins $cell] in the libraries"
  }

  # The twin has more pins, so swapMaster refuses it: a new instance takes
  # over the nets and the name.
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan_inst findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# No plain flop may stay behind
foreach inst [[ord::get_db_block] getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match *_df* $cell] && $cell ni [dict values $twins]} {
    error "flop [$inst getName] ($cell) has no scan twin"
  }
}

set domains [scan_flops_by_domain [dict values $twins]]
set plan [scan_chain_plan $domains]
puts "scan: $swapped flops swapped"
dict for {clock flops} $domains {
  set falling 0
  foreach flop $flops {
    incr falling [lindex $flop 1]
  }
  puts "scan: $clock [llength $flops] flops ($falling on the falling edge), [dict get $plan $clock] chains"
}
