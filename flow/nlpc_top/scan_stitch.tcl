# ============================================================================
# scan_stitch.tcl      Top chains by clock domain and location
# ============================================================================

source $::env(NLPC_ROOT)/flow/common/scan.tcl

set block [ord::get_db_block]

# Clock port behind a register's clock pin, through clock gates and
# buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set next [$inst findITerm $input]
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------

set core_flops   {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_root [$inst findITerm CLK]] {
    clk     { lappend core_flops $inst }
    hclk    { lappend fabric_flops $inst }
    default { error "scan: [$inst getName] is clocked by neither clk nor hclk" }
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A chain must not end on a synchronizer's first stage (meta), so the
# last flop that is none moves to the end.
proc chain_end {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {![regexp {/meta\$} [$inst getName]]} {
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  error "scan: a chain holds synchronizer first stages alone"
}

# The clk flops split at the die's middle: chain 16 takes the west half,
# chain 17 the east half with the east column.
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set west {}
set east {}
foreach inst $core_flops {
  if {[lindex [$inst getLocation] 0] < $middle} {
    lappend west $inst
  } else {
    lappend east $inst
  }
}

# Flops behind one clock gate share a leaf of the tree, and the tree builder
# leaves the gates' branches up to 150 ps apart. Each gate's flops are
# therefore chained together, in location order, and the gates follow one
# another in the serpentine order of their centres, so that only one link
# per gate crosses between branches and needs hold buffers.
proc gate_of {inst} {
  set driver [scan_driver [[$inst findITerm CLK] getNet]]
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

proc order_by_gate {block insts} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [gate_of $inst] $inst
  }
  set centres {}
  dict for {gate members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    lappend centres [list $gate [expr {round($x / [llength $members])}] [expr {round($y / [llength $members])}]]
  }
  set die   [$block getDieArea]
  set width [expr {double([$die xMax] - [$die xMin])}]
  set keyed {}
  foreach centre $centres {
    lassign $centre gate x y
    set band [expr {min(15, int(($x - [$die xMin]) / $width * 16))}]
    lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] $gate]
  }
  set order {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    set members [dict get $groups [lindex $entry 2]]
    lappend order {*}[scan_order_by_location $block $members 16]
  }
  return $order
}

scan_stitch $block [chain_end [order_by_gate $block $west]] "scan_in\[16\]" "scan_out\[16\]"
scan_stitch $block [chain_end [order_by_gate $block $east]] "scan_in\[17\]" "scan_out\[17\]"
scan_stitch $block [chain_end [order_by_gate $block $fabric_flops]] "scan_in\[18\]" "scan_out\[18\]"

estimate_parasitics -placement
