# Flat timing of iqe_top and its partition copies, one corner and mode a session

proc stop {message} {
  puts "FLAT ERROR: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path]} { stop "$name: $path not found" }
  return $path
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set top [setting FLAT_TOP]
set block [setting FLAT_BLOCK]
set copies_expected [setting FLAT_COPIES]
set platform [setting PLATFORM]
set report_dir [setting FLAT_REPORT_DIR]
set sdc [input_file FLAT_SDC]
set top_netlist [input_file FLAT_TOP_NETLIST]
set block_netlist [input_file FLAT_BLOCK_NETLIST]
set dry_run [expr {[info exists ::env(FLAT_DRY_RUN)] && $::env(FLAT_DRY_RUN) eq "1"}]
set top_spef ""
set block_spef ""
if {!$dry_run || [info exists ::env(FLAT_TOP_SPEF)]} {
  set top_spef [input_file FLAT_TOP_SPEF]
  set block_spef [input_file FLAT_BLOCK_SPEF]
}
file mkdir $report_dir

# libraries of the corner: LVT and SLVT cells, the RVT port driver, both memories
set lib_dir [file join $platform lib NLDM]
set libraries {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]]
    if {![llength $found]} { stop "no $group $vt Liberty at $corner in $lib_dir" }
    lappend libraries [lindex $found 0]
  }
}
set found [glob -nocomplain [file join $lib_dir asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*]]
if {![llength $found]} { stop "no RVT INVBUF Liberty at $corner" }
lappend libraries [lindex $found 0]
lappend libraries [file join $lib_dir fakeram_256x128.lib] [file join $lib_dir fakeregfile_128x64.lib]
foreach library $libraries {
  if {![file isfile $library]} { stop "$library not found" }
  read_liberty $library
}

# both levels' netlists, linked flat
read_verilog $block_netlist
read_verilog $top_netlist
if {[catch {link_design $top} message]} { stop "link_design $top: $message" }

set copies [get_cells -quiet -filter "ref_name == $block" *]
if {[llength $copies] != $copies_expected} {
  stop "$top holds [llength $copies] copies of $block, not $copies_expected"
}
set copy_names [lsort [lmap copy $copies { get_full_name $copy }]]
puts "flat: $top with $copies_expected copies of $block ([join $copy_names {, }]), $mode mode at $corner"

# Parasitics: the top's own file, then the partition's file once for every copy. Any warning stops
# the run, since a name that a file holds and the netlist lacks means that the two come from
# different layouts.
proc read_parasitics {arguments} {
  with_output_to_variable messages { set status [catch {read_spef {*}$arguments} error] }
  puts -nonewline $messages
  if {$status} { stop "read_spef $arguments: $error" }
  set warnings [regexp -all -line {^\[WARNING} $messages]
  if {$warnings} { stop "read_spef $arguments: $warnings warnings" }
}

if {$top_spef ne ""} {
  read_parasitics [list $top_spef]
  foreach copy $copy_names {
    read_parasitics [list -path $copy $block_spef]
  }
  # Drivers whose net has no parasitics: only outputs that drive nothing and tie cells may be among them.
  with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $listing -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $listing -> partial]} {
    stop "cannot read the parasitic annotation report"
  }
  set open {}
  foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      lappend open $name
      continue
    }
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend open $name
    }
  }
  set file [open [file join $report_dir unannotated_${mode}_${corner}.txt] w]
  puts $file $listing
  close $file
  puts "flat: $unannotated drivers without parasitics, [llength $open] of them with loads; $partial only in part"
  if {[llength $open] || $partial} {
    stop "drivers with loads and no parasitics or only some: [lrange $open 0 9]"
  }
} else {
  puts "flat: DRY RUN without parasitics, wires count as zero"
}

# The port budgets of the SDC count from the mean arrival of the built tree, so the tree is taken as
# built. A dry run on a layout without a tree keeps the clocks ideal.
set ::clock_tree_built [expr {!$dry_run}]
with_output_to_variable messages { set status [catch {read_sdc $sdc} error] }
puts -nonewline $messages
if {$status} { stop "read_sdc $sdc: $error" }
set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing)} $messages]
if {$unmatched} { stop "$sdc: $unmatched constraints name nothing in the flat netlist" }
if {!$dry_run} {
  set_propagated_clock [all_clocks]
} else {
  puts "flat: DRY RUN with ideal clocks"
}

# Spare registers that an ECO took (FLAT_USED_SPARES at the top, FLAT_BLOCK_USED_SPARES in every
# copy), and those of the partition's among them that join the settings transfer
proc names_of {variable} {
  expr {[info exists ::env($variable)] ? $::env($variable) : ""}
}
set used_spares [dict create]
foreach name [names_of FLAT_USED_SPARES] { dict set used_spares $name 1 }
foreach copy $copy_names {
  foreach name [names_of FLAT_BLOCK_USED_SPARES] { dict set used_spares $copy/$name 1 }
}
foreach name [dict keys $used_spares] {
  if {![llength [get_cells -quiet $name]]} { stop "the used spare register $name is not in the netlist" }
}
set ring_registers [dict create]
foreach cell [all_registers -cells -clock [get_clocks clk_ring]] { dict set ring_registers [get_full_name $cell] 1 }
set dsp_registers [dict create]
foreach cell [all_registers -cells -clock [get_clocks clk_dsp]] { dict set dsp_registers [get_full_name $cell] 1 }

# Crossings inside each partition copy. The partition's own constraints bound them, and the top's do
# not reach into a block, so the same exceptions are set here on every copy. They must follow any
# change of the crossing section of constraints/iqe_channel_common.sdc.
foreach copy $copy_names {
  set dsp_synchronizers [get_pins -quiet [list $copy/*u_sync_req.stage1*/D $copy/*u_sync_started.stage1*/D]]
  set ring_synchronizers [get_pins -quiet [list $copy/*u_sync_ack.stage1*/D]]
  set settings [get_cells -quiet [list $copy/u_ring_node.delay* $copy/u_ring_node.enable*]]
  set write_buffer [get_cells -quiet [list $copy/u_ring_node.profile_addr* $copy/u_ring_node.profile_data*]]
  foreach {name group} [list "request and started synchronizers" $dsp_synchronizers "acknowledge synchronizers" $ring_synchronizers \
                          "settings registers" $settings "profile write buffer" $write_buffer] {
    if {![llength $group]} { stop "$copy: no $name found" }
  }
  # A used spare register that holds a setting in clk_ring crosses to clk_dsp as DELAY and ENABLE do.
  set crossing {}
  foreach name [names_of FLAT_BLOCK_CROSSINGS] {
    set register $copy/$name
    if {![dict exists $ring_registers $register] || [dict exists $dsp_registers $register]} {
      stop "the settings register $register is not clocked by clk_ring alone in $mode mode"
    }
    lappend crossing $register
    puts "FLAT CROSSING $mode $corner $register"
  }
  if {[llength $crossing]} {
    set settings [get_cells [concat [list $copy/u_ring_node.delay* $copy/u_ring_node.enable*] $crossing]]
  }
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to $dsp_synchronizers
  set_false_path -hold -from [get_clocks clk_ring] -to $dsp_synchronizers
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_dsp] -to $ring_synchronizers
  set_false_path -hold -from [get_clocks clk_dsp] -to $ring_synchronizers
  set_max_delay 1000 -ignore_clock_latency -from $settings -to [get_clocks clk_dsp]
  set_false_path -hold -from $settings -to [get_clocks clk_dsp]
  set_max_delay 1000 -ignore_clock_latency -from $write_buffer -to [get_clocks clk_dsp]
  set_false_path -hold -from $write_buffer -to [get_clocks clk_dsp]
}

# Both memories have a typical view only, so their cells carry 10% each way, as in the partition's constraints.
foreach memory {fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$memory]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$memory]
}

# Registers that no clock reaches would drop out of the result unseen. Spare registers (spare_* in
# the top or in a copy) must instead have their clock pin tied to a tie cell or a netlist constant,
# and they are listed apart.
proc spare_register {name copies} {
  set parts [split $name /]
  if {[llength $parts] == 2 && [lindex $parts 0] in $copies} { set parts [lrange $parts 1 end] }
  expr {[llength $parts] == 1 && [string match spare_* [lindex $parts 0]]}
}

proc tied_clock {cell} {
  set pins [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  if {![llength $pins]} { return 0 }
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [sta::pin_sim_logic_value $pin] ni {0 1}} { return 0 }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[get_property [get_property $driver liberty_port] function] ni {0 1}} { return 0 }
    }
  }
  return 1
}

set registers [all_registers -cells]
set clocked [dict create]
foreach cell [all_registers -cells -clock [all_clocks]] { dict set clocked [get_full_name $cell] 1 }
set spares [dict create]
set live_spares {}
set others 0
set unclocked_others 0
set used_found 0
foreach cell $registers {
  set name [get_full_name $cell]
  if {[dict exists $used_spares $name]} {
    incr used_found
    puts "FLAT USED $mode $corner $name"
  } elseif {[spare_register $name $copy_names]} {
    if {[dict exists $clocked $name] || ![tied_clock $cell]} {
      lappend live_spares $name
    } else {
      dict set spares $name 1
    }
    continue
  }
  incr others
  if {![dict exists $clocked $name]} { incr unclocked_others }
}
if {[llength $live_spares]} {
  stop "[llength $live_spares] spare registers have a clock pin that is not tied in $mode mode: [lrange [lsort $live_spares] 0 9]"
}
if {$used_found != [dict size $used_spares]} {
  stop "[expr {[dict size $used_spares] - $used_found}] used spares are no registers of the netlist"
}

# check_setup lists the tied spares' clock pins too, and nothing else may stand in its report
with_output_to_variable unclocked { check_setup -verbose -no_clock }
set listed_elsewhere 0
foreach line [split $unclocked "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^\s+(\S+)/[^/\s]+\s*$} $line -> instance] && [dict exists $spares $instance]} continue
  if {[regexp {There are (\d+) unclocked} $line -> count] && $count == [dict size $spares]} continue
  set listed_elsewhere 1
}
if {$unclocked_others || ([regexp -nocase {no clock|unclocked} $unclocked] && $listed_elsewhere)} {
  puts $unclocked
  stop "$unclocked_others of $others registers have no clock in $mode mode"
}
if {![dict size $spares]} {
  puts "flat: $others registers, every one clocked"
} else {
  set file [open [file join $report_dir spare_registers_${mode}_${corner}.txt] w]
  foreach name [lsort [dict keys $spares]] {
    puts "FLAT SPARE $mode $corner $name"
    puts $file $name
  }
  close $file
  puts "flat: $others registers, every one clocked; [dict size $spares] spare registers with a tied clock apart"
}

# reports
set prefix [file join $report_dir ${mode}_${corner}]
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance} -digits 1 > ${prefix}_hold.rpt
report_checks -path_delay max -group_path_count 1000 -slack_max 0 -format end > ${prefix}_setup_failing.rpt
report_checks -path_delay min -group_path_count 1000 -slack_max 0 -format end > ${prefix}_hold_failing.rpt
if {$mode eq "shift"} {
  # scan_en's own way to every scan mux and clock gate, which only this mode times
  report_checks -from [get_ports scan_en] -path_delay max -group_path_count 3 -format end > ${prefix}_scan_en.rpt
  report_checks -from [get_ports scan_en] -path_delay min -group_path_count 3 -format end >> ${prefix}_scan_en.rpt
}

# endpoints named on the command line, such as the registers that a change touched
if {[info exists ::env(FLAT_ENDPOINTS)] && $::env(FLAT_ENDPOINTS) ne ""} {
  set endpoints [get_pins $::env(FLAT_ENDPOINTS)]
  if {![llength $endpoints]} { stop "FLAT_ENDPOINTS matches no pin: $::env(FLAT_ENDPOINTS)" }
  set file [open ${prefix}_endpoints.rpt w]
  foreach side {max min} {
    with_output_to_variable text { report_checks -to $endpoints -path_delay $side -group_path_count [llength $endpoints] -format end }
    set slacks [lmap {match slack} [regexp -all -inline {(-?[\d.]+) \((?:MET|VIOLATED)\)} $text] { set slack }]
    if {![llength $slacks]} { stop "no $side path ends at FLAT_ENDPOINTS" }
    puts $file [format "endpoints %s %s %s: worst %.1f ps over %d pins" $mode $corner $side [tcl::mathfunc::min {*}$slacks] [llength $slacks]]
  }
  close $file
  with_output_to_variable text { report_checks -to $endpoints -path_delay max -digits 1 }
  set file [open ${prefix}_endpoints.rpt a]
  puts $file $text
  close $file
}

# Clock balance: the mean arrival of the active edge at the top's own registers and at each copy's
if {[info exists ::env(FLAT_BALANCE)] && $::env(FLAT_BALANCE) ne ""} {
  source [file join [file dirname [info script]] register_arrival.tcl]
  set table [open ${prefix}_balance.txt w]
  puts $table [format "%-9s %-12s %9s %9s %9s" clock group registers "mean ps" "offset ps"]
  foreach clock_name $::env(FLAT_BALANCE) {
    set clock [get_clocks -quiet $clock_name]
    if {![llength $clock]} { stop "balance: no clock $clock_name" }
    set sum [dict create top 0.0]
    set count [dict create top 0]
    foreach copy $copy_names {
      dict set sum $copy 0.0
      dict set count $copy 0
    }
    if {[catch {register_arrivals $clock_name} arrivals]} { stop "balance: $arrivals" }
    foreach {name arrival} $arrivals {
      set group [lindex [split $name /] 0]
      if {![dict exists $count $group]} { set group top }
      dict set sum $group [expr {[dict get $sum $group] + $arrival}]
      dict incr count $group
    }

    set top_registers [dict get $count top]
    set top_mean [expr {$top_registers ? [dict get $sum top] / $top_registers : 0.0}]
    foreach group [concat top $copy_names] {
      set registers [dict get $count $group]
      if {!$registers} {
        puts "FLAT BALANCE $mode $corner $clock_name $group - 0"
        puts $table [format "%-9s %-12s %9d %9s %9s" $clock_name $group 0 - -]
        continue
      }
      set mean [expr {[dict get $sum $group] / $registers}]
      puts [format "FLAT BALANCE %s %s %s %s %.3f %d" $mode $corner $clock_name $group $mean $registers]
      set offset [expr {$group eq "top" || !$top_registers ? "-" : [format %.1f [expr {$mean - $top_mean}]]}]
      puts $table [format "%-9s %-12s %9d %9.1f %9s" $clock_name $group $registers $mean $offset]
    }
  }
  close $table
}

proc worst_slack {side} {
  with_output_to_variable text { report_worst_slack -$side -digits 3 }
  if {![regexp {worst slack(?: max| min)?\s+(-?[0-9.]+|INF|-INF)} $text -> value]} { stop "cannot read the worst $side slack from: $text" }
  if {$value eq "INF"} { stop "no path is timed on the $side side" }
  if {$value eq "-INF"} { return -1e30 }
  return $value
}
set setup_ps [worst_slack max]
set hold_ps [worst_slack min]
with_output_to_variable total_negative { report_tns -digits 1 }
puts "flat: $total_negative"
puts [format "FLAT RESULT %s %s setup %.1f hold %.1f" $mode $corner $setup_ps $hold_ps]
if {$setup_ps < 0 || $hold_ps < 0} {
  puts "flat: negative slack in $mode mode at $corner, see ${prefix}_setup_failing.rpt and ${prefix}_hold_failing.rpt"
  exit 1
}
exit 0
