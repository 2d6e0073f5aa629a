# Hold cells on revision A's sequencer inputs, taken out or made smaller where setup needs it

# Slacks here are the flow's own on extracted wires, which on these paths read hold at FF up to
# 2.6 ps above sign-off and setup at SS up to 5 ps below it. A changed net is timed without its new
# wire until it is routed, so floor and aim stand a few ps clear of the release's 8 ps and 45 ps.
set trim_hold_floor 15.0
set trim_setup_aim 50.0
set trim_ports {prof_*}
set trim_endpoints {u_load_pipe_*.stage1_*/D}

proc buffer_like {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc stage_pins {inst} {
  set in ""
  set out ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} { set in $iterm }
    if {[$iterm isOutputSignal]} { set out $iterm }
  }
  list $in $out
}

# cells passed and ends reached, each with the cells above it
proc port_cone {net cone_name parents} {
  upvar 1 $cone_name cone
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[buffer_like $inst]} {
      set name [$inst getName]
      dict set cone cells $name [concat $parents [list $name]]
      set out [[lindex [stage_pins $inst] 1] getNet]
      if {$out ne "NULL"} { port_cone $out cone [concat $parents [list $name]] }
    } else {
      dict set cone ends "[$inst getName]/[[$iterm getMTerm] getName]" $parents
    }
  }
}

proc sequencer_cones {} {
  set cones {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $::trim_ports [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    set cone {cells {} ends {}}
    port_cone [$bterm getNet] cone {}
    dict set cones [$bterm getName] $cone
  }
  if {![dict size $cones]} { fail "hold trim: no input port matches $::trim_ports" }
  return $cones
}

proc timer_name {end} {
  set pin [get_pins -quiet $end]
  if {[llength $pin] != 1} { fail "hold trim: $end is no single pin of the timer" }
  get_full_name $pin
}

# setup at SS and hold at FF of each end, in ps
proc end_slacks {ends} {
  set names {}
  foreach end $ends { dict set names [timer_name $end] $end }
  set found {}
  foreach {side scene label} {max slow setup min fast hold} {
    with_output_to_variable text {
      report_checks -path_delay $side -corner $scene -to [get_pins $ends] -group_path_count [llength $ends] \
        -endpoint_path_count 1 -format end -digits 3
    }
    set rows [regexp -all -inline -line {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)} $text]
    foreach {match pin slack} $rows {
      if {[dict exists $names $pin]} { dict set found [dict get $names $pin] $label $slack }
    }
  }
  foreach end $ends {
    if {![dict exists $found $end setup] || ![dict exists $found $end hold]} {
      fail "hold trim: no setup or hold path ends at [timer_name $end]"
    }
  }
  return $found
}

# smaller hold cells that fit in the cell's own place, largest first
proc smaller_hold_cells {inst} {
  set master [$inst getMaster]
  set found {}
  foreach name $::hold_cells {
    set other [[ord::get_db] findMaster $name]
    if {$other eq "NULL"} { fail "hold trim: no master $name" }
    if {[$other getHeight] == [$master getHeight] && [$other getWidth] < [$master getWidth]} {
      lappend found [list [$other getWidth] $name]
    }
  }
  lmap entry [lsort -integer -decreasing -index 0 $found] { lindex $entry 1 }
}

# A cell tried without keeps its place and nets, and only pins move, so that no wire is lost when
# the trial is undone.
proc bypass {inst} {
  lassign [stage_pins $inst] in out
  set driver [$in getNet]
  set loads {}
  foreach iterm [[$out getNet] getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  $in disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driver
  }
  list $in $driver $out $loads
}

proc restore {bypassed} {
  lassign $bypassed in driver out loads
  set net [$out getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $in connect $driver
}

# nets whose pins the change moves
proc apply_change {name cell} {
  set inst [[ord::get_db_block] findInst $name]
  lassign [stage_pins $inst] in out
  if {$cell ne "removed"} {
    set box [$inst getBBox]
    set origin [$inst getLocation]
    if {![replace_cell $name $cell]} { fail "hold trim: $name cannot take $cell" }
    set new [$inst getBBox]
    if {[$inst getLocation] ne $origin || [$new xMax] > [$box xMax] || [$new yMax] > [$box yMax]} {
      fail "hold trim: $cell leaves the place of $name"
    }
    return [list [[$in getNet] getName] [[$out getNet] getName]]
  }
  lassign [bypass $inst] in driver out
  set net [$out getNet]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} { fail "hold trim: [$net getName] still has pins" }
  lappend ::trim_nets_removed [$net getName]
  odb::dbNet_destroy $net
  list [$driver getName]
}

proc trim_hold_buffers {} {
  global stage_dir design trim_hold_floor trim_setup_aim
  read_extracted
  set spef [file join $stage_dir $design.spef]
  set block [ord::get_db_block]

  # ends behind the ports
  set cones [sequencer_cones]
  set ends {}
  set port_of {}
  dict for {port cone} $cones {
    dict for {end parents} [dict get $cone ends] {
      if {![string match $::trim_endpoints $end]} continue
      lappend ends $end
      dict set port_of $end $port
    }
  }
  if {![llength $ends]} { fail "hold trim: no end matches $::trim_endpoints behind $::trim_ports" }
  set start [end_slacks $ends]

  set changes {}
  set removed {}
  set nets {}
  set ::trim_nets_removed {}
  for {set step 1} {$step <= 100} {incr step} {
    set slacks [end_slacks $ends]
    set worst ""
    foreach end $ends {
      set setup [dict get $slacks $end setup]
      if {$setup < $trim_setup_aim && ($worst eq "" || $setup < [dict get $slacks $worst setup])} { set worst $end }
    }
    if {$worst eq ""} break

    # each hold cell above the worst end, tried smaller and without
    set cone [dict get $cones [dict get $port_of $worst]]
    set siblings [lmap end $ends { if {[dict get $port_of $end] ne [dict get $port_of $worst]} continue; set end }]
    set options {}
    foreach name [dict get $cone ends $worst] {
      if {$name in $removed} continue
      set inst [$block findInst $name]
      set old_cell [[$inst getMaster] getName]
      # port buffers stay
      if {$old_cell ni $::hold_cells || [string match input* $name] || [$inst isDoNotTouch]} continue
      set below {}
      set foreign 0
      dict for {end parents} [dict get $cone ends] {
        if {$name ni $parents} continue
        if {[string match $::trim_endpoints $end]} { lappend below $end } else { set foreign 1 }
      }
      if {$foreign} continue
      foreach cell [concat [smaller_hold_cells $inst] removed] {
        if {$cell eq "removed"} {
          set bypassed [bypass $inst]
        } elseif {![replace_cell $name $cell]} {
          continue
        }
        set trial [end_slacks $siblings]
        if {$cell eq "removed"} {
          restore $bypassed
        } elseif {![replace_cell $name $old_cell]} {
          fail "hold trim: $name cannot go back to $old_cell"
        }
        # a sibling may lose a fraction of a ps to its driver's new load
        set sound 1
        foreach end $siblings {
          if {[dict get $trial $end hold] < min($trim_hold_floor, [dict get $slacks $end hold])} { set sound 0 }
          if {[dict get $trial $end setup] < min($trim_setup_aim, [dict get $slacks $end setup]) - 0.5} { set sound 0 }
        }
        if {!$sound} continue
        set reach [expr {[dict get $trial $worst setup] >= $trim_setup_aim ? 0 : 1}]
        set loss [expr {[dict get $slacks $worst hold] - [dict get $trial $worst hold]}]
        set gain [expr {[dict get $trial $worst setup] - [dict get $slacks $worst setup]}]
        set kind [expr {$cell eq "removed"}]
        lappend options [list $reach [llength $below] $kind $loss $gain $name $old_cell $cell $below]
      }
    }
    # the trials' nets back to their extracted parasitics
    foreach scene {slow fast} { read_spef -corner $scene $spef }
    if {![llength $options]} {
      fail [format "hold trim: %s stays at %.1f ps of setup, and no hold cell above it can change within the hold floor" \
        [timer_name $worst] [dict get $slacks $worst setup]]
    }

    # Within reach of the aim, the change nearest the end wins, a smaller cell before a removal, then
    # the one that keeps most hold. Out of reach, the largest gain wins and the next step goes on.
    set reaching [lsearch -all -inline -index 0 $options 0]
    if {[llength $reaching]} {
      set ranked [lsort -integer -index 2 [lsort -real -index 3 [lsort -index 5 $reaching]]]
      set choice [lindex [lsort -integer -index 1 $ranked] 0]
    } else {
      set choice [lindex [lsort -real -decreasing -index 4 $options] 0]
    }
    lassign $choice reach count kind loss gain name old_cell cell below
    lappend nets {*}[apply_change $name $cell]
    if {$cell eq "removed"} { lappend removed $name }
    lappend changes [list $name $old_cell $cell $worst $below]
    puts [format "hold trim: %s %s -> %s for %s (setup %.1f ps, +%.1f ps)" $name $old_cell $cell [timer_name $worst] \
      [dict get $slacks $worst setup] $gain]
  }
  if {$worst ne ""} { fail "hold trim: still under the setup aim after $step steps" }

  # wires of the changed nets that still stand
  set nets [lmap name [lsort -unique $nets] { if {[$block findNet $name] eq "NULL"} continue; set name }]
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }

  # ends below a change, before and after
  set final [end_slacks $ends]
  set touched [lsort -unique [concat {*}[lmap change $changes { lindex $change 4 }]]]
  foreach end $touched {
    if {[dict get $final $end hold] < min($trim_hold_floor, [dict get $start $end hold])} {
      fail [format "hold trim: %s ends at %.1f ps of hold" [timer_name $end] [dict get $final $end hold]]
    }
  }
  set worst_setup [tcl::mathfunc::min {*}[lmap end $ends { dict get $final $end setup }]]
  set file [open [file join $stage_dir hold_trim.rpt] w]
  puts $file "Hold cells on the sequencer inputs, trimmed to $trim_setup_aim ps of setup at SS,\
    keeping $trim_hold_floor ps of hold at FF"
  puts $file "Slacks are the flow's, in ps on extracted wires. After the trim the changed nets\
    are timed without their new wires."
  puts $file ""
  puts $file [format "%-12s %-22s %-22s %s" instance "old cell" "new cell" "end that called for it"]
  foreach change $changes {
    lassign $change name old_cell cell worst
    puts $file [format "%-12s %-22s %-22s %s" $name $old_cell $cell [timer_name $worst]]
  }
  puts $file ""
  puts $file [format "%-42s %12s %12s %12s %12s  %s" end "setup before" "setup after" "hold before" "hold after" \
    "changed cells above"]
  foreach end $touched {
    set above [lmap change $changes { if {$end ni [lindex $change 4]} continue; lindex $change 0 }]
    puts $file [format "%-42s %12.1f %12.1f %12.1f %12.1f  %s" [timer_name $end] [dict get $start $end setup] \
      [dict get $final $end setup] [dict get $start $end hold] [dict get $final $end hold] [join $above " "]]
  }
  puts $file ""
  puts $file [format "%d changes, %d of them removals; worst setup %.1f ps over %d ends" \
    [llength $changes] [llength $removed] $worst_setup [llength $ends]]
  puts $file "nets to route: [join $nets { }]"
  puts $file "nets taken out with their cells: [join $::trim_nets_removed { }]"
  close $file
  puts [format "hold trim: %d changes, %d nets to route again, worst setup %.1f ps over %d ends" \
    [llength $changes] [llength $nets] $worst_setup [llength $ends]]
  return $nets
}
