proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 901 "scan port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# The top qualifies scan_en with scan_mode in a test gate, whose output drives the scan enables. A block
# without the gate takes its scan_en port.
proc scan_enable_net {block} {
  foreach inst [$block getInsts] {
    if {[string match *u_scan_enable_gate* [$inst getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return [scan_port_net $block scan_en]
}

# Every DFFHQN becomes the SDFH of the same drive and Vt. SDFH has QN only, like DFFHQN, so a chain inverts
# at every stage. SI is tied to the flop's own QN until the chains are stitched after global placement.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_enable_net $block]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-4])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      utl::error FLW 902 "no scan flop for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
  }

  # Any other flop would break full scan
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDF[^H]|ASYNC)} $master_name]} {
      utl::error FLW 903 "[$inst getName] ($master_name) has no scan twin"
    }
  }
  utl::info FLW 904 "scan swap: $swapped flops"
}

# Coordinates along and away from the port edge, in database units
proc scan_edge_coordinates {inst edge} {
  lassign [$inst getLocation] x y
  switch $edge {
    east  { return [list [expr {-$x}] $y] }
    west  { return [list $x $y] }
    north { return [list [expr {-$y}] $x] }
    south { return [list $y $x] }
  }
}

# One chain region is swept outward from the port edge in columns on one half and back on the other, so
# the chain starts and ends near its ports.
proc scan_order {flops edge column_width} {
  set points {}
  foreach flop $flops {
    lassign [scan_edge_coordinates $flop $edge] depth along
    lappend points [list $depth $along $flop]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set outward [lrange $points 0 [expr {$half - 1}]]
  set inward [lrange $points $half end]

  set order {}
  foreach {sweep direction} [list $outward increasing $inward decreasing] {
    set columns {}
    foreach point $sweep {
      set column [expr {int(floor([lindex $point 0] / double($column_width)))}]
      dict lappend columns $column $point
    }
    set keys [lsort -integer -$direction [dict keys $columns]]
    set step 0
    foreach key $keys {
      set along_order [expr {$step % 2 == 0 ? "increasing" : "decreasing"}]
      if {$direction eq "decreasing"} {
        set along_order [expr {$step % 2 == 0 ? "decreasing" : "increasing"}]
      }
      foreach point [lsort -integer -$along_order -index 1 [dict get $columns $key]] {
        lappend order [lindex $point 2]
      }
      incr step
    }
  }
  return $order
}

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The pin that a chain ends on: the scan output port, or the input of its port buffer or test gate
proc scan_out_sink {block bit} {
  set port [$block findBTerm "scan_out\[$bit\]"]
  if {$port eq "NULL"} {
    utl::error FLW 905 "scan_out\[$bit\] is missing"
  }
  set net [$port getNet]
  set sink [list port $port]
  while {$net ne "NULL"} {
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set sink [list iterm [$inst findITerm A]]
    } elseif {[string match *u_scan_out_gate* [$inst getName]]} {
      return [list iterm [$inst findITerm A]]
    } else {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $sink
}

# The net that a chain starts from: the scan input port, or the output of its port buffer or test gate
proc scan_in_source {block bit} {
  set net [scan_port_net $block "scan_in\[$bit\]"]
  set source $net
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match *u_scan_in_gate* [$inst getName]]} {
        return [[$inst findITerm Y] getNet]
      }
      if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      return $source
    }
    set net $next
    set source $net
  }
}

# Drop tie cells that drive nothing once the scan outputs are taken from them
proc scan_remove_idle_ties {block} {
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set used 1
        } else {
          odb::dbNet_destroy $net
        }
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

# Chains are split by count across the port edge, so they are balanced to one flop
proc scan_stitch {bits edge sync_first} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops [scan_flops $block]
  set chain_count [llength $bits]
  if {[llength $flops] < 2 * $chain_count} {
    utl::error FLW 906 "only [llength $flops] scan flops for $chain_count chains"
  }

  set points {}
  foreach flop $flops {
    lassign [scan_edge_coordinates $flop $edge] depth along
    lappend points [list $along $flop]
  }
  set points [lsort -integer -index 0 $points]
  set total [llength $points]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members {}
    foreach point [lrange $points $first $last] {
      lappend members [lindex $point 1]
    }
    set order [scan_order $members $edge [expr {8 * $dbu}]]

    # A chain never ends on a synchronizer's first stage
    set end [lindex $order end]
    foreach pattern $sync_first {
      if {[string match $pattern [$end getName]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        break
      }
    }

    set bit [lindex $bits $chain]
    set previous [scan_in_source $block $bit]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_[$flop getName]"]
        [$flop findITerm QN] connect $previous
      }
    }

    # A port that was still tied when the ports were buffered has no buffer, so the chain gets one here
    lassign [scan_out_sink $block $bit] kind sink
    if {$kind eq "port"} {
      $sink disconnect
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_out_buffer_$bit]
      set box [lindex [[lindex [$sink getBPins] 0] getBoxes] 0]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      set port_net [odb::dbNet_create $block scan_out_port_$bit]
      [$buffer findITerm Y] connect $port_net
      $sink connect $port_net
      set sink [$buffer findITerm A]
    }
    $sink connect $previous
    utl::info FLW 907 "scan chain $bit: [llength $order] flops"
  }

  scan_remove_idle_ties $block
}
