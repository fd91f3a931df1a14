proc htree_microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A buffer at a point, legal on the row below it and kept there by the placers
proc htree_buffer {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set site_width [[$master getSite] getWidth]
  set location_x [expr {round(($x * $dbu - [$master getWidth] / 2.0) / $site_width) * $site_width}]
  set location_y [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$location_y >= [$box yMin] && $location_y < [$box yMax] &&
        $location_x >= [$box xMin] && $location_x < [$box xMax]} {
      set location_y [$box yMin]
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation $location_x $location_y
  $inst setPlacementStatus FIRM
  return $inst
}

proc htree_connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# Sinks of a net other than the given instances
proc htree_sinks {net skip} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ni $skip} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Builds the trunk from the clock port: an M7 feed down the centre line to the root at the die centre,
# level 1 north and south by one engine pitch, level 2 by half a pitch to the engine centre lines, and
# one tap buffer there for the west and east engines. The other sinks move to a register root beside
# the nearest level-2 point. Returns the nets that clock_tree_synthesis is to build below.
proc htree_build {port_name engine_master pitch} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set center_x [htree_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
  set center_y [htree_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
  set top_y [htree_microns [$die yMax]]

  set trunk_master [$db findMaster BUFx12f_ASAP7_75t_SL]
  set tap_master [$db findMaster BUFx12f_ASAP7_75t_SL]
  set register_master [$db findMaster BUFx12f_ASAP7_75t_L]

  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $engine_master} {
      lappend engines $inst
    }
  }
  set sinks [htree_sinks $port_net {}]
  foreach iterm $sinks {
    $iterm disconnect
  }

  # Feed, one buffer every 70 um or less from the north edge down to the root
  set feed_length [expr {$top_y - $center_y}]
  set feed_count [expr {int(ceil($feed_length / 70.0)) - 1}]
  set driver_net $port_net
  for {set stage 1} {$stage <= $feed_count} {incr stage} {
    set y [expr {$top_y - $stage * $feed_length / ($feed_count + 1)}]
    set buffer [htree_buffer htree_feed_$stage $trunk_master $center_x $y]
    htree_connect $buffer A $driver_net
    set driver_net [odb::dbNet_create $block htree_feed_$stage]
    htree_connect $buffer Y $driver_net
  }

  set root [htree_buffer htree_root $trunk_master $center_x $center_y]
  htree_connect $root A $driver_net
  set root_net [odb::dbNet_create $block htree_root]
  htree_connect $root Y $root_net

  # LEVEL 1 AND 2
  set points {}
  foreach level1_side {north south} level1_sign {1 -1} {
    # A repeater halfway keeps the level-1 wire within the trunk buffer's reach.
    # It stands 3 um west of the centre line, because the inner level-2 buffer is at the same height
    set repeater [htree_buffer htree_l1_${level1_side}_repeater $trunk_master [expr {$center_x - 3.0}] \
      [expr {$center_y + $level1_sign * $pitch / 2.0}]]
    htree_connect $repeater A $root_net
    set repeater_net [odb::dbNet_create $block htree_l1_${level1_side}_repeater]
    htree_connect $repeater Y $repeater_net

    set level1_y [expr {$center_y + $level1_sign * $pitch}]
    set level1 [htree_buffer htree_l1_$level1_side $trunk_master $center_x $level1_y]
    htree_connect $level1 A $repeater_net
    set level1_net [odb::dbNet_create $block htree_l1_$level1_side]
    htree_connect $level1 Y $level1_net

    foreach level2_side {north south} level2_sign {1 -1} {
      set name ${level1_side}_$level2_side
      set level2_y [expr {$level1_y + $level2_sign * $pitch / 2.0}]
      set level2 [htree_buffer htree_l2_$name $trunk_master $center_x $level2_y]
      htree_connect $level2 A $level1_net
      set level2_net [odb::dbNet_create $block htree_l2_$name]
      htree_connect $level2 Y $level2_net
      lappend points [list $name $level2_y $level2_net]
    }
  }

  # TAPS
  # The tap buffer stands one row above the level-2 point and the register root one row below, so
  # neither loads the other's branch
  set row_height 0.27
  set tap_nets {}
  foreach point $points {
    lassign $point name y level2_net
    set tap [htree_buffer htree_tap_$name $tap_master $center_x [expr {$y + $row_height}]]
    htree_connect $tap A $level2_net
    set tap_net [odb::dbNet_create $block htree_tap_$name]
    htree_connect $tap Y $tap_net
    dict set tap_nets $name $tap_net

    set register_root [htree_buffer htree_registers_$name $register_master $center_x [expr {$y - $row_height}]]
    htree_connect $register_root A $level2_net
    set register_net [odb::dbNet_create $block htree_registers_$name]
    htree_connect $register_root Y $register_net
    dict set register_nets $name $register_net
  }

  # Each sink goes to the level-2 point nearest in y: engines to their tap, the top's own sinks to the
  # register root
  set tree_nets {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set y [htree_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set best ""
    set best_distance 1e9
    foreach point $points {
      set distance [expr {abs([lindex $point 1] - $y)}]
      if {$distance < $best_distance} {
        set best [lindex $point 0]
        set best_distance $distance
      }
    }
    if {$inst in $engines} {
      $iterm connect [dict get $tap_nets $best]
    } else {
      $iterm connect [dict get $register_nets $best]
    }
  }

  # Gated branches get their own tree below each clock gate
  # The tree builder looks names up in the timing network, where a bracket must be escaped
  set pattern_map {[ \[ ] \]}
  dict for {name net} $register_nets {
    lappend tree_nets [string map $pattern_map [$net getName]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend tree_nets [string map $pattern_map [$gated getName]]
        }
      }
    }
  }

  dict for {name net} $tap_nets {
    if {[llength [$net getITerms]] != 3} {
      utl::error FLW 950 "tap $name drives [expr {[llength [$net getITerms]] - 1}] engines, not two"
    }
  }
  utl::info FLW 951 "H-tree: $feed_count feed buffers, root at ($center_x, $center_y), [dict size $tap_nets] taps"
  return $tree_nets
}

# Arrival of the rising clock at every engine clock pin, and their spread
proc htree_report_taps {engine_master} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $engine_master} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    utl::info FLW 952 [format "tap %s: %.1f ps" [$inst getName] $arrival]
  }
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  utl::info FLW 953 [format "tap spread: %.1f ps" $spread]
  return $spread
}

proc htree_mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# Mean arrivals of the top's own flops and of the engines' flops, the latter from the engine clock pins
# plus the engine's own insertion
proc htree_arrivals {engine_master engine_insertion} {
  set top {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend top [get_property $pin arrival_max_rise]
    }
  }
  set engines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $engine_master} {
      lappend engines [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] + $engine_insertion}]
    }
  }
  return [list [htree_mean $top] [htree_mean $engines]]
}

# Buffers go in front of the four register roots, one stage at a time for all four, until the top's mean
# flop arrival is within half a stage of the engines'
proc htree_pad_registers {engine_master engine_insertion} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster BUFx4_ASAP7_75t_R]
  set stages 0
  set stage_delay 0.0

  while {1} {
    lassign [htree_arrivals $engine_master $engine_insertion] top_mean engine_mean
    set gap [expr {$engine_mean - $top_mean}]
    utl::info FLW 956 [format "padding %d: top flops %.1f ps, engine flops %.1f ps" $stages $top_mean $engine_mean]
    if {$gap < 0.5 * ($stages == 0 ? 30.0 : $stage_delay) || $stages >= 24} {
      break
    }

    foreach root [$block getInsts] {
      if {![string match htree_registers_* [$root getName]]} {
        continue
      }
      set input [$root findITerm A]
      set feed [$input getNet]
      set name "[$root getName]_pad_$stages"
      lassign [$root getLocation] x y
      set pad [odb::dbInst_create $block $master $name]
      $pad setLocation [expr {$x - ($stages + 1) * [$master getWidth]}] $y
      $pad setOrient [$root getOrient]
      $pad setPlacementStatus PLACED
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      [$pad findITerm A] connect $feed
      [$pad findITerm Y] connect $net
      $input connect $net
    }
    incr stages
    estimate_parasitics -placement
    lassign [htree_arrivals $engine_master $engine_insertion] new_top engine_mean
    set stage_delay [expr {$new_top - $top_mean}]
  }
  return $stages
}
