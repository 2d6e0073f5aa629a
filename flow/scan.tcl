# Scan: every flop becomes its SDFH twin, then the chains are stitched by location after a first placement

source [file join [file dirname [info script]] common.tcl]

load_stage pdn
read_timing_views SS
read_constraints
set_layout_dont_use

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { fail "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

set scan_enable [port_net scan_en]

# swap: same drive, same flavour, D, CLK and QN kept, SE on scan_en
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master -> size vt]} continue
  set twin_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$twin_master eq "NULL"} { fail "no scan twin for $master" }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set region [$inst getRegion]
  $inst rename "$name.unscanned"
  set twin [odb::dbInst_create $block $twin_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
  }
  [$twin findITerm SE] connect $scan_enable
  if {$region ne "NULL"} { $region addInst $twin }
  if {[$inst isPlaced]} {
    $twin setOrient [$inst getOrient]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} continue
  if {[$master isSequential]} { lappend plain "[$inst getName] ([$master getName])" }
}
if {[llength $plain]} { fail "sequential cells without a scan twin: [lrange $plain 0 9]" }

connect_supplies

# a first placement by wire length alone gives the flops their places
global_placement -density $place_density

# clock port behind a register's clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} { fail "no clock port found behind [$inst getName]" }
  dict lappend domains $clock $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [$box xCenter]] [microns [$box yCenter]]
}

# Order one chain as a snake: up the west half in bands that alternate east and west, then down
# the east half, so that it starts and ends near the pins on the south edge.
proc snake {flops} {
  global row_band
  set placed {}
  foreach flop $flops { lappend placed [list $flop {*}[centre $flop]] }
  set placed [lsort -real -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach part [list [lrange $placed 0 $half-1] [lrange $placed $half end]] direction {up down} {
    set bands {}
    foreach entry $part {
      dict lappend bands [expr {int(floor([lindex $entry 2] / $row_band))}] $entry
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} { set keys [lreverse $keys] }
    set east 1
    foreach key $keys {
      set band [lsort -real -index 1 [dict get $bands $key]]
      if {!$east} { set band [lreverse $band] }
      foreach entry $band { lappend order [lindex $entry 0] }
      set east [expr {!$east}]
    }
  }
  return $order
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName].scan"]
    $iterm connect $net
  }
  return $net
}

# the scan output port gets its own buffer, and whatever tied it low in synthesis goes
proc drive_port {port source index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    foreach iterm [$old getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {!$loads && ![llength [$old getBTerms]]} {
      foreach iterm [$old getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
      }
      if {![llength [$old getITerms]]} { odb::dbNet_destroy $old }
    }
  }
  set net [odb::dbNet_create $block "scan_out_net_$index"]
  $bterm connect $net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buf_$index"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
}

# A synchronizer's first stage is chained straight into its own second stage, so that in shift mode
# too it feeds nothing but the next stage, and no chain ends on it.
proc register_name {inst} {
  regsub {\$[^$]*$} [$inst getName] {}
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set registers [register_name $inst] $inst }
}

proc partner_of {flop} {
  global first_stage second_stage registers
  set name [register_name $flop]
  if {![regexp $first_stage $name]} { return "" }
  set partner [regsub $first_stage $name $second_stage]
  if {![dict exists $registers $partner]} { fail "no second stage $partner for [$flop getName]" }
  return [dict get $registers $partner]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# chain table that a block's own scan stage wrote
proc block_chain_table {master} {
  global build_dir
  set path [file join [file dirname $build_dir] $master scan chains.json]
  if {![file exists $path]} { fail "no chain table $path for the block $master" }
  set file [open $path]
  set text [read $file]
  close $file
  set table {}
  foreach entry [regexp -all -inline {\{[^{}]*\}} $text] {
    if {![regexp {"chain":\s*(\d+)} $entry -> chain] || ![regexp {"clock":\s*"([^"]*)"} $entry -> clock] ||
        ![regexp {"length":\s*(\d+)} $entry -> length]} {
      fail "$path: cannot read $entry"
    }
    dict set table $chain [list $clock $length]
  }
  if {![dict size $table]} { fail "$path lists no chain" }
  return $table
}

proc port_of {net what} {
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} { fail "$what reaches [llength $bterms] ports, not one" }
  return [[lindex $bterms 0] getName]
}

# Block chains: the RTL wires chain k of each block from a top scan_in port straight to the block
# and back to a scan_out port. These chains may take a slice of the top's flops in front.
set feeds {}
set tables {}
if {[info exists blocks]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ni $blocks} continue
    if {![dict exists $tables [$master getName]]} {
      dict set tables [$master getName] [block_chain_table [$master getName]]
    }
    dict for {index entry} [dict get $tables [$master getName]] {
      lassign $entry block_clock length
      set name "[$inst getName]/scan_in\[$index\]"
      set pin [$inst findITerm "scan_in\[$index\]"]
      set out [$inst findITerm "scan_out\[$index\]"]
      set clock_pin [$inst findITerm $block_clock]
      if {$pin eq "NULL" || $out eq "NULL" || $clock_pin eq "NULL"} { fail "[$inst getName] has no pins for its chain $index" }
      if {[$pin getNet] eq "NULL" || [$out getNet] eq "NULL"} { fail "chain $index of [$inst getName] is not wired" }
      if {[llength [[$pin getNet] getITerms]] != 1} { fail "$name shares its net with other pins" }
      set clock [clock_source $clock_pin]
      if {$clock eq ""} { fail "no clock port found behind [$inst getName]/$block_clock" }
      set scan_in [port_of [$pin getNet] $name]
      set scan_out [port_of [$out getNet] "[$inst getName]/scan_out\[$index\]"]
      if {![regexp {^scan_in\[(\d+)\]$} $scan_in -> number] || $scan_out ne "scan_out\[$number\]"} {
        fail "chain $index of [$inst getName] runs from $scan_in to $scan_out"
      }
      lappend feeds [dict create number $number clock $clock scan_in $scan_in scan_out $scan_out pin $pin \
        block [$inst getName] block_chain $index block_length $length at [centre $pin]]
    }
  }
}

# The least longest chain of a clock that still takes all its top flops, with the block chains
# filled up to it and the top's own chains sharing the rest
proc balanced_length {flops chains lengths} {
  set total [expr {$flops + [tcl::mathop::+ 0 {*}$lengths]}]
  set longest [expr {max(1, int(ceil(double($total) / ($chains + [llength $lengths]))))}]
  while 1 {
    set room [expr {$chains * $longest}]
    foreach length $lengths { incr room [expr {max(0, $longest - $length)}] }
    if {$room >= $flops} { return $longest }
    incr longest
  }
}

proc block_entry {feed length slice first last} {
  format {{"chain": %d, "clock": %s, "scan_in": %s, "scan_out": %s, "length": %d, "top_length": %d, "block": %s, "block_chain": %d, "block_length": %d, "first": %s, "last": %s}} \
    [dict get $feed number] [json_string [dict get $feed clock]] [json_string [dict get $feed scan_in]] \
    [json_string [dict get $feed scan_out]] $length $slice [json_string [dict get $feed block]] [dict get $feed block_chain] \
    [dict get $feed block_length] $first $last
}

# The slice runs from the port to the block pin, ending at the flop nearest the pin
proc slice_order {flops pin_at} {
  set left [lmap flop $flops { list $flop {*}[centre $flop] }]
  set order {}
  set at $pin_at
  while {[llength $left]} {
    set best 0
    for {set index 1} {$index < [llength $left]} {incr index} {
      if {[distance [lrange [lindex $left $index] 1 2] $at] < [distance [lrange [lindex $left $best] 1 2] $at]} {
        set best $index
      }
    }
    set entry [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order [lindex $entry 0]
    set at [lrange $entry 1 2]
  }
  lreverse $order
}

set report {}
set sliced {}
dict for {clock flops} $domains {
  set chains {}
  foreach chain $scan_chains {
    if {[lindex $chain 1] eq $clock} { lappend chains $chain }
  }
  if {![llength $chains]} { fail "no scan chain is given for clock $clock ([llength $flops] flops)" }

  set firsts {}
  set rest {}
  foreach flop $flops {
    set partner [partner_of $flop]
    if {$partner ne ""} {
      dict set firsts [$partner getName] $flop
    } else {
      lappend rest [list $flop {*}[centre $flop]]
    }
  }

  # slice sizes
  set clock_feeds [lmap feed $feeds { if {[dict get $feed clock] ne $clock} continue; set feed }]
  set longest [balanced_length [llength $flops] [llength $chains] [lmap feed $clock_feeds { dict get $feed block_length }]]
  set wanted {}
  set candidates {}
  foreach entry $rest {
    if {![dict exists $firsts [[lindex $entry 0] getName]]} { lappend candidates $entry }
  }
  foreach feed $clock_feeds {
    lappend wanted [expr {max(0, $longest - [dict get $feed block_length])}]
  }
  if {[tcl::mathop::+ 0 {*}$wanted] > [llength $candidates]} {
    fail "the block chains on $clock want [tcl::mathop::+ 0 {*}$wanted] top flops, and only [llength $candidates] are free"
  }

  # Each block chain in turn takes its nearest free flop until it has its slice. Synchronizer
  # stages stay in the top's own chains.
  set ranked {}
  foreach feed $clock_feeds {
    set at [dict get $feed at]
    lappend ranked [lsort -real -index 1 [lmap entry $candidates { list [lindex $entry 0] [distance [lrange $entry 1 2] $at] }]]
  }
  set taken {}
  set slices [lrepeat [llength $clock_feeds] {}]
  set cursors [lrepeat [llength $clock_feeds] 0]
  set open 1
  while {$open} {
    set open 0
    for {set index 0} {$index < [llength $wanted]} {incr index} {
      if {[llength [lindex $slices $index]] >= [lindex $wanted $index]} continue
      set list [lindex $ranked $index]
      set cursor [lindex $cursors $index]
      while {[dict exists $taken [lindex $list $cursor 0]]} { incr cursor }
      set flop [lindex $list $cursor 0]
      dict set taken $flop 1
      lset cursors $index [expr {$cursor + 1}]
      lset slices $index [concat [lindex $slices $index] [list $flop]]
      set open 1
    }
  }
  set rest [lmap entry $rest { if {[dict exists $taken [lindex $entry 0]]} continue; set entry }]

  # block chains, each behind its slice
  foreach feed $clock_feeds slice $slices {
    set number [dict get $feed number]
    set length [expr {[llength $slice] + [dict get $feed block_length]}]
    if {$length > $scan_max_length} {
      fail "chain $number on $clock would hold $length flops, over $scan_max_length"
    }
    set first null
    set last null
    if {[llength $slice]} {
      set order [slice_order $slice [dict get $feed at]]
      set pin [dict get $feed pin]
      set previous [$pin getNet]
      $pin disconnect
      foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
      }
      $pin connect $previous
      set first [json_string [[lindex $order 0] getName]]
      set last [json_string [[lindex $order end] getName]]
    }
    puts "scan: chain $number on $clock, [llength $slice] flops in front of [dict get $feed block] chain\
      [dict get $feed block_chain] ([dict get $feed block_length]), $length in all"
    dict set sliced $number 1
    dict set report $number [block_entry $feed $length [llength $slice] $first $last]
  }

  # the chains of one clock take equal shares of its flops, in stripes from west to east
  set rest [lsort -real -index 1 $rest]
  set share [expr {double([llength $rest]) / [llength $chains]}]
  set slot 0
  foreach chain [lsort -integer -index 0 $chains] {
    lassign $chain number - scan_in scan_out
    set members [lrange $rest [expr {round($slot * $share)}] [expr {round(($slot + 1) * $share) - 1}]]
    incr slot
    set order {}
    foreach flop [snake [lmap entry $members { lindex $entry 0 }]] {
      if {[dict exists $firsts [$flop getName]]} { lappend order [dict get $firsts [$flop getName]] }
      lappend order $flop
    }
    if {[llength $order] > $scan_max_length} {
      fail "chain $number on $clock would hold [llength $order] flops, over $scan_max_length"
    }

    set previous [port_net $scan_in]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop]
    }
    drive_port $scan_out $previous $number
    puts "scan: chain $number on $clock, [llength $order] flops, $scan_in to $scan_out"
    dict set report $number [format {{"chain": %d, "clock": %s, "scan_in": %s, "scan_out": %s, "length": %d, "first": %s, "last": %s}} \
      $number [json_string $clock] [json_string $scan_in] [json_string $scan_out] [llength $order] \
      [json_string [[lindex $order 0] getName]] [json_string [[lindex $order end] getName]]]
  }
}

# block chains of a clock without top flops stay as the RTL wires them
foreach feed $feeds {
  set number [dict get $feed number]
  if {[dict exists $sliced $number]} continue
  puts "scan: chain $number on [dict get $feed clock], [dict get $feed block] chain [dict get $feed block_chain] alone"
  dict set report $number [block_entry $feed [dict get $feed block_length] 0 null null]
}

set entries [lmap number [lsort -integer [dict keys $report]] { dict get $report $number }]
set file [open [file join $stage_dir chains.json] w]
puts $file "\[\n  [join $entries ",\n  "]\n\]"
close $file

connect_supplies
check_supplies
save_stage
