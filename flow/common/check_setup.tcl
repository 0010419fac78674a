# =============================================================================
# check_setup.tcl      Constraint, placement and supply checks of a database
# =============================================================================

# Run by the flow's 'make run' in one session per mode. Reads CHECK_ODB and
# the project's SDC (NLPC_SDC_FILE) as written, and writes PASS or FAIL with
# every fault to CHECK_RESULT. The SDC is read as sign-off reads it after
# placement; the tree is not built yet. CHECK_MODES names every mode of the
# level, so that an endpoint this mode leaves untimed can be looked up in
# the others.

source $::env(SCRIPTS_DIR)/util.tcl

# ASAP7 clock gates time a falling edge only when ENA or SE is 1, and that
# condition disables the cell's default arc, so a gate held open passes no
# rising edge and its registers read as unclocked. The check reads copies
# of the sequential libraries without the condition, as sign-off does.
set mended [file join [file dirname [file normalize $::env(CHECK_RESULT)]] liberty]
file mkdir $mended
foreach corner $::env(CORNERS) {
  set key "[string toupper $corner]_LIB_FILES"
  set files {}
  foreach lib $::env($key) {
    if {[regexp {_SEQ_.*\.lib$} $lib]} {
      set handle [open $lib]
      set text [read $handle]
      close $handle
      set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$count} {
        set lib [file join $mended [file tail $lib]]
        set handle [open $lib w]
        puts -nonewline $handle $text
        close $handle
      }
    }
    lappend files $lib
  }
  set ::env($key) $files
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set mode   $::env(SIGNOFF_MODE)
set faults {}

proc constant {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

proc find_object {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return ""
  }
  return $pin
}

proc without {names removed} {
  set kept {}
  foreach name $names {
    if {$name ni $removed} {
      lappend kept $name
    }
  }
  return $kept
}

# Lists longer than ten names are cut short
proc listed {kind names} {
  set shown [lrange $names 0 9]
  if {[llength $names] > 10} {
    lappend shown "... [expr {[llength $names] - 10}] more"
  }
  return "timing: [llength $names] [string map {_ { }} $kind]: [join $shown {, }]"
}

# A pin with a constant value, or a data pin whose every setup check waits
# on a constant clock, can carry no path in this mode.
proc idle {pin} {
  if {[constant $pin]} {
    return 1
  }
  set clocks {}
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "setup"} {
        lappend clocks [constant [$edge from_pin]]
      }
    }
    $edges finish
  }
  expr {[llength $clocks] && 0 ni $clocks}
}

# =============================================================================
# Constraints that match nothing
# =============================================================================

# Every warning raised while the SDC is read counts as a fault
set ::sdc_warnings {}
rename ::sta::sta_warn ::sta::check_setup_sta_warn
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::check_setup_sta_warn $id $message
}

# Path exceptions are held back until the missing delays and unconstrained
# endpoints have been listed, as sign-off lists them, and are applied after.
set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set ::held_exceptions {}
foreach command $exceptions {
  rename ::$command ::check_setup_$command
  proc ::$command {args} "lappend ::held_exceptions \[list $command {*}\$args\]"
}
if {[catch {read_sdc $::env(NLPC_SDC_FILE)} message]} {
  lappend faults "sdc: $message"
  if {[info exists ::env(CHECK_TIMED_QUERY)]} {
    set answer [open $::env(CHECK_TIMED_ANSWER) w]
    puts $answer "#sdc $message"
    close $answer
    exit
  }
}
foreach command $exceptions {
  rename ::$command {}
  rename ::check_setup_$command ::$command
}

# Missing delays and unconstrained endpoints before the exceptions
set checks {
  input_delay      {1 0 0 0 0 0 0}
  output_delay     {0 1 0 0 0 0 0}
  multiple_clocks  {0 0 1 0 0 0 0}
  no_clock         {0 0 0 1 0 0 0}
  endpoints        {0 0 0 0 1 0 0}
  loops            {0 0 0 0 0 1 0}
  generated_clocks {0 0 0 0 0 0 1}
}
if {[info exists ::env(CHECK_TIMED_QUERY)]} {
  set checks {}
}
set findings {}
foreach {kind flags} $checks {
  foreach error [sta::check_timing_cmd {*}$flags] {
    lappend findings [list $kind [lrange $error 1 end]]
  }
}

foreach call $::held_exceptions {
  if {[catch {{*}$call} message]} {
    lappend faults "sdc: [lindex $call 0]: $message"
  }
}

rename ::sta::sta_warn {}
rename ::sta::check_setup_sta_warn ::sta::sta_warn
foreach warning $::sdc_warnings {
  lappend faults "sdc: $warning"
}

# =============================================================================
# Endpoints timed in this mode
# =============================================================================

# An endpoint counts as timed when a setup or path-delay check ends on it
# once every exception is applied.
proc timed_endpoints {names} {
  set pins {}
  foreach name $names {
    set pin [find_object $name]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  set timed {}
  if {[llength $pins]} {
    foreach end [find_timing_paths -path_delay max -to $pins -group_path_count 10000000 -endpoint_path_count 1] {
      dict set timed [get_full_name [get_property $end endpoint]] 1
    }
  }
  return [dict keys $timed]
}

# A session started by another mode's check only answers which of its
# endpoints this mode times.
if {[info exists ::env(CHECK_TIMED_QUERY)]} {
  set query [open $::env(CHECK_TIMED_QUERY)]
  set names [split [string trim [read $query]] "\n"]
  close $query
  set answer [open $::env(CHECK_TIMED_ANSWER) w]
  foreach name [timed_endpoints $names] {
    puts $answer $name
  }
  close $answer
  exit
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# =============================================================================
# Unconstrained endpoints, missing delays, loops
# =============================================================================

# Judged as sign-off judges them: a pin that this mode holds constant or
# leaves without a running clock is skipped; a port without a delay passes
# when an exception (set_max_delay on an asynchronous input) still times a
# path through it; an endpoint passes when this mode or another one times it.
set untimed {}
set notes   {}
foreach finding $findings {
  lassign $finding kind names
  set left {}
  foreach name $names {
    set pin [find_object $name]
    if {$pin ne "" && [idle $pin]} {
      continue
    }
    switch $kind {
      input_delay {
        if {[llength [find_timing_paths -path_delay min_max -from $pin]]} {
          lappend notes "note: $name has no input delay and is timed by an exception alone"
          continue
        }
      }
      output_delay {
        if {[llength [find_timing_paths -path_delay min_max -to $pin]]} {
          lappend notes "note: $name has no output delay and is timed by an exception alone"
          continue
        }
      }
      endpoints {
        lappend untimed $name
        continue
      }
    }
    lappend left $name
  }
  if {[llength $left]} {
    lappend faults [listed $kind $left]
  }
}

if {[llength $untimed]} {
  set untimed [lsort -unique $untimed]
  set count [llength $untimed]
  set untimed [without $untimed [timed_endpoints $untimed]]
  if {$count > [llength $untimed]} {
    lappend notes "note: [expr {$count - [llength $untimed]}] endpoints are timed only through exceptions in this mode"
  }
}

# Each other mode is read in a session of its own, from the same database.
# Without CHECK_MODES every mode of the project is tried, and one that the
# level's SDC does not define is passed over.
set all_modes {func shift merged}
if {[info exists ::env(CHECK_MODES)]} {
  set all_modes $::env(CHECK_MODES)
}
set other_modes [lsearch -all -inline -not -exact $all_modes $mode]
foreach other $other_modes {
  if {![llength $untimed]} {
    break
  }
  set query  "$::env(CHECK_RESULT).$other.query"
  set answer "$::env(CHECK_RESULT).$other.timed"
  set handle [open $query w]
  puts $handle [join $untimed "\n"]
  close $handle
  file delete $answer
  set saved $::env(SIGNOFF_MODE)
  set ::env(SIGNOFF_MODE) $other
  set ::env(CHECK_TIMED_QUERY)  $query
  set ::env(CHECK_TIMED_ANSWER) $answer
  set status [catch {exec {*}$::env(OPENROAD_CMD) -no_splash [info script] > $::env(CHECK_RESULT).$other.log 2>@1} message]
  set ::env(SIGNOFF_MODE) $saved
  unset ::env(CHECK_TIMED_QUERY) ::env(CHECK_TIMED_ANSWER)
  if {$status || ![file exists $answer]} {
    lappend faults "timing: the endpoint lookup in mode $other failed, see $::env(CHECK_RESULT).$other.log"
    break
  }
  set handle [open $answer]
  set timed_there [split [string trim [read $handle]] "\n"]
  close $handle
  if {[string match "#sdc *unknown mode*" [lindex $timed_there 0]] && ![info exists ::env(CHECK_MODES)]} {
    continue
  }
  if {[string match "#sdc *" [lindex $timed_there 0]]} {
    lappend faults "timing: mode $other: [string range [lindex $timed_there 0] 5 end]"
    break
  }
  set count [llength $untimed]
  set untimed [without $untimed $timed_there]
  if {$count > [llength $untimed]} {
    lappend notes "note: [expr {$count - [llength $untimed]}] endpoints untimed here are timed in mode $other"
  }
}
if {[llength $untimed]} {
  lappend faults [listed "unconstrained_endpoints" $untimed]
}

# =============================================================================
# Placement and macros
# =============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

if {[catch {check_placement -verbose} message]} {
  lappend faults "placement: $message"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro: [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: [$inst getName] lies outside the core"
  }
}

# =============================================================================
# Supplies
# =============================================================================

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend faults "supply: [expr {$unconnected - 10}] more supply pins are not connected"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {![llength [$net getBTerms]]} {
    lappend faults "supply: [$net getName] has no pin"
  }
  if {[catch {check_power_grid -net [$net getName] -error_file /dev/null} message]} {
    lappend faults "supply: [$net getName] grid check: $message"
  }
}

# =============================================================================
# Result
# =============================================================================

set result [open $::env(CHECK_RESULT) w]
if {[llength $faults]} {
  puts $result "FAIL $mode"
} else {
  puts $result "PASS $mode"
}
foreach line [concat $faults $notes] {
  puts $result "  $line"
  puts "check_setup: $line"
}
close $result
puts "check_setup: [expr {[llength $faults] ? "FAIL" : "PASS"}] in mode $mode"
