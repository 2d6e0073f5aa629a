# Wiring held and compared across an ECO route

# nets of the clock trees: those driven from a port or pin that carries a clock
proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [sta::is_clock [get_pins [$iterm getName]]]} { set clocked 1 }
    }
    foreach bterm [$net getBTerms] {
      if {[sta::is_clock [sta::get_port_pin [get_ports [$bterm getName]]]]} { set clocked 1 }
    }
    if {$clocked} { lappend nets $net }
  }
  if {![llength $nets]} { fail "no clock nets found" }
  return $nets
}

# routed wiring of each net of a DEF, its segments sorted, so that only a changed shape counts
proc net_wiring {def} {
  set file [open $def]
  set wiring {}
  set inside 0
  set name ""
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {!$inside} {
      set inside [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^- (\S+)} $line match name]} { set segments {} }
    if {[regexp {^(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) (.*?)( ;)?$} $line match segment]} {
      lappend segments $segment
    }
    if {[string match "*;" $line] && $name ne ""} {
      dict set wiring $name [join [lsort $segments] |]
      set name ""
    }
  }
  close $file
  if {![dict size $wiring]} { fail "no nets read from $def" }
  return $wiring
}

# The router moves sound wires to make way. It leaves a special net's wires where they are, so each
# held net lends its shapes to special wires of its own while the router runs, and gets its own
# wire back after.
proc hold_wires {nets} {
  set held {}
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbWireShapeItr_begin $shapes $wire
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    dict set held [$net getName] [list $net $wire $swire]
  }
  odb::delete_dbWireShapeItr $shapes
  odb::delete_dbShape $shape
  return $held
}

proc release_wires {held names} {
  foreach name $names {
    lassign [dict get $held $name] net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    set held [dict remove $held $name]
  }
  return $held
}

# markers of a report of routing violations, one string each
proc violation_markers {report} {
  if {![file exists $report]} { fail "no $report" }
  set file [open $report]
  set markers {}
  set marker ""
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line] && $marker ne ""} {
      lappend markers [string trim $marker]
      set marker ""
    }
    append marker " " [string trim $line]
  }
  close $file
  if {$marker ne ""} { lappend markers [string trim $marker] }
  return [lsort $markers]
}

# shapes of a net's wire on layers outside a list, each as {layer xmin ymin xmax ymax}, vias by layer
proc wire_boxes {net layers} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set boxes {}
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  odb::dbWireShapeItr_begin $shapes $wire
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $layers} continue
        lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      set layer [[$shape getTechLayer] getName]
      if {$layer in $layers} continue
      lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::delete_dbWireShapeItr $shapes
  odb::delete_dbShape $shape
  return $boxes
}

# routing layers from one to another, upward
proc route_layers {bottom top} {
  set tech [ord::get_db_tech]
  set low [[$tech findLayer $bottom] getRoutingLevel]
  set high [[$tech findLayer $top] getRoutingLevel]
  set names {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $low && $level <= $high} { lappend names [$layer getName] }
  }
  return $names
}

# Blockages over the die on each layer of a list, but for windows round the given shapes on it (a
# fifth of a micron wider than each shape all round), in bands between the windows' edges. Returns them.
proc block_layers {layers shapes} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set margin [$block micronsToDbu 0.2]
  set obstructions {}
  foreach name $layers {
    set windows {}
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ne $name} continue
      lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
    set edges [list [$die yMin] [$die yMax]]
    foreach window $windows {
      foreach y [list [lindex $window 1] [lindex $window 3]] {
        if {$y > [$die yMin] && $y < [$die yMax]} { lappend edges $y }
      }
    }
    set edges [lsort -integer -unique $edges]
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
      set cuts {}
      foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {$y0 < $top && $y1 > $bottom} { lappend cuts [list $x0 $x1] }
      }
      set left [$die xMin]
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut x0 x1
        if {$x0 > $left} {
          lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $name] $left $bottom $x0 $top]
        }
        set left [expr {max($left, $x1)}]
      }
      if {$left < [$die xMax]} {
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $name] $left $bottom [$die xMax] $top]
      }
    }
  }
  return $obstructions
}
