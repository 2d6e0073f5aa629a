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

set report {}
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
    lappend report [format {{"chain": %d, "clock": %s, "scan_in": %s, "scan_out": %s, "length": %d, "first": %s, "last": %s}} \
      $number [json_string $clock] [json_string $scan_in] [json_string $scan_out] [llength $order] \
      [json_string [[lindex $order 0] getName]] [json_string [[lindex $order end] getName]]]
  }
}

set file [open [file join $stage_dir chains.json] w]
puts $file "\[\n  [join $report ",\n  "]\n\]"
close $file

connect_supplies
check_supplies
save_stage
