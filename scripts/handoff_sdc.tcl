# Sign-off constraints of one level, mode and corner with the port delays resolved to numbers,
# timed on the signed-off layout with both the original and the resolved file

proc stop {message} {
  puts "SDC ERROR: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path]} { stop "$name: $path not found" }
  return [file normalize $path]
}

set design [setting SDC_DESIGN]
set mode [setting SDC_MODE]
set corner [setting SDC_CORNER]
set root [file normalize [setting SDC_ROOT]]
set source_sdc [input_file SDC_SOURCE]
set database [input_file SDC_DB]
set parasitics [input_file SDC_SPEF]
set resolved [file normalize [setting SDC_RESOLVED]]
set table [file normalize [setting SDC_TABLE]]
set write_resolved [expr {[setting SDC_WRITE] eq "1"}]
if {!$write_resolved && ![file isfile $resolved]} { stop "SDC_RESOLVED: $resolved not found" }

# libraries of the corner and the views of hardened blocks
set lib_dir [file join [setting PLATFORM] lib NLDM]
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]]
    if {![llength $found]} { stop "no $group $vt Liberty at $corner in $lib_dir" }
    lappend libraries [lindex $found 0]
  }
}
lappend libraries [file join $lib_dir fakeram_256x128.lib] [file join $lib_dir fakeregfile_128x64.lib]
if {[info exists ::env(SDC_BLOCK_LIBS)]} {
  foreach library $::env(SDC_BLOCK_LIBS) { lappend libraries [file normalize $library] }
}
suppress_message STA 1212
foreach library $libraries {
  if {![file isfile $library]} { stop "$library not found" }
  read_liberty $library
}
read_db $database
if {[[ord::get_db_block] getName] ne $design} { stop "$database holds [[ord::get_db_block] getName], not $design" }

# Each file gets a mode and a scene of its own on the same views and parasitics. The scene must
# exist before the constraints are read, or they land in no mode.
proc open_scene {name} {
  global libraries parasitics
  set_mode $name
  read_spef -name parasitics $parasitics
  define_scene $name -mode $name -liberty $libraries -spef parasitics
}

proc time_as_signoff {} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}

# signed-off constraints: port budgets against the built tree, as the sign-off times them
open_scene signed_off
set ::clock_tree_built 1
set here [pwd]
cd $root
if {[catch {uplevel #0 [list source $source_sdc]} message]} { stop "$source_sdc: $message" }
cd $here
time_as_signoff
# A constraint that asked for an arrival keeps each net's reduced model until the file is read again.
read_spef -name parasitics $parasitics

# signal ports by group, a group being a bus or a single port
set clock_sources {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] { dict set clock_sources [get_full_name $pin] 1 }
}
set groups {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output} || [dict exists $clock_sources [get_full_name $port]]} continue
  regsub {\[\d+\]$} [get_full_name $port] {} group
  dict lappend groups [list $group $direction] $port
}
if {![dict size $groups]} { stop "$design has no signal ports" }

proc ps {seconds} { sta::time_sta_ui $seconds }

# worst slack of the scene's paths from or to the ports, or of all its paths without them
proc worst_slack {scene side {direction ""} {ports {}}} {
  set limits [expr {$direction eq "" ? {} : [list [expr {$direction eq "input" ? "-from" : "-to"}] $ports]}]
  set worst ""
  foreach end [sta::find_timing_paths {*}$limits -path_delay $side -group_path_count 1 -endpoint_path_count 1 -scenes [get_scenes $scene]] {
    set slack [ps [$end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc slacks {scene} {
  global groups
  set found {}
  foreach side {max min} {
    dict set found [list all - $side] [worst_slack $scene $side]
    dict for {key ports} $groups {
      lassign $key group direction
      dict set found [list $group $direction $side] [worst_slack $scene $side $direction $ports]
    }
  }
  return $found
}

set signed_off [slacks signed_off]

# statements of a written SDC as {joined text, lines as written}
proc statements {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set found {}
  set joined ""
  set written {}
  foreach line [split $text \n] {
    lappend written $line
    if {[string index $line end] eq "\\"} {
      append joined [string range $line 0 end-1]
      continue
    }
    lappend found [list "$joined$line" [join $written \n]]
    set joined ""
    set written {}
  }
  return $found
}

# Every delay that counts from a reference register becomes a number from the clock edge: the
# register's clock arrival on the same side of the check is added to an input delay and taken off
# an output delay, as the timer does with the reference. Each delay as read is kept in delays.
proc resolve {written} {
  global references delays
  set lines {}
  foreach statement [statements $written] {
    lassign $statement line text
    if {[string match "#*" $line]} continue
    if {![regexp {^set_(input|output)_delay ([-0-9.e]+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line -> direction value options reference rest]} {
      if {[regexp {^set_(input|output)_delay .*-reference_pin} $line]} { stop "cannot resolve: $line" }
      lappend lines $text
      continue
    }
    if {[regexp {(^| )-max( |$)} $options]} {
      set side max
    } elseif {[regexp {(^| )-min( |$)} $options]} {
      set side min
    } else {
      stop "a delay for both sides cannot be resolved: $line"
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock] || ![regexp {^\[get_ports \{([^\}]*)\}\]$} $rest -> port]} {
      stop "cannot read the clock and port of: $line"
    }
    set edge [expr {[regexp -- {-clock_fall} $options] ? "fall" : "rise"}]
    set arrival [get_property [get_pins $reference] arrival_${side}_$edge]
    if {![string is double -strict $arrival]} { stop "no $side arrival at $reference" }
    dict set references [list $clock $reference] $side $arrival
    lappend delays [list $direction $port $side $clock $value $reference]
    set number [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    lappend lines [format "set_%s_delay %.3f %s %s" $direction $number $options $rest]
  }
  return $lines
}

set written [file join [file dirname $table] .[file tail $table].sdc]
write_sdc -no_timestamp -digits 6 $written
set references {}
set delays {}
set lines [resolve $written]
file delete $written
if {![dict size $references]} { stop "$source_sdc sets no port delay against a reference register" }

if {$write_resolved} {
  file mkdir [file dirname $resolved]
  set file [open $resolved w]
  puts $file "# $design, $mode mode, [string toupper $corner] corner: sign-off constraints, port delays from the clock edge"
  puts $file "# Written from [file tail $source_sdc] on the signed-off layout. Units are ps and fF."
  puts $file "# Each budget counted from the clock arrival at a reference register (early for -min, late for"
  puts $file "# -max), which is added to each input delay and taken off each output delay:"
  dict for {key sides} $references {
    lassign $key clock reference
    puts $file [format "#   %s at %s: early %.3f, late %.3f" $clock $reference [dict get $sides min] [dict get $sides max]]
  }
  puts $file [join $lines \n]
  close $file
  puts "sdc: wrote $resolved"
}

# the resolved file, read as a chip's timer would read it
open_scene resolved
with_output_to_variable messages { set ::read_status [catch {read_sdc $::resolved} ::read_error] }
puts -nonewline $messages
if {$::read_status} { stop "read_sdc $resolved: $::read_error" }
if {[regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing)} $messages]} {
  stop "$resolved names objects that the layout lacks"
}
time_as_signoff
set resolved_slacks [slacks resolved]

set file [open $table w]
puts $file "group\tdirection\tside\tsigned_off_ps\tresolved_ps"
dict for {key slack} $signed_off {
  puts $file [join [concat $key [list $slack [dict get $resolved_slacks $key]]] \t]
}
close $file
set file [open [file rootname $table].delays.tsv w]
puts $file "direction\tport\tside\tclock\tbudget_ps\treference"
foreach delay $delays { puts $file [join $delay \t] }
close $file
puts "sdc: wrote $table"
exit 0
