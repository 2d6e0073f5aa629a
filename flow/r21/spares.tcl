# Spare clusters: tiles over the level's registers, and one cluster of tied cells in each

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# {name x y} of each of the level's own registers, at its centre in dbu
proc level_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lappend registers [list [$inst getName] {*}[inst_centre $inst]]
  }
  if {![llength $registers]} { fail "no registers to place spares by" }
  return $registers
}

# {x0 y0 width height columns rows} of the tile grid, in dbu
proc spare_tiles {} {
  global spare_tile_grid spare_tile_size
  set block [ord::get_db_block]
  if {[info exists spare_tile_grid]} {
    set core [$block getCoreArea]
    lassign $spare_tile_grid columns rows
    return [list [$core xMin] [$core yMin] [expr {double([$core dx]) / $columns}] \
      [expr {double([$core dy]) / $rows}] $columns $rows]
  }
  set die [$block getDieArea]
  lassign $spare_tile_size width height
  set width [dbu $width]
  set height [dbu $height]
  list 0 0 $width $height [expr {int(ceil(double([$die xMax]) / $width))}] \
    [expr {int(ceil(double([$die yMax]) / $height))}]
}

proc in_keepout {x y} {
  global spare_keepout
  if {![info exists spare_keepout]} { return 0 }
  lassign [lmap value $spare_keepout { dbu $value }] left bottom right top
  expr {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top}
}

# One cluster for each tile with registers, at their mean, numbered by tile row and then column from
# the south-west. Each is a dict: name, column, row, x, y (dbu), registers, moved.
proc plan_clusters {registers} {
  global spare_keepout
  lassign [spare_tiles] x0 y0 width height columns rows
  set tiles {}
  foreach register $registers {
    lassign $register name x y
    set column [expr {min($columns - 1, max(0, int(floor(($x - $x0) / $width))))}]
    set row [expr {min($rows - 1, max(0, int(floor(($y - $y0) / $height))))}]
    dict lappend tiles [list $row $column] [list $x $y]
  }

  set clusters {}
  set index 0
  foreach tile [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $tiles]]] {
    lassign $tile row column
    set points [dict get $tiles $tile]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      lassign $point x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $points]}]
    set y [expr {$sum_y / [llength $points]}]
    set moved 0
    if {[in_keepout $x $y]} {
      set x [dbu [lindex $spare_keepout 0]]
      set moved 1
    }
    lappend clusters [dict create name [format c%02d $index] column $column row $row x $x y $y \
      registers [llength $points] moved $moved]
    incr index
  }
  return $clusters
}

# The legalizer keeps every cell out of a region that it is not a member of, and the tops' pipeline
# registers stand in regions, so a cluster joins the nearest region within reach of its point.
proc region_near {x y} {
  global spare_region_reach
  set nearest NULL
  set best [dbu $spare_region_reach]
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
      set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
      if {hypot($dx, $dy) <= $best} {
        set nearest $region
        set best [expr {hypot($dx, $dy)}]
      }
    }
  }
  return $nearest
}

# The cluster's cells and tie nets, every input on its tie net and every output open. The cells
# start with their centres on the cluster's point and are left to the legalizer.
proc add_cluster {cluster} {
  global spare_mix
  set block [ord::get_db_block]
  set name [dict get $cluster name]
  foreach tie {lo hi} {
    if {[$block findNet spare_${name}_$tie] ne "NULL"} { fail "net spare_${name}_$tie already exists" }
    make_net spare_${name}_$tie
  }

  set region [region_near [dict get $cluster x] [dict get $cluster y]]
  set cells {}
  foreach {kind cell tie} $spare_mix {
    set inst_name spare_${name}_$kind
    if {[$block findInst $inst_name] ne "NULL"} { fail "instance $inst_name already exists" }
    make_instance $inst_name $cell
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { fail "no instance $inst_name of $cell" }

    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      set net ""
      switch -glob [$mterm getIoType],$kind {
        INPUT,* { set net spare_${name}_$tie }
        OUTPUT,tiehi { set net spare_${name}_hi }
        OUTPUT,tielo { set net spare_${name}_lo }
      }
      if {$net ne "" && ![connect_pin $net $inst_name/$pin]} { fail "cannot connect $inst_name/$pin" }
    }

    set master [$inst getMaster]
    $inst setLocation [expr {round([dict get $cluster x] - [$master getWidth] / 2.0)}] \
      [expr {round([dict get $cluster y] - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    if {$region ne "NULL"} { $region addInst $inst }
    lappend cells $inst
  }
  return $cells
}

# Only the spares move. Every other instance is locked while the legalizer runs, gets its own status
# back after, and must stand where and as it stood.
proc place_spares {spares} {
  global spare_keepout stage_dir
  set block [ord::get_db_block]
  set new {}
  foreach inst $spares { dict set new [$inst getName] 1 }

  set before {}
  foreach inst [$block getInsts] {
    if {[dict exists $new [$inst getName]]} continue
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] \
      [$inst getPlacementStatus]]
    if {[$inst isPlaced]} { $inst setPlacementStatus LOCKED }
  }

  # The legalizer would take the free sites inside the keep-out box as readily as any, so a
  # placement blockage holds the box while it runs.
  set blockage ""
  if {[info exists spare_keepout]} {
    set blockage [odb::dbBlockage_create $block {*}[lmap value $spare_keepout { dbu $value }]]
  }
  detailed_placement
  if {$blockage ne ""} { odb::dbBlockage_destroy $blockage }

  set changed {}
  dict for {name state} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend changed "$name removed"
      continue
    }
    $inst setPlacementStatus [lindex $state 4]
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
    if {$now ne $state} { lappend changed "$name from $state to $now" }
  }
  if {[llength $changed]} {
    foreach line [lrange $changed 0 9] { puts "moved or changed: $line" }
    fail "[llength $changed] existing instances moved or changed in the spares' legalization"
  }
  check_placement -verbose -report_file_name [file join $stage_dir placement.rpt]

  if {[info exists spare_keepout]} {
    lassign [lmap value $spare_keepout { dbu $value }] left bottom right top
    set inside 0
    foreach inst $spares {
      set box [$inst getBBox]
      if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
        puts "spare in the keep-out box: [$inst getName]"
        incr inside
      }
    }
    if {$inside} { fail "$inside spares overlap the keep-out box $spare_keepout" }
  }
}

# spare instances of the level, by cluster
proc spare_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(c\d+)_} [$inst getName] match cluster]} { dict lappend cells $cluster $inst }
  }
  return $cells
}

# Distance from every register to the farthest cell of its nearest cluster, in um. Returns the
# worst, its register and cluster, and for each cluster the farthest register that it serves.
proc cluster_reach {registers} {
  set cells {}
  dict for {name insts} [spare_cells] {
    dict set cells $name [lmap inst $insts { inst_centre $inst }]
  }

  set worst {0.0 "" ""}
  set served {}
  foreach register $registers {
    lassign $register register_name x y
    set nearest ""
    dict for {name points} $cells {
      set far 0.0
      foreach point $points {
        lassign $point cell_x cell_y
        set far [expr {max($far, hypot($cell_x - $x, $cell_y - $y))}]
      }
      if {$nearest eq "" || $far < [lindex $nearest 0]} { set nearest [list $far $name] }
    }
    lassign $nearest far name
    set far [microns $far]
    if {![dict exists $served $name] || $far > [dict get $served $name]} { dict set served $name $far }
    if {$far > [lindex $worst 0]} { set worst [list $far $register_name $name] }
  }
  list {*}$worst $served
}

# spares.txt: each spare with its cell, place (lower left, um) and cluster. clusters.txt: each
# cluster's tile, point, cell count, box and farthest register, then the worst distance.
proc write_spare_reports {clusters registers} {
  global stage_dir
  lassign [cluster_reach $registers] worst worst_register worst_cluster served
  set cells [spare_cells]

  set spares [open [file join $stage_dir spares.txt] w]
  set summary [open [file join $stage_dir clusters.txt] w]
  puts $spares "instance cell x_um y_um cluster"
  puts $summary "cluster tile_column tile_row registers point_x_um point_y_um moved region cells box_um farthest_register_um"
  set total 0
  foreach cluster $clusters {
    set name [dict get $cluster name]
    if {![dict exists $cells $name]} { fail "cluster $name has no cells" }
    set insts [dict get $cells $name]
    set region -
    if {[[lindex $insts 0] getRegion] ne "NULL"} { set region [[[lindex $insts 0] getRegion] getName] }
    set xs {}
    set ys {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      puts $spares [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] $name]
      set bbox [$inst getBBox]
      lappend xs [$bbox xMin] [$bbox xMax]
      lappend ys [$bbox yMin] [$bbox yMax]
    }
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    set count [llength $insts]
    incr total $count
    puts $summary [format "%s %d %d %d %.3f %.3f %d %s %d %s %.1f" $name [dict get $cluster column] [dict get $cluster row] \
      [dict get $cluster registers] [microns [dict get $cluster x]] [microns [dict get $cluster y]] \
      [dict get $cluster moved] $region $count [join [lmap value $box { format %.3f [microns $value] }] ,] \
      [expr {[dict exists $served $name] ? [dict get $served $name] : 0.0}]]
  }
  set line [format "%d clusters, %d spare cells, %d registers, worst register to cluster %.1f um (%s to %s)" \
    [llength $clusters] $total [llength $registers] $worst $worst_register $worst_cluster]
  puts $summary $line
  close $spares
  close $summary
  puts "spares: $line"
}
