# ============================================================================
# tile_liberty_check.tcl  Tile Liberty view against flat timing at tile ports
# ============================================================================

# One view (flat or liberty) and one corner a session, in sta, in func mode.
# Every input comes from the environment (see flow/common/flat.mk). The flat
# session writes the paths that the liberty session times again.

set view $::env(LIBERTY_CHECK_VIEW)
set flat_script [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# flat_timing.tcl ends its session with exit. While it runs, exit raises an
# error instead, so that the timed block stays loaded for the paths below.
if {$view eq "flat"} {
  rename exit flat_exit
  proc exit {{code 0}} {
    return -code error -errorcode [list FLAT_EXIT $code] "flat timing ended with exit $code"
  }
  set flat_status [catch {source $flat_script} flat_message flat_options]
  rename exit {}
  rename flat_exit exit
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set corner  $::env(FLAT_CORNER)
set out     $::env(LIBERTY_CHECK_OUT)
set count   $::env(LIBERTY_CHECK_PATHS)
file mkdir $out
set problems {}
set results  {}

proc conclude {} {
  global view corner out problems results
  set line [format "LIBERTY %-4s %-7s" $corner $view]
  dict for {key value} $results {
    append line " $key=$value"
  }
  if {[llength $problems]} {
    append line " result=FAIL ([join $problems {; }])"
  } else {
    append line " result=PASS"
  }
  puts $line
  set handle [open $out/${view}_summary.txt w]
  puts $handle $line
  close $handle
  exit [expr {[llength $problems] ? 1 : 0}]
}

proc fail {reason} {
  lappend ::problems $reason
  conclude
}

if {$view ni {flat liberty} || $corner ni {slow fast}} {
  fail "unknown view '$view' or corner '$corner'"
}
if {![string is integer -strict $count] || $count < 1} {
  fail "path count '$count' is not a positive number"
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# The worst path of a top register and a tile port: from the register through
# the port into the tile, or from the tile through the port to the register.
# In the Liberty view an input port is itself the endpoint. Returns slack,
# start instance and end pin, or nothing when no path exists.
proc key_slack {side direction register tile port} {
  global view out
  set cell [sta::find_instance $register]
  set pin  [sta::find_pin $tile/$port]
  if {$cell eq "NULL" || $pin eq "NULL"} {
    return {}
  }
  if {$direction eq "to_tile"} {
    set options [list -from $cell [expr {$view eq "flat" ? "-through" : "-to"}] $pin]
  } else {
    set options [list -through $pin -to $cell]
  }
  set worst {}
  foreach path_end [find_timing_paths -path_delay $side {*}$options] {
    set slack [get_property $path_end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]] \
                   [get_full_name [get_property $path_end endpoint]]]
    }
  }
  if {[llength $worst]} {
    report_checks -path_delay $side {*}$options -format full_clock_expanded -digits 1 >> $out/${view}_paths.rpt
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Flat session
# ----------------------------------------------------------------------------

if {$view eq "flat"} {
  if {$flat_status != 1 || [lindex [dict get $flat_options -errorcode] 0] ne "FLAT_EXIT"} {
    fail "flat timing did not finish: $flat_message"
  }

  # Flat timing may fail its own limits and still time every path. Only a
  # run that stopped before its last step fails here.
  set summary ""
  if {[file isfile $::env(FLAT_OUT)/summary.txt]} {
    set handle [open $::env(FLAT_OUT)/summary.txt]
    set summary [string trim [read $handle]]
    close $handle
  }
  if {![regexp {^FLAT func +\S+ .* hold_ps=-?[0-9.]+ .* cross_skew_ps=\S+ .*result=(PASS|FAIL)} $summary -> flat_result]} {
    fail "flat timing stopped early: '$summary'"
  }
  dict set results flat $flat_result

  set tiles [get_cells -filter "ref_name == nlpc_tile" *]
  set prefixes {}
  foreach tile $tiles {
    dict set prefixes [get_full_name $tile]/ [get_full_name $tile]
  }
  proc tile_of {name} {
    dict for {prefix tile} $::prefixes {
      if {[string first $prefix $name] == 0} {
        return $tile
      }
    }
    return ""
  }

  # A path of interest crosses the tile boundary once: from a top register
  # into a tile register (to_tile) or back (from_tile). Its tile port is the
  # tile's own net at the first or last pin inside the tile.
  proc crossing {path_end direction} {
    set points [get_property $path_end points]
    set tiles_on_path [lmap point $points {tile_of [get_full_name [get_property $point pin]]}]
    set changes 0
    for {set k 1} {$k < [llength $tiles_on_path]} {incr k} {
      if {[lindex $tiles_on_path $k] ne [lindex $tiles_on_path [expr {$k - 1}]]} {
        incr changes
      }
    }
    set start_inside [expr {[lindex $tiles_on_path 0] ne ""}]
    set end_inside   [expr {[lindex $tiles_on_path end] ne ""}]
    if {$start_inside && $end_inside} {
      return [dict create skip "tile to tile"]
    }
    if {$changes != 1 || $start_inside != ($direction eq "from_tile")} {
      return [dict create problem "path crosses the tile boundary $changes times to [get_full_name [get_property $path_end endpoint]]"]
    }
    if {$direction eq "to_tile"} {
      set outside [get_property $path_end startpoint]
      set index [lsearch -not -exact $tiles_on_path ""]
      set wanted input
    } else {
      set outside [get_property $path_end endpoint]
      set index [expr {[llength $tiles_on_path] - 1 - [lsearch -not -exact [lreverse $tiles_on_path] ""]}]
      set wanted output
    }
    if {[$outside is_top_level_port]} {
      return [dict create skip "top port"]
    }
    set tile [lindex $tiles_on_path $index]
    set net  [get_full_name [get_nets -of_objects [get_property [lindex $points $index] pin]]]
    set port [string range $net [string length $tile/] end]
    set pin  [sta::find_pin $tile/$port]
    if {[string first $tile/ $net] != 0 || $pin eq "NULL" || [get_property $pin direction] ne $wanted} {
      return [dict create problem "no $wanted port of $tile on net $net"]
    }
    return [dict create register [get_full_name [get_cells -of_objects $outside]] tile $tile port $port]
  }

  set tile_inputs  [get_pins -of_objects $tiles -filter "direction == input && name != clk"]
  set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
  set rows {}
  set skipped 0
  foreach side {max min} check {setup hold} {
    foreach direction {to_tile from_tile} pins [list $tile_inputs $tile_outputs] {
      # Keys first: each find_timing_paths frees the path ends of the one
      # before
      set keys {}
      foreach path_end [find_timing_paths -path_delay $side -through $pins -sort_by_slack \
                          -group_path_count [expr {50 * $count}] -endpoint_path_count 1] {
        set found [crossing $path_end $direction]
        if {[dict exists $found problem]} {
          lappend problems "$check $direction: [dict get $found problem]"
          continue
        }
        if {[dict exists $found skip]} {
          puts "LIBERTY INFO: $check $direction path skipped ([dict get $found skip]):\
                [get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
          incr skipped
          continue
        }
        set key [list [dict get $found register] [dict get $found tile] [dict get $found port]]
        if {$key ni $keys && [llength $keys] < $count} {
          lappend keys $key
        }
      }
      if {![llength $keys]} {
        fail "no $check path $direction from or to a top register"
      }
      foreach key $keys {
        set worst [key_slack $side $direction {*}$key]
        if {![llength $worst]} {
          fail "flat timing finds no $check path for $key"
        }
        lappend rows [list $check $direction {*}$key [format %.1f [lindex $worst 0]] {*}[lrange $worst 1 2]]
      }
    }
  }
  dict set results paths [llength $rows]
  dict set results skipped $skipped

  set handle [open $out/flat_paths.txt w]
  puts $handle "# check direction register tile port flat_ps start end"
  foreach row $rows {
    puts $handle [join $row " "]
  }
  close $handle
  conclude
}

# ----------------------------------------------------------------------------
# Liberty session
# ----------------------------------------------------------------------------

set inputs [dict create \
  libraries   $::env(FLAT_LIBS) \
  tile_view   $::env(LIBERTY_CHECK_TILE_LIB) \
  top_netlist $::env(FLAT_TOP_NETLIST) \
  top_spef    $::env(FLAT_TOP_SPEF) \
  constraints $::env(FLAT_SDC) \
  flat_paths  $out/flat_paths.txt]
dict for {name path} $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing $name '$path'"
  }
}

# Flat timing's paths
set rows {}
set handle [open [dict get $inputs flat_paths]]
foreach line [split [string trim [read $handle]] \n] {
  if {[string match #* $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 8 || [lindex $fields 0] ni {setup hold}
      || [lindex $fields 1] ni {to_tile from_tile} || ![string is double -strict [lindex $fields 5]]} {
    fail "flat path line not parsed: '$line'"
  }
  lappend rows $fields
}
close $handle

# Libraries, with the tile's view of this corner
set handle [open [dict get $inputs libraries]]
set libraries [split [string trim [read $handle]] \n]
close $handle
foreach library $libraries {
  read_liberty $library
}
read_liberty [dict get $inputs tile_view]
if {![llength [get_lib_cells -quiet nlpc_tile_$corner/nlpc_tile]]} {
  fail "[dict get $inputs tile_view] has no nlpc_tile in library nlpc_tile_$corner"
}
set_cmd_units -time ps -capacitance fF

read_verilog [dict get $inputs top_netlist]
if {[catch {link_design -no_black_boxes nlpc_top} message] || ![sta::network_is_linked]} {
  fail "link failed: $message"
}
set tiles [get_cells -filter "ref_name == nlpc_tile" *]
if {[llength $tiles] != 16} {
  fail "expected 16 nlpc_tile instances, found [llength $tiles]"
}
read_spef [dict get $inputs top_spef]

set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_CORNER) $corner
unset -nocomplain ::env(NLPC_TEST_PINS_FREE)
set ::clock_tree_built 1
read_sdc [dict get $inputs constraints]
set_propagated_clock [all_clocks]
puts [format "LIBERTY INFO: top with the tile view, worst setup %.1f ps, hold %.1f ps" \
  [worst_slack -max] [worst_slack -min]]

# Table
set table [open $out/table.txt w]
puts $table "# nlpc_tile Liberty view against flat timing, $corner corner, func mode, slack in ps"
puts $table "# difference = Liberty slack - flat slack, so a positive difference means the Liberty view is optimistic"
puts $table [format "%-5s  %-9s  %7s  %7s  %10s  %s" check direction flat liberty difference path]
set spread {}
foreach row $rows {
  lassign $row check direction register tile port flat_slack start end
  set worst [key_slack [expr {$check eq "setup" ? "max" : "min"}] $direction $register $tile $port]
  if {![llength $worst]} {
    lappend problems "no $check path $direction for $register and $tile/$port in the Liberty view"
    continue
  }
  set liberty_slack [format %.1f [lindex $worst 0]]
  set difference [expr {$liberty_slack - $flat_slack}]
  dict lappend spread "$check $direction" $difference
  puts $table [format "%-5s  %-9s  %7.1f  %7.1f  %+10.1f  %s -> %s -> %s" \
    $check $direction $flat_slack $liberty_slack $difference $start $tile/$port $end]
}

# Largest difference each way, by size with its sign
puts $table ""
foreach check {setup hold} {
  foreach direction {to_tile from_tile} {
    if {![dict exists $spread "$check $direction"]} {
      lappend problems "no $check row $direction"
      continue
    }
    set differences [dict get $spread "$check $direction"]
    set largest 0.0
    foreach difference $differences {
      if {abs($difference) > abs($largest)} {
        set largest $difference
      }
    }
    dict set results ${check}_${direction}_ps [format %+.1f $largest]
    puts $table [format "# %-5s %-9s %d paths, difference %+.1f to %+.1f ps, largest %+.1f ps" $check $direction \
      [llength $differences] [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] $largest]
  }
}
close $table
puts "LIBERTY INFO: difference = Liberty slack - flat slack; positive means the Liberty view is optimistic"
conclude
