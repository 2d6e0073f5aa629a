# Abstract of a routed level: LEF, and one corner's Liberty, one corner to a session

source [file join [file dirname [info script]] common.tcl]

# With several corners loaded, every view would get the slow corner's clock-to-output.
set corner $::env(CORNER)
load_stage finish
read_timing_views $corner
read_spef [file join $build_dir finish $design.spef]

# The model must not count the constraints' driving cell into its arcs (about 25 ps at the clock
# port), since the level above drives the pins itself. The top's constraints set the driving cell
# whatever port_drivers says, so the command does nothing in this session.
set ::port_drivers 0
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set lib [file join $stage_dir ${design}_[string tolower $corner].lib]
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $lib

# rectangles that tile the die, one for each band between the outline's corners, merged upward
proc die_rectangles {} {
  set points {}
  foreach point [[[ord::get_db_block] getDieAreaPolygon] getPoints] {
    if {$point ne [lindex $points end]} { lappend points $point }
  }
  set edges {}
  set heights {}
  foreach start $points end [concat [lrange $points 1 end] [list [lindex $points 0]]] {
    lassign $start x0 y0
    lassign $end x1 y1
    lappend heights $y0
    if {$x0 == $x1 && $y0 != $y1} {
      lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    }
  }
  set heights [lsort -integer -unique $heights]
  set rectangles {}
  foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings {}
    foreach edge $edges {
      lassign $edge x low high
      if {$low < $middle && $middle < $high} { lappend crossings $x }
    }
    foreach {left right} [lsort -integer $crossings] {
      set below [lindex [lsearch -all -exact -index 0 $rectangles [list $left $right]] end]
      if {$below ne "" && [lindex $rectangles $below 2] == $bottom} {
        lset rectangles $below 2 $top
      } else {
        lappend rectangles [list [list $left $right] $bottom $top]
      }
    }
  }
  return [lmap rectangle $rectangles {
    lassign $rectangle span bottom top
    list [microns [lindex $span 0]] [microns $bottom] [microns [lindex $span 1]] [microns $top]
  }]
}

proc lef_number {value} {
  string trimright [string trimright [format %.3f $value] 0] .
}

# The writer blocks the whole bounding box on every layer where the die is not a rectangle. That
# would close the top's notch, whose edges carry the DAC pins, and the layers above the top's M7
# that are the chip's. The obstructions are cut back to the die and to the level's own layers.
proc trim_obstructions {lef} {
  global top_layer
  set tech [ord::get_db_tech]
  set highest [[$tech findLayer $top_layer] getNumber]
  set box [[ord::get_db_block] getDieArea]
  set box_numbers [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { lef_number [microns $dbu] }]
  set die_lines [lmap rectangle [die_rectangles] {
    format "     RECT  %s ;" [join [lmap value $rectangle { lef_number $value }]]
  }]

  set file [open $lef]
  set lines [split [read -nonewline $file] \n]
  close $file
  set kept {}
  set in_obstructions 0
  set dropped 0
  foreach line $lines {
    if {[string match "  OBS*" $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [string match "  END*" $line]} {
      set in_obstructions 0
      set dropped 0
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set dropped [expr {[[$tech findLayer $layer] getNumber] > $highest}]
    } elseif {$in_obstructions && [regexp {^\s*RECT\s+(.*\S)\s*;} $line -> numbers]} {
      if {!$dropped && [lmap value $numbers { lef_number $value }] eq $box_numbers} {
        lappend kept {*}$die_lines
        continue
      }
    }
    if {!$dropped} { lappend kept $line }
  }
  if {$kept ne $lines} {
    set file [open $lef w]
    puts $file [join $kept \n]
    close $file
  }
}

if {$corner eq "SS"} {
  set lef [file join $stage_dir $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  trim_obstructions $lef
}
