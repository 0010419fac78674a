# ============================================================================
# power_corners.tcl    Workload power of one level at one corner
# ============================================================================

# One openroad session for each level and corner. Every input comes from the
# environment (see scripts/power_corners.sh).

set level  $::env(POWER_LEVEL)
set corner $::env(POWER_CORNER)
set out    $::env(POWER_OUT)
file mkdir $out

proc stop {reason} {
  puts "POWER FAIL: $reason"
  exit 1
}

# The net on an instance pin or on a port's pin, or NULL
proc pin_net {pin} {
  if {[$pin is_top_level_port]} {
    return [[$pin term] net]
  }
  return [$pin net]
}

proc connected_pins {} {
  set pins {}
  foreach cell [get_cells -hierarchical *] {
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[pin_net $pin] ne "NULL"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set macro_libraries $::env(POWER_MACRO_LIBRARIES)
set inputs [concat \
  [list $::env(POWER_LIBRARIES) $::env(POWER_ODB) $::env(POWER_SPEF)] \
  [list $::env(POWER_SDC) $::env(POWER_ACTIVITY)] $macro_libraries]
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "missing $path"
  }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells
set handle [open $::env(POWER_LIBRARIES)]
set libraries [split [string trim [read $handle]] \n]
close $handle
foreach library $libraries {
  read_liberty $library
}

# OpenSTA spreads activity only along the arcs that it walks from the
# netlist's inputs, and a clock-to-output arc ends that walk, so the
# workload activity of every net that a tile or the SRAM drives would be
# dropped. The macro views are read from copies in which those arcs are
# combinational.
file mkdir $out/liberty
foreach library $macro_libraries {
  set handle [open $library]
  set text [read $handle]
  close $handle
  set count [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational;} text]
  if {$count == 0} {
    stop "no clock-to-output arc in $library"
  }
  set copy $out/liberty/[file tail $library]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  read_liberty $copy
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------

read_db $::env(POWER_ODB)

# The port budgets are left at the ideal clock edge (::clock_tree_built is
# not set), because delete_clock below crashes OpenSTA on an input delay
# with a reference pin. Port delays carry no power.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)

# Propagated, or the clock pins are left without a slew once the clocks go
set_propagated_clock [all_clocks]

# Parasitics
read_spef $::env(POWER_SPEF)
report_parasitic_annotation > $out/annotation.txt
set handle [open $out/annotation.txt]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "parasitic annotation not reported"
}

# Drivers that load nothing (dummy clock loads, an unread input) have no
# parasitics, and every other driver must have them.
set drivers [get_pins -hierarchical -filter "direction == output" *]
foreach port [all_inputs] {
  lappend drivers [sta::find_pin [get_full_name $port]]
}
set dangling 0
foreach pin $drivers {
  set net [pin_net $pin]
  if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    incr dangling
  }
}
if {$partial > 0 || $unannotated > $dangling} {
  stop "parasitics missing on [expr {$unannotated - $dangling}] driven nets, $partial partly"
}

# ----------------------------------------------------------------------------
# Macros and clock tree
# ----------------------------------------------------------------------------

# Macros
set block_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}
set macros {}
foreach master $block_masters {
  lappend macros {*}[get_cells -hierarchical -filter "ref_name == $master" *]
}

# The clock tree holds the cells reached from each clock source whose every
# output carries a clock. Registers and macros end it.
array set ends {}
foreach cell [concat [all_registers -cells] $macros] {
  set ends([string map {\\ {}} [get_full_name $cell]]) 1
}
set clock_cells {}
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend nets [pin_net $source]
  }
}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [string map {\\ {}} [get_full_name $cell]]
      if {[info exists ends($name)]} {
        continue
      }
      set ends($name) 1
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      set clocked [llength $outputs]
      foreach output $outputs {
        if {![llength [get_property $output clocks]]} {
          set clocked 0
        }
      }
      if {$clocked} {
        lappend clock_cells $cell
        foreach output $outputs {
          if {[pin_net $output] ne "NULL"} {
            lappend next [pin_net $output]
          }
        }
      }
    }
  }
  set nets $next
}
if {![llength $clock_cells]} {
  stop "no clock tree found"
}

# The clocks go before the power is found, because the combinational macro
# arcs would carry them on to the macro outputs, whose nets would then toggle
# at the clock's rate instead of the workload's.
delete_clock [all_clocks]

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The activity file keeps its table in namespace so, with the hierarchy
# joined by dots. Every connected pin must be in it.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

set pins [connected_pins]
set missing 0
foreach pin $pins {
  if {![info exists ::so::activity([string map {\\ {} / .} [get_full_name $pin]])]} {
    incr missing
  }
}
if {![llength $pins] || $missing > 0} {
  stop "$missing of [llength $pins] connected pins have no activity in $::env(POWER_ACTIVITY)"
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Level and clock tree
set scene [sta::cmd_scene]
lassign [sta::design_power $scene] internal switching leakage total

set clock_power 0.0
foreach cell $clock_cells {
  set clock_power [expr {$clock_power + [lindex [sta::instance_power $cell $scene] 3]}]
}

# The macros' view power is kept apart from the level's own cells.
set macro_power 0.0
set by_master {}
foreach cell $macros {
  lassign [sta::instance_power $cell $scene] macro_internal macro_switching macro_leakage power
  set internal    [expr {$internal - $macro_internal}]
  set switching   [expr {$switching - $macro_switching}]
  set leakage     [expr {$leakage - $macro_leakage}]
  set total       [expr {$total - $power}]
  set macro_power [expr {$macro_power + $power}]
  dict lappend by_master [get_property $cell ref_name] $power
}
dict for {master powers} $by_master {
  puts [format "POWER INFO: %d %s, %.6f mW from the view" [llength $powers] $master \
    [expr {[tcl::mathop::+ {*}$powers] * 1e3}]]
}

# The power must have been found with that activity on every pin.
set missing 0
foreach pin $pins {
  if {[lindex [get_property $pin activity] 2] ne "user"} {
    incr missing
  }
}
if {$missing > 0} {
  stop "$missing of [llength $pins] connected pins without workload activity in the power"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set line [format "POWER %s %s total_mw=%.6f internal_mw=%.6f switching_mw=%.6f leakage_mw=%.6f clock_mw=%.6f macro_mw=%.6f clock_cells=%d macros=%d pins=%d" \
  $level $corner [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
  [expr {$leakage * 1e3}] [expr {$clock_power * 1e3}] [expr {$macro_power * 1e3}] \
  [llength $clock_cells] [llength $macros] [llength $pins]]
puts $line
set handle [open $out/summary.txt w]
puts $handle $line
close $handle
