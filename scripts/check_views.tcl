set failures {}

proc first_names {names} {
  set shown [lrange [lsort -dictionary $names] 0 4]
  if {[llength $names] > 5} {
    lappend shown ...
  }
  return [join $shown ", "]
}

proc count {names what} {
  if {[llength $names] > 0} {
    lappend ::failures "$what: [first_names $names] ([llength $names])"
  }
}

# NETLIST PORTS
set netlist $::env(VIEWS_NETLIST)
set in [open $netlist]
set text [read $in]
close $in
if {![regexp {module\s+(\S+)\s*\(} $text -> design]} {
  error "no module in $netlist"
}
set ports [dict create]
set buses [dict create]
foreach {-> direction high low name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $text] {
  if {$high eq ""} {
    dict set ports $name $direction
    continue
  }
  dict set buses $name 1
  for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
    dict set ports "$name\[$bit\]" $direction
  }
}
if {[dict size $ports] == 0} {
  error "no ports in $netlist"
}

# One view a session, because models of one cell read together are taken for
# corners of each other.
set view $::env(VIEW_FILE)
if {![file exists $view]} {
  puts "FAIL check_views: $view is missing"
  exit 1
}

switch [file extension $view] {
  .lef {
    # ABSTRACT
    # Every port is a pin of the same direction on M4 or M6 at the west or
    # east edge, and the supplies are there.
    read_lef $::env(TECH_LEF)
    if {[catch {read_lef $view} message]} {
      puts "FAIL check_views: $view does not parse: $message"
      exit 1
    }
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      puts "FAIL check_views: $view has no macro $design"
      exit 1
    }
    set width [$master getWidth]
    set pins [dict create]
    set supplies {}
    set off_layer {}
    set off_edge {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
      }
      dict set pins $name [string tolower [$mterm getIoType]]
      set layers {}
      set at_edge 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
          if {[$box xMin] <= 0 || [$box xMax] >= $width} {
            set at_edge 1
          }
        }
      }
      if {[llength $layers] == 0 || [llength [lsearch -all -not -regexp $layers {^M[46]$}]] > 0} {
        lappend off_layer $name
      }
      if {!$at_edge} {
        lappend off_edge $name
      }
    }
    count $off_layer "pins off M4 and M6"
    count $off_edge "pins away from the west and east edges"
    count [lmap name {VDD VSS} {expr {$name in $supplies ? [continue] : $name}}] "supply pins missing"
    set summary "has the [dict size $ports] ports on M4 and M6 at the edges, and VDD and VSS"
  }

  .lib {
    # TIMING MODEL
    if {[catch {read_liberty $view} message]} {
      puts "FAIL check_views: $view does not parse: $message"
      exit 1
    }
    set cell [get_lib_cells -quiet */$design]
    if {[llength $cell] != 1} {
      puts "FAIL check_views: $view holds no cell $design"
      exit 1
    }
    set pins [dict create]
    foreach pin [get_lib_pins -of_objects $cell] {
      if {![dict exists $buses [get_name $pin]]} {
        dict set pins [get_name $pin] [get_property $pin direction]
      }
    }
    set summary "parses, with the [dict size $ports] ports of $design"
  }

  default {
    puts "FAIL check_views: $view is neither an abstract nor a timing model"
    exit 1
  }
}

# PORTS AND PINS
count [lmap name [dict keys $ports] {expr {[dict exists $pins $name] ? [continue] : $name}}] "ports missing"
count [lmap name [dict keys $pins] {expr {[dict exists $ports $name] ? [continue] : $name}}] "pins that are no ports"
count [lmap name [dict keys $ports] {
  expr {[dict exists $pins $name] && [dict get $pins $name] ne [dict get $ports $name] ? $name : [continue]}
}] "pins turned the wrong way"

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL check_views: $view, $failure"
  }
  exit 1
}
puts "PASS check_views: $view $summary"
