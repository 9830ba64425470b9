# What a DEF does not carry: dont_touch marks and the properties that the
# router keeps on the block and on nets (a net's routing layers, repair
# margins). The session that writes a DEF for splicing saves them, and the
# session that reads the spliced DEF puts them back.

proc property_lines {kind name object} {
  set lines {}
  foreach property [odb::dbProperty_getProperties $object] {
    lappend lines [list property $kind $name [$property getName] [$property getType] [$property getValue]]
  }
  return $lines
}

proc write_marks {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  foreach line [property_lines block - $block] {
    puts $out $line
  }
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      puts $out [list dont_touch inst [$inst getName]]
    }
    foreach line [property_lines inst [$inst getName] $inst] {
      puts $out $line
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      puts $out [list dont_touch net [$net getName]]
    }
    foreach line [property_lines net [$net getName] $net] {
      puts $out $line
    }
  }
  close $out
}

proc read_marks {file} {
  set block [ord::get_db_block]
  set in [open $file]
  set count 0
  foreach line [split [string trim [read $in]] "\n"] {
    lassign $line what kind name
    switch $kind {
      block { set object $block }
      inst { set object [$block findInst $name] }
      net { set object [$block findNet $name] }
    }
    if {$object eq "NULL"} {
      error "marks: no $kind $name"
    }
    if {$what eq "dont_touch"} {
      $object setDoNotTouch 1
    } else {
      lassign [lrange $line 3 end] property type value
      switch $type {
        0 { odb::dbStringProperty_create $object $property $value }
        1 { odb::dbBoolProperty_create $object $property $value }
        2 { odb::dbIntProperty_create $object $property $value }
        3 { odb::dbDoubleProperty_create $object $property $value }
        default { error "marks: property $property of type $type" }
      }
    }
    incr count
  }
  close $in
  return $count
}
