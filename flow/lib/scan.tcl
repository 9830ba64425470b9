# Scan flops by clock domain

# Source port and polarity of a clock pin, through buffers, inverters and
# clock gates. Returns {port inverted}.
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
        break
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set cell [[$driver getMaster] getName]
    if {[string match *inv_* $cell]} {
      set inverted [expr {!$inverted}]
      set net [[$driver findITerm A] getNet]
    } elseif {[string match *buf_* $cell] || [string match *dlygate* $cell]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[$driver findITerm CLK] ne "NULL" && [$driver findITerm GCLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      error "clock of net [$net getName] passes $cell [$driver getName], which the scan script cannot follow"
    }
  }
  error "clock trace from [[$iterm getInst] getName] too deep"
}

# Scan flops grouped by domain: dict domain -> list of {inst falling}
proc scan_flops_by_domain {cells} {
  set domains [dict create]
  foreach clock $::scan_clocks {
    dict set domains $clock {}
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $cells} {
      continue
    }
    lassign [clock_source [$inst findITerm CLK]] port falling
    if {![dict exists $domains $port]} {
      error "flop [$inst getName] is clocked from $port, which is no scan clock"
    }
    dict lappend domains $port [list $inst $falling]
  }
  return $domains
}

# Chains per domain, in proportion to the flops, at least one each
proc scan_chain_plan {domains} {
  set total 0
  dict for {clock flops} $domains {
    incr total [llength $flops]
  }
  set plan [dict create]
  set left $::scan_chains
  set clocks [dict keys $domains]
  foreach clock [lrange $clocks 0 end-1] {
    set share [expr {round($::scan_chains * [llength [dict get $domains $clock]] / double($total))}]
    set share [expr {max(1, min($share, $left - ([llength $clocks] - [lsearch $clocks $clock] - 1)))}]
    dict set plan $clock $share
    incr left -$share
  }
  dict set plan [lindex $clocks end] $left
  return $plan
}
