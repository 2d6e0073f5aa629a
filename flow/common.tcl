# Set-up shared by every layout stage

set design $::env(DESIGN)
set stage $::env(STAGE)
set platform $::env(PLATFORM)
set build_dir $::env(BUILD_DIR)
set stage_dir [file join $build_dir $stage]
set flow_dir [file dirname [info script]]
file mkdir $stage_dir

source [file join $flow_dir $design.tcl]

set lib_dir [file join $platform lib NLDM]
set lef_dir [file join $platform lef]
set macros {fakeram_256x128 fakeregfile_128x64}

# cells that layout never adds: weak cells (congestion), flops without a scan twin, latches,
# and the RVT library, which is read only for the ports' driving cell
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG* *_ASAP7_75t_R}

proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

proc cell_libraries {vt corner} {
  global lib_dir
  set files {}
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend files [lindex [lsort [glob [file join $lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]] 0]
  }
  return $files
}

# Liberty of one corner: LVT and SLVT cells, the RVT port driver, memories and hardened blocks
proc read_timing_views {corner} {
  global lib_dir macros
  foreach vt {LVT SLVT} {
    foreach file [cell_libraries $vt $corner] { read_liberty $file }
  }
  read_liberty [lindex [glob [file join $lib_dir asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*]] 0]
  foreach macro $macros {
    read_liberty [file join $lib_dir $macro.lib]
  }
  foreach lib [block_views lib $corner] { read_liberty $lib }
}

proc read_physical_views {} {
  global lef_dir macros
  read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
  read_lef [file join $lef_dir asap7sc7p5t_28_L_1x_220121a.lef]
  read_lef [file join $lef_dir asap7sc7p5t_28_SL_1x_220121a.lef]
  foreach macro $macros {
    read_lef [file join $lef_dir $macro.lef]
  }
  foreach lef [block_views lef] { read_lef $lef }
}

# abstracts of hardened blocks that this level instantiates
proc block_views {kind {corner SS}} {
  global blocks
  if {![info exists blocks]} { return {} }
  set files {}
  foreach block $blocks {
    set folder [file join build $block abstract]
    switch $kind {
      lef { lappend files [file join $folder $block.lef] }
      lib { lappend files [file join $folder ${block}_[string tolower $corner].lib] }
    }
  }
  return $files
}

# Constraints are read with their messages caught, so that a name that matches nothing stops the run
proc read_constraints {} {
  set file $::env(FLOW_SDC)
  with_output_to_variable messages { read_sdc $file }
  puts $messages
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing)} $messages]
  if {$unmatched} {
    fail "$file: $unmatched constraint(s) name nothing in the netlist or do nothing"
  }
  source [file join $::platform setRC.tcl]
}

proc check_constraints {} {
  global stage_dir
  set report [file join $stage_dir check_setup.txt]
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {[regexp {unconstrained endpoint|unclocked|not connected} $text]} {
    puts $text
    fail "unconstrained endpoints or unclocked registers, see $report"
  }
}

proc set_layout_dont_use {} {
  global dont_use
  set_dont_use $dont_use
}

# hold repair, with the level's delay cells let in for it alone
proc repair_hold {margin} {
  global hold_cells hold_setup_margin max_repair_utilization
  if {[llength $hold_cells]} { unset_dont_use $hold_cells }
  repair_timing -hold -hold_margin $margin -setup_margin $hold_setup_margin -max_utilization $max_repair_utilization
  if {[llength $hold_cells]} { set_dont_use $hold_cells }
}

proc load_stage {previous} {
  global build_dir
  read_db [file join $build_dir $previous $previous.odb]
}

proc save_stage {} {
  global stage stage_dir
  write_db [file join $stage_dir $stage.odb]
  write_def [file join $stage_dir $stage.def]
  write_verilog [file join $stage_dir $stage.v]
}

# supplies of every instance, taps and fillers included
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { fail "$open supply pins are on no net" }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} { fail "macro [$inst getName] is not placed" }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "macro [$inst getName] leaves the die"
    }
    foreach {other x0 y0 x1 y1} $boxes {
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        fail "macro [$inst getName] overlaps $other"
      }
    }
    lappend boxes [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}
