# Clock balance across the levels: each hardened block's clock pins moved until the mean arrival at
# its registers meets that of the level's own registers, at the slow and the fast corner

source [file join scripts register_arrival.tcl]

# a block's own tree, from its pin to the mean of its registers, as the block's flow measured it
proc read_block_insertion {} {
  global blocks build_dir block_insertion
  set block_insertion {}
  foreach block $blocks {
    foreach {corner scene} {ss slow ff fast} {
      set path [file join [file dirname $build_dir] $block insertion insertion_$corner.txt]
      if {![file exists $path]} { fail "no insertion figures of $block at $path" }
      set file [open $path]
      foreach {clock mean count} [read $file] { dict set block_insertion $block $scene $clock $mean }
      close $file
    }
  }
}

proc pin_arrival {pin_name scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 [get_pins $pin_name] }
  foreach line [split $text "\n"] {
    if {[scan $line "(%s ^) r %f:%f" clock early late] == 3} { return [expr {($early + $late) / 2.0}] }
  }
  fail "no rising clock arrival at $pin_name"
}

# offsets of a block's registers from the level's own, {slow fast}, and the larger of the two
proc block_offsets {inst clock top_means} {
  global block_insertion
  set block [[$inst getMaster] getName]
  set offsets {}
  foreach scene {slow fast} {
    lappend offsets [expr {[pin_arrival "[$inst getName]/$clock" $scene] \
      + [dict get $block_insertion $block $scene $clock] - [dict get $top_means $scene]}]
  }
  return $offsets
}

# the larger distance of the two corners' offsets from their aims
proc worst {offsets aims} {
  tcl::mathfunc::max {*}[lmap offset $offsets aim $aims { expr {abs($offset - $aim)} }]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the buffer that drives the pin, where the balance put one there
proc balance_buffer_at {inst clock} {
  set driver [driver_of [[$inst findITerm $clock] getNet]]
  if {$driver ne "" && [string match clkbal_* [[$driver getInst] getName]]} { return [$driver getInst] }
  return ""
}

# The tree's buffers above a pin, nearest first, up to the clock port: the balance buffer that
# drives the pin, if any, is not one of them.
proc tree_buffers_above {inst clock} {
  set net [[$inst findITerm $clock] getNet]
  set buffer [balance_buffer_at $inst $clock]
  if {$buffer ne ""} { set net [[$buffer findITerm A] getNet] }
  set buffers {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]] || [string match clkbal_* [$cell getName]]} break
    lappend buffers $cell
    set net [[$cell findITerm A] getNet]
    if {$net eq "NULL"} break
  }
  return $buffers
}

# whether a buffer drives only blocks' pins and balance buffers, so that the level's own registers
# keep their clock whatever cell it takes
proc clocks_blocks_only {buffer} {
  global blocks
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[[$load getMaster] getName] ni $blocks && ![string match clkbal_* [$load getName]]} { return 0 }
  }
  return 1
}

# Whether a tree buffer's only load is a block's clock pin, within a balance buffer's reach of it.
# Such a buffer does the work of a balance buffer, so on the routed database it may take the same
# cells: the feeder cells alone left u_channel_3 of revision B 10.2 ps early, where its leaf's BUFx8
# was already the slowest of them (r21). Further away a small cell brings the pin the slew that left
# BUFx2 out (55 ps from a BUFx3 over 56 um in revision A, r21). Offered in the earlier passes too,
# these cells changed their choices, and in revision A the buffers that the first ECO pass then put
# in and took out came back from routing up to 18 ps from their reading (r21).
set balance_pin_reach 10.0
proc drives_only {buffer inst clock} {
  global balance_pin_reach
  set pin [$inst findITerm $clock]
  set loads {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1 || [lindex $loads 0] ne $pin} { return 0 }
  lassign [$pin getAvgXY] found x y
  lassign [$buffer getLocation] bx by
  expr {[microns [expr {abs($x - $bx) + abs($y - $by)}]] <= $balance_pin_reach}
}

# The net one buffer up the tree from a net, where the net's driver is a plain buffer of the
# tree, so that a load may take the clock a stage earlier.
proc net_above {net} {
  set driver [driver_of $net]
  if {$driver eq ""} { return "" }
  set cell [$driver getInst]
  if {![string match BUF* [[$cell getMaster] getName]] || [string match clkbal_* [$cell getName]]} { return "" }
  set input [[$cell findITerm A] getNet]
  if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} { return "" }
  return $input
}

# A tree buffer whose only load moved up the tree is left driving nothing, and goes.
proc remove_idle_buffer {net} {
  if {[llength [$net getITerms]] != 1} return
  set driver [driver_of $net]
  if {$driver eq ""} return
  set cell [$driver getInst]
  puts "balance: [$cell getName] drives nothing after a move and is removed"
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
}

# One change at a pin: {add CELL PLACE} puts a buffer on the pin's net, at the pin, beside the
# net's driver or at {x y}; {remove} takes out the balance buffer that drives the pin and
# {resize CELL} gives it another cell; {move NET} moves the pin to another clock net; {feeder
# CELL NAME} gives the tree buffer NAME above the pin another cell. Returns the change that undoes
# it. A change that is kept (final 1) is legalized at once and its buffer fixed in place, since a
# buffer that later legalization moves away from its pin would change the pin's arrival after it
# was judged. Placement estimates are renewed only where the wires are not yet extracted.
proc change_pin {inst clock change estimate final} {
  set iterm [$inst findITerm $clock]
  lassign $change kind argument place
  switch $kind {
    add {
      if {$place eq "pin"} {
        lassign [$iterm getAvgXY] found x y
        set location [list [microns $x] [microns $y]]
      } elseif {$place eq "driver"} {
        lassign [[[driver_of [$iterm getNet]] getInst] getLocation] x y
        set location [list [microns $x] [microns $y]]
      } else {
        set location $place
      }
      insert_buffer -buffer_cell $argument -load_pins [list "[$inst getName]/$clock"] \
        -location $location -buffer_name clkbal_[$inst getName]_$clock
      [$iterm getNet] setSigType CLOCK
      set buffer [balance_buffer_at $inst $clock]
      set_dont_touch [get_cells [$buffer getName]]
      if {$final} {
        detailed_placement
        $buffer setPlacementStatus FIRM
      }
      set undo {remove}
    }
    remove {
      set buffer [balance_buffer_at $inst $clock]
      lassign [$buffer getLocation] x y
      set undo [list add [[$buffer getMaster] getName] [list [microns $x] [microns $y]]]
      unset_dont_touch [get_cells [$buffer getName]]
      $buffer setPlacementStatus PLACED
      remove_buffers [list [$buffer getName]]
    }
    resize {
      set buffer [balance_buffer_at $inst $clock]
      set undo [list resize [[$buffer getMaster] getName]]
      unset_dont_touch [get_cells [$buffer getName]]
      $buffer swapMaster [[ord::get_db] findMaster $argument]
      set_dont_touch [get_cells [$buffer getName]]
      if {$final} {
        $buffer setPlacementStatus PLACED
        detailed_placement
        $buffer setPlacementStatus FIRM
      }
    }
    move {
      set undo [list move [$iterm getNet]]
      $iterm disconnect
      $iterm connect $argument
    }
    feeder {
      set buffer [[ord::get_db_block] findInst $place]
      set undo [list feeder [[$buffer getMaster] getName] $place]
      set status [$buffer getPlacementStatus]
      $buffer swapMaster [[ord::get_db] findMaster $argument]
      if {$final} {
        $buffer setPlacementStatus PLACED
        detailed_placement
        $buffer setPlacementStatus $status
      }
    }
  }
  if {$estimate} { estimate_parasitics -placement }
  return $undo
}

proc apply_changes {inst clock changes estimate final} {
  set undo {}
  foreach change $changes {
    set undo [linsert $undo 0 [change_pin $inst $clock $change $estimate $final]]
  }
  return $undo
}

# mean arrival at the level's own registers, {slow MEAN fast MEAN}
proc own_means {clock block_names} {
  set means {}
  foreach scene {slow fast} {
    set own {}
    foreach {name arrival} [register_arrivals $clock $scene] {
      if {[lindex [split $name /] 0] ni $block_names} { lappend own $name $arrival }
    }
    dict set means $scene [lindex [mean_arrival $own] 0]
  }
  return $means
}

# changes as the reports name them
proc change_names {changes} {
  lmap change $changes {
    switch [lindex $change 0] {
      move { string cat "move up" }
      feeder { string cat "[lindex $change 2] to [lindex $change 1]" }
      default { join [lrange $change 0 2] }
    }
  }
}

# where a balance buffer stands from its pin, in um, and the slew at the pin
proc pin_report {inst clock} {
  set iterm [$inst findITerm $clock]
  set driver [driver_of [$iterm getNet]]
  lassign [$iterm getAvgXY] found x y
  lassign [[$driver getInst] getLocation] dx dy
  format "driver %.1f um away, slew %.1f ps" [expr {[microns [expr {abs($x - $dx) + abs($y - $dy)}]]}] \
    [get_property [get_pins "[$inst getName]/$clock"] slew_max]
}

# the worst distance from the aims over some blocks' pins, 0 for none
proc group_worst {insts clock top_means aims} {
  set result 0.0
  foreach inst $insts {
    set result [expr {max($result, [worst [block_offsets $inst $clock $top_means] $aims])}]
  }
  return $result
}

# Whether a change's offsets are worth making. A new cell for a tree buffer above the pin also
# moves the other pins below that buffer, and the level's own registers there, so the means are
# read again, and the blocks balanced before must be left no further from their aims than this
# block is left.
proc worth {changes trial offsets aims inst clock means done done_worst} {
  global balance_gain
  if {[worst $trial $aims] >= [worst $offsets $aims] - $balance_gain} { return 0 }
  if {[lindex $changes 0 0] ne "feeder"} { return 1 }
  expr {[group_worst $done $clock $means $aims] <= max($done_worst, [worst $trial $aims]) + 0.05}
}

# offsets of a block after a change, and the level's means that they count from
proc trial_offsets {changes inst clock top_means block_names} {
  global balance_feeder_clocks
  if {[lindex $changes 0 0] eq "feeder" && $clock in $balance_feeder_clocks} {
    set top_means [own_means $clock $block_names]
  }
  list [block_offsets $inst $clock $top_means] $top_means
}

# Each round tries every change (a buffer added, taken out, resized or swapped for another, the pin
# moved one stage up the tree, alone or with a new buffer, and on some clocks another cell for a
# tree buffer above the pin), takes each back, then makes
# the one that brings the worse corner's offset nearest its aim ({slow fast}, in ps). It stops when
# none brings it nearer by balance_gain. Returns the number of changes.
proc balance_blocks {estimate aims {report_name balance.rpt} {sizes_only 0}} {
  global blocks stage_dir balance_buffers balance_max_buffers balance_gain balance_feeder_cells balance_feeder_clocks balance_feeder_levels
  read_block_insertion
  set block_insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $blocks} { lappend block_insts $inst }
  }
  set block_names [lmap inst $block_insts { $inst getName }]
  set report [open [file join $stage_dir $report_name] w]
  puts $report [format "aims %.1f ps at SS, %.1f ps at FF" {*}$aims]
  set changed 0
  # A change at one pin can move the tree under the pins balanced before it, and the level's own
  # registers. A second pass and a mean read again after each change were tried and left the
  # partitions no nearer (r17); the final offsets are read again for the report.
  foreach clock {clk_dsp clk_ring} {
    set top_means [own_means $clock $block_names]
    puts $report [format "%s: own registers %.1f ps (SS), %.1f ps (FF)" $clock {*}[dict values $top_means]]
    set done {}
    foreach inst $block_insts {
      set offsets [block_offsets $inst $clock $top_means]
      set before $offsets
      set made {}
      for {set round 0} {$round < $balance_max_buffers} {incr round} {
        set candidates {}
        foreach cell $balance_buffers { lappend candidates [list [list add $cell pin]] }
        set buffer [balance_buffer_at $inst $clock]
        if {$buffer ne ""} {
          lappend candidates [list remove]
          foreach cell $balance_buffers {
            if {$cell ne [[$buffer getMaster] getName]} { lappend candidates [list [list resize $cell]] }
            lappend candidates [list remove [list add $cell pin]]
          }
        }
        # A move changes nets whose extracted parasitics the timer then lacks, and on extracted
        # wires it misjudged a partition by 12 ps (r17), so moves are tried on estimates alone.
        # The same holds, by up to 9 ps, for any buffer put in or taken out (r19): with
        # sizes_only, only other cells for buffers that stand are tried.
        if {$sizes_only} {
          set candidates [lsearch -all -inline -index {0 0} $candidates resize]
        }
        if {$estimate && !$sizes_only} {
          set above [net_above [[$inst findITerm $clock] getNet]]
          if {$above ne ""} {
            lappend candidates [list [list move $above]]
            foreach cell $balance_buffers { lappend candidates [list [list move $above] [list add $cell pin]] }
          }
        }
        foreach feeder [lrange [tree_buffers_above $inst $clock] 0 [expr {$balance_feeder_levels - 1}]] {
          if {$clock in $balance_feeder_clocks || [clocks_blocks_only $feeder]} {
            set cells $balance_feeder_cells
            if {$sizes_only && [drives_only $feeder $inst $clock]} { set cells [lsort -unique [concat $cells $balance_buffers]] }
            foreach cell $cells {
              if {$cell ne [[$feeder getMaster] getName]} {
                lappend candidates [list [list feeder $cell [$feeder getName]]]
              }
            }
          }
        }
        set done_worst [group_worst $done $clock $top_means $aims]
        set ranked {}
        foreach changes $candidates {
          set undo [apply_changes $inst $clock $changes $estimate 0]
          lassign [trial_offsets $changes $inst $clock $top_means $block_names] trial means
          set good [worth $changes $trial $offsets $aims $inst $clock $means $done $done_worst]
          apply_changes $inst $clock $undo $estimate 0
          puts [format "balance: try %s %s %s: %.1f/%.1f ps" [$inst getName] $clock [change_names $changes] {*}$trial]
          if {$good} {
            lappend ranked [list [worst $trial $aims] $changes]
          }
        }

        # The best change is made and legalized. Where legalization puts its buffer too far away to
        # keep the gain, it is taken back and the next best is tried.
        set kept ""
        foreach entry [lsort -real -index 0 $ranked] {
          set changes [lindex $entry 1]
          set left [[$inst findITerm $clock] getNet]
          set undo [apply_changes $inst $clock $changes $estimate 1]
          lassign [trial_offsets $changes $inst $clock $top_means $block_names] trial means
          if {[worth $changes $trial $offsets $aims $inst $clock $means $done $done_worst]} {
            if {[lindex $changes 0 0] eq "move"} { remove_idle_buffer $left }
            set top_means $means
            set kept $changes
            break
          }
          apply_changes $inst $clock $undo $estimate 1
        }
        if {$kept eq ""} break
        lappend made {*}[change_names $kept]
        incr changed
        set offsets [block_offsets $inst $clock $top_means]
      }
      set line [format "%s %s: offset %.1f/%.1f ps (SS/FF), now %.1f/%.1f ps after %s; %s" [$inst getName] $clock \
        {*}$before {*}$offsets [expr {[llength $made] ? [join $made {, }] : "no change"}] [pin_report $inst $clock]]
      puts $report $line
      puts "balance: $line"
      lappend done $inst
    }
    set top_means [own_means $clock $block_names]
    foreach inst $block_insts {
      puts $report [format "%s %s: final offset %.1f/%.1f ps (SS/FF)" [$inst getName] $clock {*}[block_offsets $inst $clock $top_means]]
    }
  }
  close $report
  return $changed
}

# the clock port at the root of a tree buffer's branch, empty where there is none
proc tree_root_port {inst} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] { return [$port getName] }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Leaf buffers of a clock's tree that clock only the level's own registers and gates
proc own_leaf_buffers {clock} {
  global blocks
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbal_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set own 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || $master in $blocks} { set own 0 }
    }
    if {$own && [tree_root_port $inst] eq $clock} { lappend leaves $inst }
  }
  return $leaves
}

proc all_blocks_worst {block_insts clock means aims} {
  group_worst $block_insts $clock $means $aims
}

# Where the partitions of a clock cannot all come near the level's own registers one by one, the
# own registers move instead: each round gives one of their leaf buffers another cell, the one
# that brings the worst block nearest its aim, with the mean of the own registers read again.
proc balance_own_registers {aims {report_name balance.rpt}} {
  global blocks stage_dir balance_own_clocks balance_own_cells balance_own_rounds balance_gain
  set block_insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $blocks} { lappend block_insts $inst }
  }
  set block_names [lmap inst $block_insts { $inst getName }]
  set report [open [file join $stage_dir $report_name] a]
  set changed 0
  foreach clock $balance_own_clocks {
    set leaves [own_leaf_buffers $clock]
    set means [own_means $clock $block_names]
    set current [all_blocks_worst $block_insts $clock $means $aims]
    puts $report [format "%s: %d leaf buffers clock only own registers; worst block %.1f ps from its aims" \
      $clock [llength $leaves] $current]
    for {set round 0} {$round < $balance_own_rounds} {incr round} {
      set best ""
      foreach leaf $leaves {
        set cell [[$leaf getMaster] getName]
        foreach other $balance_own_cells {
          if {$other eq $cell} continue
          $leaf swapMaster [[ord::get_db] findMaster $other]
          set trial [all_blocks_worst $block_insts $clock [own_means $clock $block_names] $aims]
          $leaf swapMaster [[ord::get_db] findMaster $cell]
          puts [format "balance: try %s %s to %s: worst block %.1f ps" $clock [$leaf getName] $other $trial]
          if {$trial < $current - $balance_gain && ($best eq "" || $trial < [lindex $best 0])} {
            set best [list $trial $leaf $other]
          }
        }
      }
      if {$best eq ""} break
      lassign $best trial leaf other
      set status [$leaf getPlacementStatus]
      set cell [[$leaf getMaster] getName]
      $leaf swapMaster [[ord::get_db] findMaster $other]
      $leaf setPlacementStatus PLACED
      detailed_placement
      $leaf setPlacementStatus $status
      set means [own_means $clock $block_names]
      set current [all_blocks_worst $block_insts $clock $means $aims]
      puts $report [format "%s: %s from %s to %s, worst block now %.1f ps" $clock [$leaf getName] $cell $other $current]
      incr changed
    }
    puts $report [format "%s: own registers %.1f ps (SS), %.1f ps (FF)" $clock {*}[dict values $means]]
    foreach inst $block_insts {
      puts $report [format "%s %s: final offset %.1f/%.1f ps (SS/FF)" [$inst getName] $clock {*}[block_offsets $inst $clock $means]]
    }
  }
  close $report
  return $changed
}
