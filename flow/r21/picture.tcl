# Picture of a finished layout with its spare clusters marked, for openroad -gui with
# QT_QPA_PLATFORM=offscreen. A top reads the partition's abstract from BLOCK_LEFS.

# With -gui, openroad ends with status 0 whatever exit is given, and it stays open after an error,
# so a failure ends the process by a signal. The script runs itself under catch for the same reason.
proc fail {message} {
  puts "spares picture: FAIL, $message"
  flush stdout
  exec kill -TERM [pid]
}

if {![info exists ::picture_running]} {
  set ::picture_running 1
  if {[catch {source [info script]} message]} {
    fail $message
  }
  exit
}

foreach name {DEF IMAGE PLATFORM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(DEF)]} {
  fail "no DEF at $::env(DEF)"
}
if {![gui::enabled]} {
  fail "no GUI, run openroad with -gui"
}

set platform $::env(PLATFORM)
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_128x64.lef} {
  read_lef [file join $platform lef $lef]
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# spare cells by cluster
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c\d+)_} [$inst getName] -> cluster]} {
    set box [$inst getBBox]
    dict lappend boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set cells [llength [concat {*}[dict values $boxes]]]
if {$cells == 0} {
  fail "no spare cells (spare_cNN_KIND) in $::env(DEF)"
}

# spares in red
set highlighted [select -type Inst -name spare_c* -highlight 4]
gui::clear_selections
if {$highlighted != $cells} {
  fail "$highlighted spare cells highlighted of $cells"
}

# The whole die at the given width. The image needs -area in this mode, because the offscreen window
# has no size of its own.
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set width 1400
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
set pixel [expr {double([$die dx]) / $width}]

# A box and a label per cluster. The GUI draws a marker smaller than a few pixels as a cross, so
# every box stands 8 pixels clear of its cells. A label goes below its box where the die's top edge
# would cut it off.
set category [odb::dbMarkerCategory_createOrReplace $block spares]
set margin [expr {round(8 * $pixel)}]
set label_room [expr {16 * $pixel}]
dict for {cluster cell_boxes} $boxes {
  set left [expr {[tcl::mathfunc::min {*}[lmap box $cell_boxes { lindex $box 0 }]] - $margin}]
  set bottom [expr {[tcl::mathfunc::min {*}[lmap box $cell_boxes { lindex $box 1 }]] - $margin}]
  set right [expr {[tcl::mathfunc::max {*}[lmap box $cell_boxes { lindex $box 2 }]] + $margin}]
  set top [expr {[tcl::mathfunc::max {*}[lmap box $cell_boxes { lindex $box 3 }]] + $margin}]

  # The Tcl binding of dbMarker addShape takes no Rect, so the box is four lines.
  set marker [odb::dbMarker_create $category]
  foreach {x0 y0 x1 y1} [list $left $bottom $right $bottom $right $bottom $right $top \
                           $right $top $left $top $left $top $left $bottom] {
    odb::dbMarker_addShape $marker [odb::new_Line $x0 $y0 $x1 $y1]
  }

  set x [expr {($left + $right) / 2.0 / $dbu}]
  if {$top + $label_room < [$die yMax]} {
    add_label -position [list $x [expr {double($top) / $dbu}]] -anchor "bottom center" -color cyan -size 12 $cluster
  } else {
    add_label -position [list $x [expr {double($bottom) / $dbu}]] -anchor "top center" -color cyan -size 12 $cluster
  }
}
gui::select_marker_category spares

# Supply nets are hidden, since the grid would cover the cells. WIRE_LAYERS draws the signal wires
# of those layers instead, in grey under the marks, for a level whose cells are under a pixel at this
# width.
if {[info exists ::env(WIRE_LAYERS)] && $::env(WIRE_LAYERS) ne ""} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach layer $::env(WIRE_LAYERS) {
    if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} {
      fail "WIRE_LAYERS names $layer, which the technology lacks"
    }
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color "#606060"
  }
} else {
  gui::set_display_controls "Nets/*" visible false
}

file delete -force $::env(IMAGE)
save_image -width $width -area $area $::env(IMAGE)
if {![file exists $::env(IMAGE)] || [file size $::env(IMAGE)] == 0} {
  fail "no image at $::env(IMAGE)"
}
puts "spares picture: [dict size $boxes] clusters, $cells cells, $::env(IMAGE)"
