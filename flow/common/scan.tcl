# =============================================================================
# scan.tcl             Scan flop swap and chain stitching
# =============================================================================

# scan_replace crashes on ASAP7, so flops are swapped and stitched in odb.
# DFFHQNx<n> and SDFHx<n> both drive QN only, so the swap keeps the function
# exactly when the scan enable is low. No ASAP7 scan flop has an
# asynchronous reset, so the RTL may use synchronous resets only.

proc scan_master_for {master_name} {
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
    return ""
  }
  return "SDFHx${drive}_ASAP7_75t_$flavor"
}

proc scan_port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc scan_is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# =============================================================================
# Swap
# =============================================================================

# Replace every DFFHQN flop by its SDFH twin, scan enable on enable_port.
# A flop of any other kind stops the flow, because it would be left out of
# the chains.
proc scan_swap_flops {block enable_port} {
  set db         [ord::get_db]
  set enable_net [scan_port_net $block $enable_port]
  set swapped    0

  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![$old_master isSequential] || ![scan_is_flop $inst]} {
      continue
    }
    set master_name [$old_master getName]
    if {[string match SDF* $master_name]} {
      continue
    }
    set new_name [scan_master_for $master_name]
    if {$new_name eq ""} {
      error "scan: $master_name ([$inst getName]) has no scan twin"
    }
    set new_master [$db findMaster $new_name]
    if {$new_master eq "NULL"} {
      error "scan: library cell $new_name is not loaded"
    }

    # Keep each pin's net, then rebuild the instance under the same name
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  puts "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# =============================================================================
# Chain order
# =============================================================================

# Scan flops in a serpentine through vertical bands, up the west band first,
# so a chain that starts at the south-west corner ends at the south-east.
proc scan_order_by_location {block insts bands} {
  set die   [$block getDieArea]
  set x_min [$die xMin]
  set width [expr {double([$die xMax] - $x_min)}]

  set in_band {}
  for {set band 0} {$band < $bands} {incr band} {
    dict set in_band $band {}
  }
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {min($bands - 1, int(($x - $x_min) / $width * $bands))}]
    dict lappend in_band $band [list $y $x $inst]
  }

  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set sorted [lsort -integer -index 0 [dict get $in_band $band]]
    if {$band % 2} {
      set sorted [lreverse $sorted]
    }
    foreach entry $sorted {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# =============================================================================
# Stitching
# =============================================================================

# The net past the input buffer that port buffering may have put behind a port
proc scan_input_net {net} {
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Chain the flops in the given order from in_port to out_port. SDFH drives
# QN alone, so every stage inverts the shifted data. The RTL ties out_port
# low, and the tie cell hands that load to the last flop's QN.
proc scan_stitch {block flops in_port out_port} {
  if {![llength $flops]} {
    error "scan: empty chain from $in_port"
  }

  set previous [scan_input_net [scan_port_net $block $in_port]]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} {
      error "scan: [$inst getName] is no scan flop"
    }
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous

    set qn_term [$inst findITerm QN]
    set previous [$qn_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn_term connect $previous
    }
  }

  # The load to move is the port itself or its output buffer's input
  set out_bterm [$block findBTerm $out_port]
  set port_net  [scan_port_net $block $out_port]
  set load      $out_bterm
  set driver    [scan_driver $port_net]
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    set driver [scan_driver [$load getNet]]
  }
  if {$driver eq "" || ![regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
    error "scan: $out_port is not tied low in the netlist, so the chain can't end there"
  }

  set tied_net [$load getNet]
  $load disconnect
  $load connect $previous
  if {[llength [$tied_net getITerms]] == 1 && ![llength [$tied_net getBTerms]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tied_net
  }

  puts "scan: chain $in_port -> $out_port stitched through [llength $flops] flops"
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [scan_is_flop $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}
