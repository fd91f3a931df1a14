proc macro_clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Mean clock arrival at the scan flops
proc macro_clock_flop_mean {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set total [expr {$total + [macro_clock_arrival $pin]}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 961 "no scan flops on the clock tree"
  }
  return [expr {$total / $count}]
}

proc macro_clock_pin_mean {iterms} {
  set total 0.0
  foreach pin [concat [get_pins -hierarchical */rclk] [get_pins -hierarchical */wclk]] {
    if {[sta::sta_to_db_pin $pin] in $iterms} {
      set total [expr {$total + [macro_clock_arrival $pin]}]
    }
  }
  return [expr {$total / [llength $iterms]}]
}

# Clock pins that a gate reaches through the tree buffers below it
proc clock_gate_loads {gate} {
  set loads {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[$iterm isClocked] || [[$inst getMaster] isBlock]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Late arrival at every clock pin, by database pin
proc clock_pin_arrivals {} {
  set arrivals [dict create]
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */rclk] [get_pins -hierarchical */wclk]] {
    dict set arrivals [sta::sta_to_db_pin $pin] [macro_clock_arrival $pin]
  }
  return $arrivals
}

proc clock_mean {arrivals iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [dict get $arrivals $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Mean arrival at the flops that no gate clocks
proc clock_free_flop_mean {arrivals gated} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {[dict exists $gated $iterm] || ![dict exists $arrivals $iterm]} {
      continue
    }
    set total [expr {$total + [dict get $arrivals $iterm]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Tree nets that a gate may join: the clock net and the outputs of the buffers above every gate
proc clock_tree_drivers {} {
  set block [ord::get_db_block]
  set arrivals [dict create]
  foreach pin [get_pins -hierarchical clkbuf_*/Y] {
    dict set arrivals [sta::sta_to_db_pin $pin] [macro_clock_arrival $pin]
  }
  set drivers {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      lappend nets [$output getNet]
      if {[dict exists $arrivals $output]} {
        lassign [$output getAvgXY] found x y
        lappend drivers [list [$output getNet] [dict get $arrivals $output] $x $y]
      }
    }
  }
  return $drivers
}

# Each gate joins the tree net, within a reach of the gate, that brings the mean arrival at its loads
# nearest to its target. The delay from the gate's clock input to its loads is measured, the tree net's
# wire to the gate is taken as 0.2 ps per um, and a second round measures the delays again.
# Entries are {gate target}.
proc clock_gate_tap {entries reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set arrivals [clock_pin_arrivals]
  foreach round {1 2} {
    set drivers [clock_tree_drivers]
    foreach entry $entries {
      lassign $entry gate target
      set clock_pin [$gate findITerm CLK]
      set loads [clock_gate_loads $gate]
      set offset [expr {[clock_mean $arrivals $loads] - [dict get $arrivals $clock_pin]}]
      lassign [$clock_pin getAvgXY] found gate_x gate_y
      set best [$clock_pin getNet]
      set best_score 1e9
      foreach driver $drivers {
        lassign $driver net arrival x y
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        if {$distance > $reach && $net ne [$clock_pin getNet]} {
          continue
        }
        set predicted [expr {$arrival + 0.2 * $distance + $offset}]
        set score [expr {abs($predicted - $target) + 0.02 * $distance}]
        if {$score < $best_score} {
          set best_score $score
          set best $net
        }
      }
      if {$best ne [$clock_pin getNet]} {
        $clock_pin disconnect
        $clock_pin connect $best
      }
    }
    estimate_parasitics -placement
    set arrivals [clock_pin_arrivals]
    foreach entry $entries {
      lassign $entry gate target
      set error [expr {[clock_mean $arrivals [clock_gate_loads $gate]] - $target}]
      if {$round == 2} {
        utl::info FLW 964 [format "%s tapped from %s, %.1f ps from target" [$gate getName] \
          [[[$gate findITerm CLK] getNet] getName] $error]
      }
    }
  }
}

# Branches that arrive early are brought to the target with buffer stages, as the top's register trees
# are (htree_balance): each round puts stages on every branch that is early by half a stage or more, as
# high in the tree as its latest flop allows within the window, so an early gated branch takes its stages
# at or below its gate.
proc clock_gate_balance {target window} {
  global htree_stages
  array unset htree_stages
  set root [[[ord::get_db_block] findBTerm clk] getNet]
  set stage 30.0
  set inserted 0
  for {set round 0} {$round < 6} {incr round} {
    htree_read_flops
    lassign [htree_cone $root] count total earliest latest
    set early [htree_early_nets $root $target $window $stage]
    utl::info FLW 967 [format "gate balance %d: flops %.1f to %.1f ps, mean %.1f ps, target %.1f ps, %d early branches" \
      $round $earliest $latest [expr {$total / $count}] $target [llength $early]]
    if {[llength $early] == 0} {
      break
    }

    set before {}
    foreach branch $early {
      lassign $branch net stages
      lassign [htree_cone $net] count total
      lappend before [expr {$total / $count}]
      for {set index 0} {$index < $stages} {incr index} {
        htree_delay_net $net clkbuf_balance_${round}_$inserted
        incr inserted
      }
    }
    estimate_parasitics -placement
    htree_read_flops
    set delays {}
    foreach branch $early mean $before {
      lassign $branch net stages
      lassign [htree_cone $net] count total
      set htree_stages($net) [expr {($total / $count - $mean) / $stages}]
      lappend delays $htree_stages($net)
    }
    set stage [htree_mean $delays]
  }
  utl::info FLW 968 [format "gate balance buffers: %d, last stage %.1f ps" $inserted $stage]
}

# Tree buffers left without loads once the gates have moved, with the dummy loads on their nets
proc clock_tree_prune {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      set live 0
      set dummies {}
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[string match clkload* [[$iterm getInst] getName]]} {
            lappend dummies [$iterm getInst]
          } else {
            set live 1
          }
        }
      }
      if {!$live} {
        foreach dummy $dummies {
          odb::dbInst_destroy $dummy
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set changed 1
        break
      }
    }
  }
  utl::info FLW 965 "$removed tree buffers without loads removed"
}

# Each register-file clock pin has its own clock gate, which drives a clock buffer beside the pin, because
# the pin's 25 fF is too much for the gate. Gate and buffer stand just outside the macro edge that holds
# the pins, and the gate joins the nearest tree net until clock_gate_tap moves it.
proc macro_clock_place {gates} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
  set index 0
  foreach gate_name $gates {
    set gate [$block findInst $gate_name]
    set gated_net [[$gate findITerm GCLK] getNet]
    set iterms {}
    foreach load [$gated_net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        lappend iterms $load
        set macro [$load getInst]
      }
    }
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y

    set box [$macro getBBox]
    set offset [expr {2 * $dbu}]
    set buffer_width [$buffer_master getWidth]
    set gate_width [[$gate getMaster] getWidth]
    if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
      set buffer_x [expr {[$box xMax] + $offset}]
      set gate_x [expr {$buffer_x + $buffer_width + $dbu}]
    } else {
      set buffer_x [expr {[$box xMin] - $offset - $buffer_width}]
      set gate_x [expr {$buffer_x - $dbu - $gate_width}]
    }
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    $gated_net setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $gated_net

    set nearest {}
    set nearest_distance 1e12
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_macro_* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      lassign [$output getAvgXY] found x y
      set distance [expr {abs($x - $gate_x) + abs($y - $pin_y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest [$output getNet]
      }
    }
    [$gate findITerm CLK] connect $nearest
    incr index
  }
}

proc macro_clock_report {} {
  set flop_mean [macro_clock_flop_mean]
  foreach pin [concat [get_pins -hierarchical */rclk] [get_pins -hierarchical */wclk]] {
    set arrival [macro_clock_arrival $pin]
    utl::info FLW 963 [format "%s arrival %.1f ps, %.1f ps ahead of the flops' mean %.1f ps" \
      [get_full_name $pin] $arrival [expr {$flop_mean - $arrival}] $flop_mean]
  }
}
