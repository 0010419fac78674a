# ============================================================================
# handoff_sdc_check.tcl  Standalone constraints against the project's slack
# ============================================================================

# Run by the flow's 'make run' after handoff_sdc.tcl, in a session of its
# own, for the same mode and corner. The written constraints are read
# without the sign-off helper and without SIGNOFF_MODE, on the same
# libraries, layout and parasitics, and each clock's worst setup and hold
# slack and every port's must equal those of the project's constraints
# within HANDOFF_SLACK_PS. The verdict goes to the log and to
# check_MODE_CORNER.txt in HANDOFF_WORK.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set mode        $::env(HANDOFF_MODE)
set view_corner $::env(HANDOFF_CORNER)
set out         $::env(HANDOFF_DIR)
set work        $::env(HANDOFF_WORK)
set tolerance   $::env(HANDOFF_SLACK_PS)
set sdc         $out/nlpc_top_${mode}_$view_corner.sdc
set reference   $work/reference_${mode}_$view_corner.txt
set verdict     $work/check_${mode}_$view_corner.txt

set faults {}
set lines  {}

proc finish {} {
  global faults lines verdict mode view_corner
  set result [expr {[llength $faults] ? "FAIL" : "PASS"}]
  set handle [open $verdict w]
  set shown [lrange $faults 0 19]
  if {[llength $faults] > 20} {
    lappend shown "... [expr {[llength $faults] - 20}] more"
  }
  foreach line [concat $lines [lmap fault $shown {string cat "FAULT " $fault}]] {
    puts $handle $line
    puts "handoff_sdc_check: $line"
  }
  puts $handle "$result $mode $view_corner"
  close $handle
  puts "handoff_sdc_check: $result $mode $view_corner"
  if {[llength $faults]} {
    exit 1
  }
}

foreach path [list $sdc $reference $work/libraries_$view_corner.txt] {
  if {![file isfile $path] || [file size $path] == 0} {
    lappend faults "missing $path"
    finish
  }
}

# ----------------------------------------------------------------------------
# Nothing from the sign-off setup
# ----------------------------------------------------------------------------

unset -nocomplain ::env(SIGNOFF_MODE) ::env(NLPC_TEST_PINS_FREE) ::clock_tree_built
set handle [open $sdc]
set number 0
foreach line [split [read $handle] \n] {
  incr number
  if {[regexp {^\s*#} $line]} {
    continue
  }
  foreach word {source env( /opt/ -reference_pin at_mean_arrival mean_clock_arrival} {
    if {[string first $word $line] >= 0} {
      lappend faults "[file tail $sdc] line $number uses '$word'"
    }
  }
}
close $handle

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics
# ----------------------------------------------------------------------------

set handle [open $work/libraries_$view_corner.txt]
set libraries [split [string trim [read $handle]] \n]
close $handle
define_corners $view_corner
foreach library $libraries {
  read_liberty -corner $view_corner $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

if {[catch {read_sdc $sdc} message]} {
  lappend faults "[file tail $sdc] does not read: $message"
  finish
}
if {[llength [info commands ::at_mean_arrival]] || [namespace exists ::clock_arrival]} {
  lappend faults "the sign-off helper was loaded"
}

# ----------------------------------------------------------------------------
# Slack against the project's constraints
# ----------------------------------------------------------------------------

proc worst_slack {clock side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -to [get_clocks $clock]] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Slacks are numbers or INF (no path), and INF only matches INF
proc differ {expected measured} {
  if {$expected eq $measured} {
    return 0
  }
  foreach value [list $expected $measured] {
    if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
      return 1
    }
  }
  set difference [expr {abs($expected - $measured)}]
  if {$difference > $::largest} {
    set ::largest $difference
  }
  return [expr {$difference > $::tolerance}]
}

set handle [open $reference]
set compared [dict create clock 0 port 0]
set largest  0.0
set columns  "%-6s %14s %17s %13s %16s"
lappend lines [format $columns clock setup_project setup_standalone hold_project hold_standalone]
foreach line [split [string trim [read $handle]] \n] {
  if {![regexp {^(clock|port) (\S+) setup (\S+) hold (\S+)$} $line -> kind name setup hold]} {
    lappend faults "unparsed line in [file tail $reference]: '$line'"
    continue
  }
  if {$kind eq "clock"} {
    if {[llength [get_clocks -quiet $name]] != 1} {
      lappend faults "no clock $name"
      continue
    }
    set measured_setup [worst_slack $name max]
    set measured_hold  [worst_slack $name min]
    lappend lines [format $columns $name $setup $measured_setup $hold $measured_hold]
  } else {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      lappend faults "no port $name"
      continue
    }
    set measured_setup [get_property $port slack_max]
    set measured_hold  [get_property $port slack_min]
  }
  if {[differ $setup $measured_setup]} {
    lappend faults "$kind $name setup slack $measured_setup, project $setup"
  }
  if {[differ $hold $measured_hold]} {
    lappend faults "$kind $name hold slack $measured_hold, project $hold"
  }
  dict incr compared $kind
}
close $handle
foreach {kind expected} [list clock [llength [all_clocks]] port [llength [get_ports *]]] {
  if {[dict get $compared $kind] != $expected} {
    lappend faults "[dict get $compared $kind] ${kind}s compared, the design has $expected"
  }
}
lappend lines [format "%d clocks and %d ports compared, largest difference %.4f ps, %s ps allowed" \
  [dict get $compared clock] [dict get $compared port] $largest $tolerance]
finish
