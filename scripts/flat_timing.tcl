# ============================================================================
# flat_timing.tcl      Flat timing of the top with all 16 tiles
# ============================================================================

# One mode and one corner a session, in sta. Every input comes from the
# environment (see flow/common/flat.mk).

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_OUT)
file mkdir $out

set failures {}

proc finish {} {
  global mode corner out failures figures
  set line [format "FLAT %-5s %-4s" $mode $corner]
  foreach key {setup_ps setup_tns_ps setup_violators hold_ps hold_tns_ps hold_violators
               out_setup_ps out_hold_ps back_setup_ps back_hold_ps cross_skew_ps
               untimed unannotated} {
    if {[info exists figures($key)]} {
      append line " $key=$figures($key)"
    }
  }
  if {[llength $failures]} {
    append line " result=FAIL ([join $failures {; }])"
  } else {
    append line " result=PASS"
  }
  puts $line
  set handle [open $out/summary.txt w]
  puts $handle $line
  close $handle
  exit [expr {[llength $failures] ? 1 : 0}]
}

proc stop {reason} {
  lappend ::failures $reason
  finish
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {$mode ni {func shift} || $corner ni {slow fast}} {
  stop "unknown mode '$mode' or corner '$corner'"
}

set inputs [dict create \
  libraries    $::env(FLAT_LIBS) \
  tile_netlist $::env(FLAT_TILE_NETLIST) \
  tile_spef    $::env(FLAT_TILE_SPEF) \
  top_netlist  $::env(FLAT_TOP_NETLIST) \
  constraints  $::env(FLAT_SDC)]
set top_spef $::env(FLAT_TOP_SPEF)
if {$top_spef ne ""} {
  dict set inputs top_spef $top_spef
}
dict for {name path} $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "missing $name '$path'"
  }
}

# A top without parasitics is for development of this script only and never
# passes.
if {$top_spef eq ""} {
  puts "FLAT WARNING: the top has no parasitics, so this is a development run and cannot pass"
  lappend failures "top has no parasitics (development run)"
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# ASAP7 clock gates time their falling edge under the condition ENA or SE,
# and that condition disables the gate's unconditional arc, the only one
# with a rising edge. A gate held open in shift mode would then pass no
# clock, so the sequential libraries are read from copies without it.
set handle [open [dict get $inputs libraries]]
set libraries [split [string trim [read $handle]] \n]
close $handle
file mkdir $out/liberty
foreach library $libraries {
  if {[regexp {_SEQ_.*\.lib$} $library]} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
      stop "no clock-gate condition found in $library"
    }
    set library $out/liberty/[file tail $library]
    set handle [open $library w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $library
}
set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Without black boxes, a cell missing from the libraries stops the link.
read_verilog [dict get $inputs tile_netlist]
read_verilog [dict get $inputs top_netlist]
if {[catch {link_design -no_black_boxes nlpc_top} message] || ![sta::network_is_linked]} {
  stop "link failed, a cell or module is missing (see flat.log)"
}

set leaf_count [sta::network_leaf_instance_count]
set unlinked 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  if {[[$iterator next] liberty_cell] eq "NULL"} {
    incr unlinked
  }
}
$iterator finish
if {$unlinked} {
  stop "$unlinked instances without a Liberty cell"
}

set tiles [get_cells -filter "ref_name == nlpc_tile" *]
if {[llength $tiles] != 16} {
  stop "expected 16 nlpc_tile instances, found [llength $tiles]"
}
set tile_names [lmap tile $tiles {get_full_name $tile}]
puts "FLAT INFO: $leaf_count leaf instances, [llength $tiles] tiles"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc spef_load {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set first [string first "\n*D_NET " $text]
  if {$first < 0} {
    error "$path holds no net"
  }
  set names {}
  set map [string first "\n*NAME_MAP" $text]
  if {$map >= 0 && $map < $first} {
    foreach line [split [string range $text $map $first] \n] {
      if {[regexp {^\*(\d+) (\S+)} $line -> index name]} {
        dict set names *$index $name
      }
    }
  }
  set units [string range $text 0 [expr {$map >= 0 && $map < $first ? $map : $first}]]
  set starts {}
  foreach pair [regexp -all -indices -inline {\n\*D_NET } $text] {
    lappend starts [expr {[lindex $pair 0] + 1}]
  }
  return [dict create text $text names $names units $units starts $starts]
}

proc spef_name {spef token} {
  if {[dict exists $spef names $token]} {
    return [dict get $spef names $token]
  }
  return $token
}

proc spef_tokens {line} {
  regexp -all -inline {\S+} $line
}

proc unescape {name} {
  regsub -all {\\(.)} $name {\1}
}

# Parse one *D_NET section into its name token, total and lines
proc spef_net {section} {
  set net [dict create conn {} caps {} res {}]
  set part ""
  foreach line [split $section \n] {
    set fields [spef_tokens $line]
    switch -- [lindex $fields 0] {
      *D_NET {
        dict set net token [lindex $fields 1]
        dict set net total [lindex $fields 2]
      }
      *CONN - *CAP - *RES {
        set part [lindex $fields 0]
      }
      *END {
        break
      }
      "" {}
      default {
        switch -- $part {
          *CONN { dict lappend net conn $fields }
          *CAP  { dict lappend net caps [lrange $fields 1 end] }
          *RES  { dict lappend net res [lrange $fields 1 end] }
        }
      }
    }
  }
  return $net
}

# The node of a coupling capacitor that belongs to the net itself
proc own_node {net pins nodes} {
  foreach node $nodes {
    if {[string first [dict get $net token]: $node] == 0 || [dict exists $pins $node]} {
      return $node
    }
  }
  return [lindex $nodes 0]
}

proc pin_set {net} {
  set pins {}
  foreach fields [dict get $net conn] {
    dict set pins [lindex $fields 1] 1
  }
  return $pins
}

# A node of the top part, by its full name
proc top_node {top net name node} {
  set colon [string last : $node]
  if {$colon < 0} {
    return [spef_name $top $node]
  }
  set prefix [string range $node 0 [expr {$colon - 1}]]
  if {$prefix eq [dict get $net token]} {
    return $name[string range $node $colon end]
  }
  return [spef_name $top $prefix][string range $node $colon end]
}

# A node of the tile part, by its full name within the joined net
proc inner_node {inner inner_map name base node} {
  if {[dict exists $inner_map $node]} {
    return [dict get $inner_map $node]
  }
  set colon [string last : $node]
  set prefix [string range $node 0 [expr {$colon - 1}]]
  if {$colon > 0 && $prefix eq [dict get $inner token]} {
    return $name:[expr {$base + [string range $node [expr {$colon + 1}] end]}]
  }
  error "tile node $node is not on net [dict get $inner token]"
}

# The tile's parasitics are read once for each copy with -path, and the
# top's as they are. A net that crosses the tile boundary would then be
# split at the tile pin into two networks, and the timer keeps one of them
# only. So the top's and the tile's parts of every such net are joined at
# the pin into one network, written under the top's net name, and left out
# of the copies that are read.
proc merge_boundary {top_path tile_path tile_names out} {
  set tile [spef_load $tile_path]
  set top  [spef_load $top_path]
  foreach spef [list $tile $top] {
    lappend formats [regexp -all -inline -line {^\*(?:[TCRL]_UNIT|DIVIDER|DELIMITER|BUS_DELIMITER) .*$} [dict get $spef units]]
  }
  if {[lindex $formats 0] ne [lindex $formats 1]} {
    error "the top's and the tile's SPEF differ in units or delimiters"
  }

  # Tile nets that reach a port
  set text [dict get $tile text]
  set starts [dict get $tile starts]
  lappend starts [string length $text]
  set port_nets {}
  set kept [open $out/tile.spef w]
  puts -nonewline $kept [string range $text 0 [expr {[lindex $starts 0] - 1}]]
  for {set k 0} {$k < [llength $starts] - 1} {incr k} {
    set section [string range $text [lindex $starts $k] [expr {[lindex $starts [expr {$k + 1}]] - 1}]]
    set ports [regexp -all -inline {\n\*P (\S+) } $section]
    if {![llength $ports]} {
      puts -nonewline $kept $section
      continue
    }
    if {[llength $ports] != 2} {
      error "tile net [lindex [spef_tokens $section] 1] reaches more than one port"
    }
    dict set port_nets [lindex $ports 1] [spef_net $section]
  }
  close $kept

  # Tile instances in the top's name space
  set tile_tokens {}
  dict for {token name} [dict get $top names] {
    if {[unescape $name] in $tile_names} {
      dict set tile_tokens $token $name
    }
  }
  foreach name $tile_names {
    dict set tile_tokens $name $name
  }

  set text [dict get $top text]
  set starts [dict get $top starts]
  lappend starts [string length $text]
  set kept [open $out/top.spef w]
  set joined [open $out/boundary.spef w]
  puts -nonewline $kept [string range $text 0 [expr {[lindex $starts 0] - 1}]]
  puts $joined [string trimright [dict get $top units]]
  set done {}
  set merged 0
  for {set k 0} {$k < [llength $starts] - 1} {incr k} {
    set section [string range $text [lindex $starts $k] [expr {[lindex $starts [expr {$k + 1}]] - 1}]]
    set crossing 0
    foreach {- instance port} [regexp -all -inline {\n\*I (\S+):(\S+) } $section] {
      if {[dict exists $tile_tokens $instance]} {
        set crossing 1
      }
    }
    if {!$crossing} {
      puts -nonewline $kept $section
      continue
    }
    incr merged
    set net [spef_net $section]
    set name [spef_name $top [dict get $net token]]
    set total [dict get $net total]
    set conn {}
    set caps {}
    set res {}
    set node_map {}

    # Top part: the tile pins become junctions
    set junction 0
    foreach fields [dict get $net conn] {
      set pin [lindex $fields 1]
      set colon [string last : $pin]
      set instance [string range $pin 0 [expr {$colon - 1}]]
      set port [unescape [string range $pin [expr {$colon + 1}] end]]
      if {[lindex $fields 0] eq "*I" && [dict exists $tile_tokens $instance]} {
        incr junction
        if {![dict exists $port_nets $port]} {
          error "top net $name ends on tile port $port, which has no tile net"
        }
        set base [expr {1000000 * $junction}]
        dict set node_map $pin $name:$base
        set tile_path [dict get $tile_tokens $instance]
        dict set done [unescape $tile_path]/$port 1
        set inner [dict get $port_nets $port]
        set total [expr {$total + [dict get $inner total]}]
        set inner_pins [pin_set $inner]
        set inner_map [dict create $port $name:$base]
        foreach inner_fields [dict get $inner conn] {
          if {[lindex $inner_fields 0] eq "*P"} {
            continue
          }
          set inner_pin [lindex $inner_fields 1]
          set inner_colon [string last : $inner_pin]
          set mapped $tile_path/[spef_name $tile [string range $inner_pin 0 [expr {$inner_colon - 1}]]][string range $inner_pin $inner_colon end]
          dict set inner_map $inner_pin $mapped
          lappend conn [lreplace $inner_fields 1 1 $mapped]
        }
        foreach cap [dict get $inner caps] {
          set node [own_node $inner $inner_pins [lrange $cap 0 end-1]]
          lappend caps [list [inner_node $inner $inner_map $name $base $node] [lindex $cap end]]
        }
        foreach resistor [dict get $inner res] {
          lappend res [list [inner_node $inner $inner_map $name $base [lindex $resistor 0]] \
                            [inner_node $inner $inner_map $name $base [lindex $resistor 1]] [lindex $resistor 2]]
        }
        continue
      }
      set mapped [top_node $top $net $name $pin]
      dict set node_map $pin $mapped
      lappend conn [lreplace $fields 1 1 $mapped]
    }
    set pins [pin_set $net]
    foreach cap [dict get $net caps] {
      set node [own_node $net $pins [lrange $cap 0 end-1]]
      set mapped [expr {[dict exists $node_map $node] ? [dict get $node_map $node] : [top_node $top $net $name $node]}]
      lappend caps [list $mapped [lindex $cap end]]
    }
    foreach resistor [dict get $net res] {
      set ends {}
      foreach node [lrange $resistor 0 1] {
        lappend ends [expr {[dict exists $node_map $node] ? [dict get $node_map $node] : [top_node $top $net $name $node]}]
      }
      lappend res [list {*}$ends [lindex $resistor 2]]
    }

    puts $joined "\n*D_NET $name [format %.6g $total]\n*CONN"
    foreach fields $conn {
      puts $joined [join $fields " "]
    }
    puts $joined "*CAP"
    set index 0
    foreach cap $caps {
      puts $joined "[incr index] [join $cap " "]"
    }
    puts $joined "*RES"
    set index 0
    foreach resistor $res {
      puts $joined "[incr index] [join $resistor " "]"
    }
    puts $joined "*END"
  }
  close $kept
  close $joined
  puts "FLAT INFO: $merged nets joined across the tile boundary"

  # Every tile port must have met its top net
  set missing {}
  foreach tile_name $tile_names {
    foreach port [dict keys $port_nets] {
      if {![dict exists $done $tile_name/$port]} {
        lappend missing $tile_name/$port
      }
    }
  }
  return $missing
}

# Parasitics come before the constraints, because the SDC picks its
# reference register from the propagated clock arrivals as it is read.
if {$top_spef ne ""} {
  file mkdir $out/parasitics
  if {[catch {merge_boundary $top_spef [dict get $inputs tile_spef] $tile_names $out/parasitics} missing]} {
    stop "boundary parasitics: $missing"
  }
  if {[llength $missing]} {
    lappend failures "[llength $missing] tile pins without a top net"
    puts "FLAT INFO: tile pins without a top net: [lrange $missing 0 9]"
  }
  read_spef $out/parasitics/top.spef
  foreach tile_name $tile_names {
    read_spef -path $tile_name $out/parasitics/tile.spef
  }
  read_spef $out/parasitics/boundary.spef
} else {
  foreach tile_name $tile_names {
    read_spef -path $tile_name [dict get $inputs tile_spef]
  }
}

# Only drivers of a net with loads count. The tree builder's dummy loads
# (clkload*) drive no net and are left out.
proc load_count {pin} {
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $iterator finish
  return $count
}

report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set handle [open $out/annotation.rpt]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "annotation report not parsed"
}
set unannotated_top  0
set unannotated_tile 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[string match "Found * partially *" $name]} {
    break
  }
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    stop "annotation report names unknown pin '$name'"
  }
  if {[load_count $pin] == 0} {
    continue
  }
  set inside 0
  foreach tile_name $tile_names {
    if {[string first $tile_name/ $name] == 0} {
      set inside 1
    }
  }
  if {$inside} {
    incr unannotated_tile
  } else {
    incr unannotated_top
  }
}
set figures(unannotated) [expr {$unannotated_top + $unannotated_tile + $partial}]
puts "FLAT INFO: unannotated drivers with loads: top $unannotated_top, tiles $unannotated_tile, partial $partial ($drivers listed)"
if {$figures(unannotated)} {
  lappend failures "$figures(unannotated) signal nets without parasitics"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
unset -nocomplain ::env(NLPC_TEST_PINS_FREE)
set ::clock_tree_built 1

read_sdc [dict get $inputs constraints]
set_propagated_clock [all_clocks]
foreach {name pin} [array get ::clock_arrival::chosen] {
  puts "FLAT INFO: port delays of [lindex [split $name ,] 0] refer to [get_full_name $pin]"
}

# The tile's own constraints hold scan_en and test_mode by case analysis.
# In the flat netlist both come from the top, so check the value that
# reaches every tile.
set expected [expr {$mode eq "shift" ? 1 : 0}]
set checked 0
set wrong {}
foreach tile_name $tile_names {
  foreach port {scan_en test_mode} {
    set iterator [[sta::find_pin $tile_name/$port] connected_pin_iterator]
    while {[$iterator has_next]} {
      set load [$iterator next]
      if {![$load is_load] || ![$load is_leaf]} {
        continue
      }
      incr checked
      if {[sta::pin_sim_logic_value $load] ne $expected} {
        lappend wrong [get_full_name $load]
      }
    }
    $iterator finish
  }
}
puts "FLAT INFO: $checked loads of the tiles' scan_en and test_mode checked, [llength $wrong] not at $expected"
if {$checked == 0 || [llength $wrong]} {
  lappend failures "[llength $wrong] of $checked tile test-pin loads not at $expected"
  puts "FLAT INFO: test-pin loads not at $expected: [lrange $wrong 0 9]"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc rounded {value} {
  format %.1f $value
}

set figures(setup_ps)        [rounded [worst_slack -max]]
set figures(setup_tns_ps)    [rounded [total_negative_slack -max]]
set figures(setup_violators) [sta::endpoint_violation_count max]
set figures(hold_ps)         [rounded [worst_slack -min]]
set figures(hold_tns_ps)     [rounded [total_negative_slack -min]]
set figures(hold_violators)  [sta::endpoint_violation_count min]

foreach side {max min} name {setup hold} {
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $out/$name.rpt
  report_checks -path_delay $side -slack_max 0 -group_path_count 100000 \
    -format end -digits 1 > $out/${name}_violators.rpt
}

# An endpoint listed as unconstrained still counts as timed when it is held
# constant or a setup or path-delay check ends on it (a hold exception
# alone). The rest go to untimed.txt. One that is untimed in one mode only,
# such as a scan chain's first register in func, is judged by flat.mk
# against the other mode.
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
set handle [open $out/unconstrained.rpt]
set text [read $handle]
close $handle
set listed {}
if {[string trim $text] ne ""} {
  if {![regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> reported]} {
    stop "unconstrained endpoint report not parsed"
  }
  foreach line [lrange [split [string trim $text] \n] 1 end] {
    set pin [sta::find_pin [string trim $line]]
    if {$pin eq "NULL"} {
      stop "unconstrained endpoint report names unknown pin '[string trim $line]'"
    }
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      lappend listed $pin
    }
  }
  if {$reported != [llength [split [string trim $text] \n]] - 1} {
    stop "unconstrained endpoint report not parsed"
  }
}
set timed {}
if {[llength $listed]} {
  foreach path_end [find_timing_paths -path_delay max -to $listed -group_path_count 1000000 -endpoint_path_count 1] {
    dict set timed [get_full_name [get_property $path_end endpoint]] 1
  }
}
set untimed {}
foreach pin $listed {
  if {![dict exists $timed [get_full_name $pin]]} {
    lappend untimed [get_full_name $pin]
  }
}
set handle [open $out/untimed.txt w]
foreach name [lsort $untimed] {
  puts $handle $name
}
close $handle
set figures(untimed) [llength $untimed]

# ----------------------------------------------------------------------------
# Tile boundary
# ----------------------------------------------------------------------------

# A path that enters a tile (window, broadcast, reset, scan) or leaves one
# (results, scan) is timed inside the tile against a budget only, so these
# are reported apart.
set tile_inputs  [get_pins -of_objects $tiles -filter "direction == input && name != clk"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]

set boundary [open $out/boundary.txt w]
foreach way {out back} pins [list $tile_inputs $tile_outputs] {
  foreach side {max min} name {setup hold} {
    report_checks -path_delay $side -through $pins -group_path_count 10 -sort_by_slack \
      -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $out/${way}_$name.rpt
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
                     [get_full_name [get_property $path_end endpoint]]]
      }
    }
    if {$worst eq ""} {
      stop "no $name path crosses the tile boundary ($way)"
    }
    set figures(${way}_${name}_ps) [rounded [lindex $worst 0]]
    puts $boundary [format "%-4s %-5s %8s ps  %s -> %s" $way $name [rounded [lindex $worst 0]] {*}[lrange $worst 1 2]]
  }
}
close $boundary

# ----------------------------------------------------------------------------
# Clock skew across the tile boundary
# ----------------------------------------------------------------------------

# The specification balances the top's tree to the tile's insertion delay so
# that top registers on the crossing paths and tile registers agree within
# FLAT_CROSS_SKEW_PS (30 ps). Each register that a crossing path ends on is
# paired with the register that starts its worst setup path; the skew is
# the capture register's clock arrival less the launch register's, each the
# mean of its early and late arrival at this corner.
proc clock_arrival {pin} {
  global arrival_cache
  set name [get_full_name $pin]
  if {![info exists arrival_cache($name)]} {
    set sum 0.0
    foreach side {min max} {
      set path [find_timing_paths -rise_to $pin -unconstrained -path_delay $side]
      if {$path eq ""} {
        stop "no clock arrival at $name"
      }
      set sum [expr {$sum + [$path data_arrival_time]}]
    }
    set arrival_cache($name) [expr {[sta::time_sta_ui $sum] / 2.0}]
  }
  return $arrival_cache($name)
}
set cross_limit [expr {[info exists ::env(FLAT_CROSS_SKEW_PS)] ? $::env(FLAT_CROSS_SKEW_PS) : 30}]
set skew_file [open $out/crossing_skew.txt w]
set cross_worst ""
foreach way {out back} pins [list $tile_inputs $tile_outputs] {
  # Pairs are collected first: each find_timing_paths frees the path ends
  # of the one before, and the arrivals below call it again
  set pairs {}
  set gates 0
  foreach path_end [find_timing_paths -path_delay max -through $pins -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    set first [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint_clock_pin]
    # Paths from an input port or to an output port have no register on
    # that side
    if {$end eq "" || [llength [get_ports -quiet [get_full_name $first]]]} {
      continue
    }
    # A clock gate's enable check is no register pair
    if {[string match ICG* [get_property [get_cells -of_objects $end] ref_name]]} {
      incr gates
      continue
    }
    lappend pairs [list [get_full_name [get_cells -of_objects $first]] [get_full_name $end]]
  }
  set count 0
  set sum 0.0
  set low ""
  set high ""
  foreach pair $pairs {
    lassign $pair cell end_name
    # The path starts at the launch register's output; its clock pin
    set start [get_pins -quiet $cell/CLK]
    if {$start eq ""} {
      stop "no clock pin found on $cell, which starts a path across the tile boundary"
    }
    set skew [expr {[clock_arrival [get_pins $end_name]] - [clock_arrival $start]}]
    incr count
    set sum [expr {$sum + $skew}]
    if {$low eq "" || $skew < [lindex $low 0]} {
      set low [list $skew $cell/CLK $end_name]
    }
    if {$high eq "" || $skew > [lindex $high 0]} {
      set high [list $skew $cell/CLK $end_name]
    }
  }
  if {!$count} {
    stop "no register pair crosses the tile boundary ($way)"
  }
  foreach entry [list $low $high] {
    puts $skew_file [format "%-4s %8s ps  %s -> %s" $way [rounded [lindex $entry 0]] {*}[lrange $entry 1 2]]
    if {$cross_worst eq "" || abs([lindex $entry 0]) > abs([lindex $cross_worst 0])} {
      set cross_worst $entry
    }
  }
  puts $skew_file [format "%s: %d register pairs, mean skew %s ps; %d clock-gate enables left out" \
    $way $count [rounded [expr {$sum / $count}]] $gates]
}
close $skew_file
set figures(cross_skew_ps) [rounded [expr {abs([lindex $cross_worst 0])}]]
if {$figures(cross_skew_ps) > $cross_limit} {
  lappend failures "clock skew across the tile boundary $figures(cross_skew_ps) ps (limit $cross_limit ps)"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach key {setup_ps hold_ps} {
  if {![string is double -strict $figures($key)] || abs($figures($key)) > 1e6} {
    stop "no $key figure"
  }
}

# Setup is judged at the slow corner, hold at both
if {$corner eq "slow" && $figures(setup_ps) < 0} {
  lappend failures "setup"
}
if {$figures(hold_ps) < 0} {
  lappend failures "hold"
}

puts "FLAT INFO: memory [expr {[sta::memory_usage] >> 20}] MB"
finish
