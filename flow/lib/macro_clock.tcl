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

# Each register file gets its own clock buffer beside its clock pins. The buffer's input joins the tree
# net, among the nearest ones that arrive early enough, that brings the pins closest to the flops' mean
# arrival less the lead. Candidates are judged on placement parasitics.
proc macro_clock_tap {pins lead} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
  set target [expr {[macro_clock_flop_mean] - $lead}]

  set drivers {}
  foreach pin [get_pins -hierarchical clkbuf_*/Y] {
    set output [sta::sta_to_db_pin $pin]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] found x y
    lappend drivers [list [$output getNet] [macro_clock_arrival $pin] $x $y]
  }

  set macros {}
  foreach entry $pins {
    lassign $entry inst_name pin_name
    dict lappend macros $inst_name [[$block findInst $inst_name] findITerm $pin_name]
  }

  set index 0
  dict for {inst_name iterms} $macros {
    set pin_x 0
    set pin_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      incr pin_x $x
      incr pin_y $y
    }
    set pin_x [expr {$pin_x / [llength $iterms]}]
    set pin_y [expr {$pin_y / [llength $iterms]}]

    # BUFFER BESIDE THE PINS
    # The pins face the logic on the macro's east or west edge, so the buffer goes just outside that edge
    set box [[$block findInst $inst_name] getBBox]
    set offset [expr {2 * $dbu}]
    set buffer_x [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin]) ? [$box xMax] + $offset : [$box xMin] - $offset - [$buffer_master getWidth]}]
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    incr index

    # CANDIDATE NETS
    set candidates {}
    foreach driver $drivers {
      lassign $driver candidate arrival x y
      if {$arrival > $target - 50.0 || $arrival < $target - 130.0} {
        continue
      }
      set distance [expr {(abs($x - $buffer_x) + abs($y - $pin_y)) / double($dbu)}]
      lappend candidates [list $distance $candidate]
    }
    if {[llength $candidates] == 0} {
      utl::error FLW 962 "no clock net arrives in time for $inst_name"
    }

    set best {}
    set best_error 1e9
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 7] {
      [$buffer findITerm A] connect [lindex $candidate 1]
      estimate_parasitics -placement
      set error [expr {abs([macro_clock_pin_mean $iterms] - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best [lindex $candidate 1]
      }
    }
    [$buffer findITerm A] connect $best
    utl::info FLW 964 [format "%s tapped from %s, %.1f ps from target" $inst_name [$best getName] $best_error]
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
