# Picture of the metal change on a finished layout, for openroad -gui with QT_QPA_PLATFORM=offscreen

# openroad -gui exits with 0 whatever the script asks and hangs on an error, so fail kills the
# process, and the script runs itself under catch to reach fail from any error.
proc fail {message} {
  puts "eco picture: FAIL, $message"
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

foreach name {DEF USED IMAGE PLATFORM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {DEF USED} {
  if {![file exists $::env($name)]} {
    fail "no file at $::env($name)"
  }
}
if {![gui::enabled]} {
  fail "no GUI, run openroad with -gui"
}

set platform $::env(PLATFORM)
# new nets of the change: r22_* unless NET_PREFIX names a later release's
set prefix [expr {[info exists ::env(NET_PREFIX)] && $::env(NET_PREFIX) ne "" ? $::env(NET_PREFIX) : "r22"}]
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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# used spares and the nets on their pins
package require csv
set file [open $::env(USED)]
set header [gets $file]
if {[lrange [csv::split $header] 0 3] ne {instance cell pin net}} {
  fail "$::env(USED) starts with '$header', not instance,cell,pin,net"
}
set used {}
set edited {}
while {[gets $file line] >= 0} {
  lassign [csv::split $line] instance cell pin net
  if {$net eq ""} {
    fail "no net in line '$line' of $::env(USED)"
  }
  dict set used $instance $cell
  dict set edited $net 1
}
close $file
if {![dict size $used]} {
  fail "no used spares in $::env(USED)"
}

# spare cells by cluster, and the kinds used in each
set boxes {}
set kinds {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c\d+)_(\w+)$} [$inst getName] -> cluster kind]} {
    set box [$inst getBBox]
    dict lappend boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $used [$inst getName]]} {
      dict lappend kinds $cluster $kind
    }
  }
}
dict for {instance cell} $used {
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
    fail "no $cell named $instance in $::env(DEF)"
  }
  if {![regexp {^spare_c\d+_\w+$} $instance]} {
    fail "$instance is not a spare cell"
  }
}

# Used spares in red and the edited nets that were there before in cyan. Every edited net must have
# wires, since the change is made in metal.
foreach instance [dict keys $used] {
  if {[select -type Inst -name $instance -highlight 4] != 1} {
    fail "$instance not highlighted"
  }
}
set new_nets 0
foreach name [dict keys $edited] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net named $name in $::env(DEF)"
  }
  if {[$net getWire] eq "NULL"} {
    fail "edited net $name has no wires"
  }
  if {[string match ${prefix}_* $name]} {
    incr new_nets
  } elseif {[select -type Net -name $name -highlight 2] != 1} {
    fail "edited net $name not highlighted"
  }
}
gui::clear_selections
if {!$new_nets} {
  fail "no new net (${prefix}_*) among the edited nets"
}

# The frame is the die, or with MARGIN the cells on the new nets and that many microns around them.
set die [$block getDieArea]
set frame [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {[info exists ::env(MARGIN)] && $::env(MARGIN) ne ""} {
  set xs {}
  set ys {}
  foreach name [dict keys $edited ${prefix}_*] {
    foreach iterm [[$block findNet $name] getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set margin [expr {round($::env(MARGIN) * $dbu)}]
  set frame [list [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}] \
    [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin)}] \
    [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}] \
    [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]]
}
lassign $frame frame_left frame_bottom frame_right frame_top
set width 800
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
set pixel [expr {double($frame_right - $frame_left) / $width}]

# A box per cluster. The GUI draws a marker smaller than a few pixels as a cross, so every box stands
# 8 pixels clear of its cells.
set category [odb::dbMarkerCategory_createOrReplace $block spares]
set margin [expr {round(8 * $pixel)}]
set cluster_boxes {}
dict for {cluster cell_boxes} $boxes {
  set left [expr {[tcl::mathfunc::min {*}[lmap box $cell_boxes { lindex $box 0 }]] - $margin}]
  set bottom [expr {[tcl::mathfunc::min {*}[lmap box $cell_boxes { lindex $box 1 }]] - $margin}]
  set right [expr {[tcl::mathfunc::max {*}[lmap box $cell_boxes { lindex $box 2 }]] + $margin}]
  set top [expr {[tcl::mathfunc::max {*}[lmap box $cell_boxes { lindex $box 3 }]] + $margin}]
  dict set cluster_boxes $cluster [list $left $bottom $right $top]

  # The Tcl binding of dbMarker addShape takes no Rect, so the box is four lines.
  set marker [odb::dbMarker_create $category]
  foreach {x0 y0 x1 y1} [list $left $bottom $right $bottom $right $bottom $right $top \
                           $right $top $left $top $left $top $left $bottom] {
    odb::dbMarker_addShape $marker [odb::new_Line $x0 $y0 $x1 $y1]
  }
}

# A label with its kinds over each used cluster, or under it where the space above is taken or cut
# off by the frame, and moved sideways to stay in the frame. The text's extent is an estimate from
# its size in points.
set labels {}
proc free {rect} {
  lassign $rect left bottom right top
  if {$left < $::frame_left || $right > $::frame_right || $bottom < $::frame_bottom || $top > $::frame_top} {
    return 0
  }
  foreach other $::labels {
    lassign $other other_left other_bottom other_right other_top
    if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
      return 0
    }
  }
  return 1
}

set size 13
foreach cluster [lsort [dict keys $kinds]] {
  lassign [dict get $cluster_boxes $cluster] left bottom right top
  set text "$cluster [join [lsort [dict get $kinds $cluster]]]"
  set half_width [expr {0.4 * $size * [string length $text] * $pixel}]
  set height [expr {1.6 * $size * $pixel}]
  set x [expr {min(max(($left + $right) / 2.0, $frame_left + $half_width), $frame_right - $half_width)}]
  set above [list [expr {$x - $half_width}] $top [expr {$x + $half_width}] [expr {$top + $height}]]
  if {[free $above]} {
    lappend labels $above
    add_label -position [list [expr {$x / $dbu}] [expr {double($top) / $dbu}]] -anchor "bottom center" \
      -color white -size $size $text
  } else {
    lappend labels [list [expr {$x - $half_width}] [expr {$bottom - $height}] [expr {$x + $half_width}] $bottom]
    add_label -position [list [expr {$x / $dbu}] [expr {double($bottom) / $dbu}]] -anchor "top center" \
      -color white -size $size $text
  }
}
gui::select_marker_category spares

# The new nets are selected rather than highlighted, because the GUI draws a selection opaque and a
# highlight group only half so.
foreach name [dict keys $edited r22_*] {
  if {[select -type Net -name $name] != 1} {
    fail "new net $name not selected"
  }
}

# Signal and supply wires are hidden, so that the edited nets stand out over the cells.
gui::set_display_controls "Nets/*" visible false

set area [lmap value $frame { expr {$value / double($dbu)} }]
file delete -force $::env(IMAGE)
save_image -width $width -area $area $::env(IMAGE)
if {![file exists $::env(IMAGE)] || [file size $::env(IMAGE)] == 0} {
  fail "no image at $::env(IMAGE)"
}
puts "eco picture: [dict size $used] used spares in [dict size $kinds] clusters, [dict size $edited] edited nets\
  ($new_nets new), frame $area um, $::env(IMAGE)"
