# =============================================================================
# check_setup.tcl      Constraint, placement and supply checks of a database
# =============================================================================

# Run by the flow's 'make run' in one session per mode. Reads CHECK_ODB and
# the project's SDC (NLPC_SDC_FILE) as written, and writes PASS or FAIL with
# every fault to CHECK_RESULT. The SDC is read as sign-off reads it after
# placement; the tree is not built yet.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set mode   $::env(SIGNOFF_MODE)
set faults {}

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
if {[catch {read_sdc $::env(NLPC_SDC_FILE)} message]} {
  lappend faults "sdc: $message"
}
rename ::sta::sta_warn {}
rename ::sta::check_setup_sta_warn ::sta::sta_warn
foreach warning $::sdc_warnings {
  lappend faults "sdc: $warning"
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# =============================================================================
# Unconstrained endpoints, missing delays, loops
# =============================================================================

# OpenSTA passes no clock through an ICG whose test enable is held at 1, so
# the registers behind the tile's clock gates read as unclocked in shift
# mode. There only the delays and loops are checked; sign-off times them.
if {$mode eq "shift"} {
  set errors [sta::check_timing_cmd 1 1 1 0 0 1 1]
} else {
  set errors [sta::check_timing_cmd 1 1 1 1 1 1 1]
}
foreach error $errors {
  set objects [lrange $error 1 end]
  set shown [lrange $objects 0 9]
  if {[llength $objects] > 10} {
    lappend shown "... [expr {[llength $objects] - 10}] more"
  }
  lappend faults "timing: [lindex $error 0] [join $shown {, }]"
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
foreach fault $faults {
  puts $result "  $fault"
  puts "check_setup: $fault"
}
close $result
puts "check_setup: [expr {[llength $faults] ? "FAIL" : "PASS"}] in mode $mode"
