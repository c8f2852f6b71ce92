# PLACES
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PORTS
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# SYNCHRONIZER ORDER
# Each first stage in the ordering is followed straight by its second stage.
proc with_pairs {ordered pairs} {
  set chain {}
  foreach inst $ordered {
    lappend chain $inst
    if {[dict exists $pairs $inst]} {
      lappend chain [dict get $pairs $inst]
    }
  }
  return $chain
}
