# ============================================================================
# handoff_sdc.tcl      Standalone constraints of one mode and corner
# ============================================================================

# Run by the flow's 'make run' once a mode and corner (HANDOFF_MODE func or
# shift, HANDOFF_CORNER slow or fast). The project's constraints are read
# as sign-off reads them, with every SDC command that they run recorded,
# arguments resolved. The file written from the record names no register,
# helper or variable, and handoff_sdc_check.tcl compares its slack with
# the slack recorded here.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set mode          $::env(HANDOFF_MODE)
set view_corner   $::env(HANDOFF_CORNER)
set out           $::env(HANDOFF_DIR)
set work          $::env(HANDOFF_WORK)
set constraints   $::env(NLPC_SDC_FILE)
set corner_label  [dict get {slow SS fast FF} $view_corner]

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics
# ----------------------------------------------------------------------------

# ASAP7 clock gates time a falling edge only when ENA or SE is 1, and that
# condition disables the cell's default arc, so a gate held open in shift
# mode passes no rising edge. The sequential libraries are read from copies
# without the condition, as sign-off reads them.
set mended [file join $work liberty]
file mkdir $mended
set key "[string toupper $view_corner]_LIB_FILES"
set libraries {}
foreach library $::env($key) {
  if {[regexp {_SEQ_.*\.lib$} $library]} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      error "handoff_sdc: no clock-gate condition in $library"
    }
    set library [file join $mended [file tail $library]]
    set handle [open $library w]
    puts -nonewline $handle $text
    close $handle
  }
  lappend libraries $library
}
set handle [open $work/libraries_$view_corner.txt w]
puts $handle [join $libraries \n]
close $handle

define_corners $view_corner
foreach library $libraries {
  read_liberty -corner $view_corner $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Routed parasitics come first, because the constraints pick the register
# nearest the mean clock arrival from the timing at read time
read_spef $::env(RESULTS_DIR)/6_final.spef

# ----------------------------------------------------------------------------
# Project constraints, recorded
# ----------------------------------------------------------------------------

set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense
  set_case_analysis set_logic_zero set_logic_one set_logic_dc
  set_driving_cell set_input_transition set_load set_fanout_load
  set_timing_derate set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path group_path
  set_disable_timing set_clock_gating_check set_max_transition
  set_max_capacitance set_max_fanout set_min_pulse_width set_max_time_borrow
  set_data_check set_ideal_network set_sense
}

set handle [open $constraints]
set source_lines [split [read $handle] \n]
close $handle

# A timing command that is not recorded would be lost without a trace
foreach line $source_lines {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_:]*)} $line -> word]} {
    continue
  }
  if {[info commands $word] eq "" || $word in $sdc_commands} {
    continue
  }
  if {[string match ::sta::* [namespace origin $word]]} {
    error "handoff_sdc: the constraints use $word, which this script does not carry over"
  }
}

# Each command run by the constraints' reader itself, with its arguments as
# the command received them and the line it came from. Calls from inside
# procs, such as the mean-arrival helper's, are not the constraints' own.
set recorded {}
proc record_command {command operation} {
  set level [expr {[info frame] - 1}]
  set frame [info frame $level]
  while {$level > 1 && ![string match "[lindex $command 0] *" [string trim [dict get $frame cmd]]]} {
    incr level -1
    set frame [info frame $level]
  }
  if {![dict exists $frame proc] || [dict get $frame proc] ne "::sta::include_file"} {
    return
  }
  set text [string trim [dict get $frame cmd]]
  set line [expr {$::sta::include_line - 1}]
  while {$line >= 0 && [string trim [lindex $::source_lines $line]] ne $text} {
    incr line -1
  }
  if {$line < 0} {
    error "handoff_sdc: no line of the constraints reads '$text'"
  }
  lappend ::recorded [list $line $command]
}

foreach command $sdc_commands {
  trace add execution $command enter record_command
}
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(NLPC_TEST_PINS_FREE)
set ::clock_tree_built 1
read_sdc $constraints
foreach command $sdc_commands {
  trace remove execution $command enter record_command
}
if {![llength $recorded]} {
  error "handoff_sdc: no constraint recorded from $constraints"
}

# ----------------------------------------------------------------------------
# Slack with the project's constraints
# ----------------------------------------------------------------------------

proc object_names {objects} {
  lmap object $objects {get_full_name $object}
}

# Worst setup and hold slack of each clock's endpoints, and of every port
proc worst_slack {clock side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -to [get_clocks $clock]] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "handoff_sdc: no [dict get {max setup min hold} $side] path ends on $clock"
  }
  return $worst
}

set handle [open $work/reference_${mode}_$view_corner.txt w]
foreach clock [lsort [object_names [all_clocks]]] {
  puts $handle [format "clock %s setup %s hold %s" $clock [worst_slack $clock max] [worst_slack $clock min]]
}
foreach port [lsort [object_names [get_ports *]]] {
  set object [get_ports $port]
  puts $handle [format "port %s setup %s hold %s" $port \
    [get_property $object slack_max] [get_property $object slack_min]]
}
close $handle
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Mean clock arrival
# ----------------------------------------------------------------------------

# Each budget's reference register, with its early and late clock arrival
# (rising edge) and its clock's mean arrival over all registers
set references {}
foreach item $recorded {
  set command [lindex $item 1]
  set at [lsearch -exact $command -reference_pin]
  if {$at < 0} {
    continue
  }
  set pin   [lindex $command [expr {$at + 1}]]
  set clock [lindex $command [expr {[lsearch -exact $command -clock] + 1}]]
  if {[regexp {^_[0-9a-f]+_p_Clock$} $clock]} {
    set clock [get_full_name $clock]
  }
  dict set references $pin [dict create clock $clock \
    early [get_property $pin arrival_min_rise] late [get_property $pin arrival_max_rise]]
}

set table $out/nlpc_top_clock_arrival.csv
set fresh [expr {![file exists $table]}]
set handle [open $table a]
if {$fresh} {
  puts $handle "mode,corner,clock,mean_ps,reference_register,reference_early_ps,reference_late_ps"
}
set means {}
dict for {pin arrival} $references {
  set clock [dict get $arrival clock]
  dict set means $clock [mean_clock_arrival $clock]
  puts $handle [format "%s,%s,%s,%.1f,%s,%.1f,%.1f" $mode $view_corner $clock [dict get $means $clock] \
    [get_full_name [get_cells -of_objects $pin]] [dict get $arrival early] [dict get $arrival late]]
}
close $handle

# ----------------------------------------------------------------------------
# Standalone constraints
# ----------------------------------------------------------------------------

# Objects by name: whole buses as name[*], all inputs or outputs as such
proc object_text {objects} {
  if {![llength $objects]} {
    return ""
  }
  set groups {}
  foreach object $objects {
    if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $object -> type]} {
      return ""
    }
    dict lappend groups $type $object
  }
  set parts {}
  dict for {type members} $groups {
    switch $type {
      Port {
        set names [lsort -dictionary [object_names $members]]
        if {$names eq [lsort -dictionary [object_names [all_inputs]]]} {
          lappend parts {[all_inputs]}
          continue
        }
        if {$names eq [lsort -dictionary [object_names [all_outputs]]]} {
          lappend parts {[all_outputs]}
          continue
        }
        set patterns {}
        foreach name $names {
          if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
            set bits [lsearch -all -glob $names "$bus\\\[*\\\]"]
            if {[llength $bits] == [llength [get_ports $bus\[*\]]]} {
              set name "$bus\[*\]"
            }
          }
          if {$name ni $patterns} {
            lappend patterns $name
          }
        }
        lappend parts "\[get_ports {[join $patterns]}\]"
      }
      Pin         { lappend parts "\[get_pins {[object_names $members]}\]" }
      Instance    { lappend parts "\[get_cells {[object_names $members]}\]" }
      Net         { lappend parts "\[get_nets {[object_names $members]}\]" }
      Clock       { lappend parts "\[get_clocks {[object_names $members]}\]" }
      LibertyCell { lappend parts "\[get_lib_cells {[lmap cell $members {string cat */ [get_name $cell]}]}\]" }
      default     { error "handoff_sdc: no name for a $type" }
    }
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[concat [join $parts]\]"
}

proc argument_text {argument} {
  set text [object_text $argument]
  if {$text ne ""} {
    return $text
  }
  if {[regexp {^[-A-Za-z0-9_.+]+$} $argument]} {
    return $argument
  }
  return "{$argument}"
}

# A port delay against a reference register becomes a delay against the
# clock edge at the port. The timer counts the register's late clock
# arrival on setup paths and its early arrival on hold paths, for outputs
# as for inputs, so that arrival is added to an input's budget and taken
# from an output's.
proc command_lines {command} {
  set name [lindex $command 0]
  set rest [lrange $command 1 end]
  if {"-reference_pin" ni $rest} {
    return [list [join [linsert [lmap argument $rest {argument_text $argument}] 0 $name]]]
  }
  set reference ""
  set sides {}
  set kept {}
  set values {}
  for {set index 0} {$index < [llength $rest]} {incr index} {
    set argument [lindex $rest $index]
    switch -- $argument {
      -reference_pin {
        incr index
        set reference [lindex $rest $index]
      }
      -clock {
        incr index
        lappend kept -clock [argument_text [lindex $rest $index]]
      }
      -max - -min {
        lappend sides $argument
      }
      default {
        if {[string match -* $argument]} {
          lappend kept $argument
        } else {
          lappend values $argument
        }
      }
    }
  }
  if {$name ni {set_input_delay set_output_delay} || [llength $values] != 2} {
    error "handoff_sdc: cannot resolve '[join $command]'"
  }
  lassign $values delay objects
  if {![llength $sides]} {
    set sides {-max -min}
  }
  set early [get_property $reference arrival_min_rise]
  set late  [get_property $reference arrival_max_rise]
  set lines {}
  foreach side $sides {
    switch "$name $side" {
      "set_input_delay -max"  { set value [expr {$delay + $late}] }
      "set_input_delay -min"  { set value [expr {$delay + $early}] }
      "set_output_delay -max" { set value [expr {$delay - $late}] }
      "set_output_delay -min" { set value [expr {$delay - $early}] }
    }
    lappend lines [join [list $name {*}$kept $side [format %.3f $value] [object_text $objects]]]
  }
  return $lines
}

# Section titles and comments come from the constraints' own lines: the
# ruled title above each command, and the nearest comment above it within
# that title's section.
proc section_of {line} {
  for {set index $line} {$index >= 2} {incr index -1} {
    if {[regexp {^# -{20,}$} [lindex $::source_lines $index]]
        && [regexp {^# -{20,}$} [lindex $::source_lines [expr {$index - 2}]]]} {
      return [list [expr {$index - 1}] [string range [lindex $::source_lines [expr {$index - 1}]] 2 end]]
    }
  }
  return {-1 {}}
}

proc comment_of {line top} {
  set index [expr {$line - 1}]
  while {$index > $top && ![regexp {^\s*#} [lindex $::source_lines $index]]} {
    incr index -1
  }
  set block {}
  while {$index > $top + 1 && [regexp {^\s*#\s?(.*)$} [lindex $::source_lines $index] -> text]} {
    set block [linsert $block 0 "# $text"]
    incr index -1
  }
  return [join $block \n]
}

# Long lines broken at spaces, with numbers kept beside their units
proc write_wrapped {handle text lead continuation indent} {
  set line ""
  regsub -all {(\d) (ps|fF)\M} $text "\\1\u00a0\\2" text
  foreach word [split $text " "] {
    set word [string map [list \u00a0 " "] $word]
    if {$line ne "" && [string length "$lead$line $word"] > 76} {
      puts $handle "$lead$line$continuation"
      set lead $indent
      set line ""
    }
    set line [expr {$line eq "" ? $word : "$line $word"}]
  }
  puts $handle "$lead$line"
}

set rule "# [string repeat - 76]"
set file_name nlpc_top_${mode}_$view_corner.sdc
set clock_arrivals [join [lmap clock [dict keys $means] {format "%.1f ps for %s" [dict get $means $clock] $clock}] " and "]
set handle [open $out/$file_name w]
puts $handle "# [string repeat = 76]"
puts $handle [format "# %-20s nlpc_top, %s mode, %s corner" $file_name $mode $corner_label]
puts $handle "# [string repeat = 76]"
puts $handle ""
write_wrapped $handle "Times in ps, loads in fF. The figures come from the project's constraints\
  on the signed-off layout, timed with the $corner_label libraries and the routed parasitics, and\
  clocks are propagated." "# " "" "# "
puts $handle "#"
write_wrapped $handle "Port budgets count from the registers' mean clock arrival, which is\
  $clock_arrivals at this corner. Each input and output delay below holds its\
  budget plus the clock arrival at the register nearest that mean\
  (nlpc_top_clock_arrival.csv), so these figures hold at $corner_label alone." "# " "" "# "
puts $handle ""
puts $handle "set_units -time ps -capacitance fF"

set last_section ""
set last_comment ""
set propagated {}
foreach clock [all_clocks] {
  if {[$clock is_propagated]} {
    lappend propagated [get_full_name $clock]
  }
}
foreach item $recorded {
  lassign $item line command
  lassign [section_of $line] top section
  set comment [comment_of $line $top]
  if {$section ne $last_section} {
    if {$last_section eq "Clocks" && [llength $propagated]} {
      puts $handle "set_propagated_clock \[get_clocks {$propagated}\]"
      set propagated {}
    }
    if {$section ne ""} {
      puts $handle "\n$rule\n# $section\n$rule"
    }
    set last_section $section
    puts $handle ""
  } elseif {$comment ne "" && $comment ne $last_comment} {
    puts $handle ""
  }
  if {$comment ne "" && $comment ne $last_comment} {
    puts $handle $comment
    set last_comment $comment
  }
  foreach text [command_lines $command] {
    if {[string length $text] > 100} {
      write_wrapped $handle $text "" " \\" "    "
    } else {
      puts $handle $text
    }
  }
}
if {[llength $propagated]} {
  error "handoff_sdc: the constraints have no Clocks section for set_propagated_clock"
}
close $handle
puts "handoff_sdc: $file_name from [llength $recorded] commands, $clock_arrivals"
