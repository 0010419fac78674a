# ============================================================================
# hold_report.tcl      Worst hold path through each hold buffer
# ============================================================================

# Run by the flow's 'make run' with HOLD_ODB, HOLD_SPEF, HOLD_MODE and
# HOLD_OUT set, one mode a session, at the fast corner alone.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set ::env(CORNERS) fast
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_ODB)
read_spef $::env(HOLD_SPEF)

# Sign-off's constraints of the mode, test pins held by case analysis
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(HOLD_MODE)
set ::env(NLPC_TEST_PINS_FREE) 0
read_sdc $::env(NLPC_SDC_FILE)

# Mean clock arrivals (ps) that the port budgets count from
source /opt/signoff/sdc.tcl
set mean_arrival [dict create]
foreach clock {clk hclk} {
  dict set mean_arrival $clock [mean_clock_arrival $clock]
}
puts "hold_report: mean clock arrival $mean_arrival"

# Hold buffers
set holds {}
foreach inst [get_cells -hierarchical *] {
  if {[regexp {(^|/)hold[0-9]+$} [get_full_name $inst]]} {
    lappend holds $inst
  }
}
if {[llength $holds] == 0} {
  error "hold_report: no hold buffers in $::env(HOLD_ODB)"
}

proc arc_delay {input output} {
  set delay 0.0
  foreach edge [get_timing_edges -from $input -to $output] {
    foreach property {delay_min_rise delay_min_fall} {
      set value [get_property $edge $property]
      if {$value ne "" && $value > $delay} {
        set delay $value
      }
    }
  }
  return $delay
}

proc buffer_delay {inst} {
  return [arc_delay [get_pins -of_objects $inst -filter "direction==input"] \
                    [get_pins -of_objects $inst -filter "direction==output"]]
}

# One line a hold buffer: its worst hold path's start and end, slack, the
# clock arrivals at launch and capture, the data delay, and the hold
# buffers on that path with their delay. Times in ps.
set handle [open $::env(HOLD_OUT) w]
puts $handle "buffer\tstart\tend\tslack\tlaunch\tcapture\tdata\tbuffers\tbuffer_delay"
set untimed 0
foreach inst $holds {
  set output [get_pins -of_objects $inst -filter "direction==output"]
  set path_end [lindex [find_timing_paths -through $output -path_delay min] 0]
  if {$path_end eq ""} {
    puts $handle "[get_full_name $inst]\t-\t-\t-\t-\t-\t-\t-\t-"
    incr untimed
    continue
  }
  set pins [[$path_end path] pins]
  set capture [expr {[$path_end target_clk_delay] * 1e12}]
  set launch  [expr {[[[$path_end path] start_path] arrival] * 1e12}]

  # The start is the first pin after the clock network: a register's
  # output, a macro's output or an input port
  set start ""
  set buffers 0
  set buffer_delay 0.0
  foreach pin [lreverse $pins] {
    set name [get_full_name $pin]
    set port [expr {[string first / $name] < 0 && $name ni {clk hclk}}]
    if {$start eq "" && ($port || [regexp {/(Q|QN)$} $name]
                         || [regexp {^(g_lane\[[0-9]+\]\.u_tile|u_coef_ram)/} $name])} {
      set start $name
    }
    if {$start ne "" && [regexp {(^|/)hold[0-9]+/Y$} $name]} {
      incr buffers
      set buffer_delay [expr {$buffer_delay + [buffer_delay [get_cells -of_objects $pin]]}]
    }
  }
  # A register launches at its clock pin: its clock-to-output delay is
  # taken off the arrival at its output
  if {[regexp {^(.*)/(Q|QN)$} $start -> register]} {
    set launch [expr {$launch - [arc_delay [get_pins $register/CLK] [get_pins $start]]}]
  }
  set data [expr {[$path_end data_arrival_time] * 1e12 - $launch}]
  puts $handle [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%.1f" [get_full_name $inst] $start \
    [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}] $launch $capture $data $buffers $buffer_delay]
}
close $handle
puts "hold_report: [llength $holds] hold buffers, $untimed without a timed path in mode $::env(HOLD_MODE)"
