source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# SOURCE DATABASE
# The routed database of the base run, with its extracted parasitics for each loaded corner. An ECO can
# run in rounds, one corner and one mode a session (ECO_MODE, CORNERS): each round but the last
# (ECO_ROUTE = 0) starts from the previous round's database (ECO_SOURCE_DB), globally routes what it
# changed and writes the nets to route again (ECO_OUTPUT.touched); the last round reads those lists
# (ECO_TOUCHED_IN) and routes every such net in detail. Nets that a round made have no extracted
# parasitics and are timed without wires.
set source_dir $::env(ECO_SOURCE_DIR)
set source_db [expr {[env_var_exists_and_non_empty ECO_SOURCE_DB] ? $::env(ECO_SOURCE_DB) : "$source_dir/6_final.odb"}]
set eco_route [expr {[env_var_exists_and_non_empty ECO_ROUTE] ? $::env(ECO_ROUTE) : 1}]
read_db $source_db
# With ECO_DONT_USE = 1 the flow's cells barred from use (DONT_USE_CELLS) stay barred in the repairs, as in
# every stage of the flow; without it the repairs took the weak HB1xp67 for transition and long-wire
# buffers (T7: 303 of them, up to 37.5 fF on a 23 fF limit and 0.6 ns of transition, and a setup path
# 272 ps short through three of them)
if {[env_var_exists_and_non_empty ECO_DONT_USE] && $::env(ECO_DONT_USE)} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set ::clock_tree_built 1
set ::SIGNOFF_SDC_MODE [expr {[env_var_exists_and_non_empty ECO_MODE] ? $::env(ECO_MODE) : "func"}]
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(ECO_SDC)
# With ECO_ESTIMATE = 1 a round times every net with wires estimated from placement instead of the
# extracted ones, and estimates each net again as it edits. A round on the extracted parasitics times
# the nets that it makes with no wire: in T7 the scan outputs' port buffers, 480 um from their drivers,
# were seen with none, and sign-off read 1.42 ns of transition at their inputs. The estimator refuses
# to mix the two (EST-0104), so the port buffers and their wires are repaired in a round of their own.
set eco_estimate [expr {[env_var_exists_and_non_empty ECO_ESTIMATE] && $::env(ECO_ESTIMATE)}]
if {!$eco_estimate} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $source_dir/6_final.spef
  }
}
# Ports whose case analysis the repair leaves out (ECO_FREE_PORTS). In scan shift, OpenSTA drops the
# D-pin checks of the scan flops once scan_en holds their SE at 1, while sign-off times them (T5:
# -104 ps from axi_aresetn to its synchronizer at SS); with scan_en free both D and SI paths are repaired.
if {[env_var_exists_and_non_empty ECO_FREE_PORTS]} {
  unset_case_analysis [get_ports $::env(ECO_FREE_PORTS)]
}
utl::info FLW 987 "ECO round on $source_db, mode $::SIGNOFF_SDC_MODE, corners $::env(CORNERS), steps {$::env(ECO_STEPS)}"
# Sign-off's transition limit, with a margin, where the libraries allow more
if {[env_var_exists_and_non_empty ECO_MAX_TRANSITION]} {
  set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
}

proc eco_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc eco_inst_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
  }
  return $states
}

proc eco_box {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Nets of every standard cell that comes within reach (um) of one of the boxes, in bins of 2 um along x
proc eco_nets_near {block boxes reach_um} {
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set bin [expr {2 * [$block getDbUnitsPerMicron]}]
  set bins {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    for {set b [expr {[lindex $area 0] / $bin}]} {$b <= [lindex $area 2] / $bin} {incr b} {
      dict lappend bins $b $area
    }
  }
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set near 0
    for {set b [expr {[$box xMin] / $bin}]} {!$near && $b <= [$box xMax] / $bin} {incr b} {
      if {![dict exists $bins $b]} {
        continue
      }
      foreach area [dict get $bins $b] {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
  return [dict keys $nets]
}

set block [ord::get_db_block]
set before [eco_net_pins]
set before_insts [eco_inst_states]
remove_fillers

# PIN KEEP-OUT
# With ECO_PIN_KEEPOUT = 1 (a hardened block) no wire runs on the routing layer above a port's pin within
# one pitch of that layer around it, so that the level above finds every track over the pin free. In
# T12 the top's pin access found no point at dispatch_desc_cinit[0] of the engine of run E10 (DRT-0073):
# the M5 wires of its neighbours cinit[1] and cinit[2] ran across it inside the opening that the
# abstract leaves over the pin, and its own M5 wire took the third track (the top only reaches a block's
# pin by a via up). A routing obstruction on the layer above covers each such pin while the ECO routes;
# every net with a wire there is routed again, and the obstructions are removed before the database is
# written, so that the abstract shows the free tracks. Made before incremental global routing starts, so
# that the new guides avoid them.
set ::keepouts {}
set keepout_nets {}
if {[env_var_exists_and_non_empty ECO_PIN_KEEPOUT] && $::env(ECO_PIN_KEEPOUT)} {
  source [file join $::env(PROJECT_ROOT) flow lib eco_grid.tcl]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set keepout_boxes {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$port getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
          continue
        }
        set upper [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
        if {$upper eq "NULL"} {
          continue
        }
        set reach [$upper getPitch]
        set x0 [expr {max([$die xMin], [$box xMin] - $reach)}]
        set y0 [expr {max([$die yMin], [$box yMin] - $reach)}]
        set x1 [expr {min([$die xMax], [$box xMax] + $reach)}]
        set y1 [expr {min([$die yMax], [$box yMax] + $reach)}]
        lappend ::keepouts [odb::dbObstruction_create $block $upper $x0 $y0 $x1 $y1]
        dict lappend keepout_boxes [$upper getName] [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set keepout_nets [eco_grid_nets_near $block $keepout_boxes 0]
  utl::info FLW 978 "[llength $::keepouts] pin keep-outs on the layer above the ports' pins, [llength $keepout_nets] nets with a wire in them"
}
proc eco_remove_keepouts {} {
  foreach obstruction $::keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  if {[llength $::keepouts] > 0} {
    utl::info FLW 977 "[llength $::keepouts] pin keep-outs removed"
  }
  set ::keepouts {}
}

global_route -start_incremental

# EDITS
# ECO_RECONNECT lists pairs SINK DRIVER of instance pins (INSTANCE/PIN): the sink pin leaves its net for
# the driver's net. The step stops with FLW-976, before any edit, unless the sink's net is driven from
# the driver's net through non-inverting buffers alone (so the logic stays the same), and its report
# times the edited nets without wires (their extracted parasitics no longer apply). It serves a sink at
# the far end of a buffered fanout net that a buffer before it already passes close by: the setup round
# can only size such a path, and its pin swaps drop the swapped nets' parasitics, so that it sees them
# as met while the routed result misses.
if {"reconnect" in $::env(ECO_STEPS)} {
  set moves {}
  foreach {sink driver} $::env(ECO_RECONNECT) {
    set ends {}
    foreach name [list $sink $driver] {
      if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name] || [set inst [$block findInst $inst_name]] eq "NULL" || \
          [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 976 "reconnect: no connected pin $name in the database"
      }
      lappend ends $iterm
    }
    lassign $ends sink_iterm driver_iterm
    if {![$driver_iterm isOutputSignal]} {
      utl::error FLW 976 "reconnect: $driver is not an output"
    }
    # walk back from the sink's net through buffers to the driver's net
    set net [$sink_iterm getNet]
    set chain {}
    while {$net ne [$driver_iterm getNet]} {
      set source NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source $iterm
        }
      }
      if {$source eq "NULL" || [llength $chain] >= 8 || \
          ![regexp {^(BUFx|HB)} [[[$source getInst] getMaster] getName]]} {
        utl::error FLW 976 "reconnect: $sink is not driven from the net of $driver through buffers alone"
      }
      lappend chain [[$source getInst] getName]
      set net [[[$source getInst] findITerm A] getNet]
    }
    if {[llength $chain] == 0} {
      utl::error FLW 976 "reconnect: $sink is already on the net of $driver"
    }
    lappend moves $sink_iterm [$driver_iterm getNet] "$sink from [[$sink_iterm getNet] getName] (behind [join $chain {, }]) to [[$driver_iterm getNet] getName]"
  }
  foreach {sink_iterm net text} $moves {
    $sink_iterm disconnect
    $sink_iterm connect $net
    utl::info FLW 975 "reconnected $text"
  }
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
}

# Each output port that meets logic directly gets a buffer beside its pin
if {"ports" in $::env(ECO_STEPS)} {
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set name "eco_port_buffer_[regsub -all {[^A-Za-z0-9]} [$port getName] _]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block ${name}_in]
    foreach iterm [$net getITerms] {
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    utl::info FLW 980 "buffer at port [$port getName]"
  }
}

# Estimated after the edits and the start of incremental routing, which the estimator's state must follow
if {$eco_estimate} {
  estimate_parasitics -placement
}
if {"design" in $::env(ECO_STEPS)} {
  repair_design
}
# With ECO_SKIP_BUFFERING = 1 setup is repaired by sizing and swaps alone. Adding or removing a buffer
# needs the net's global route, and a routed database can hold nets whose route misses a pin: the
# routed engine of run E10 for a scan-enable fanout net (RSZ-0074, 1 of 83 pins; by sizing alone the
# same repair reached +20 ps), and the top's final variant built from the committed files at daf78c5
# for the QN net of a flop of the LLR return queue. With ECO_SKIP_CLONING = 1 no gate is cloned, since a
# clone's new net has no extracted wires to be timed with, and with ECO_SKIP_PIN_SWAP = 1 no inputs are
# swapped, since the swapped nets lose theirs (a swap in T16's setup round read 28 ps of gain that the
# routed result did not have). Sizing keeps every net and its wires.
if {"setup" in $::env(ECO_STEPS)} {
  set setup_options {}
  if {[env_var_exists_and_non_empty ECO_SKIP_BUFFERING] && $::env(ECO_SKIP_BUFFERING)} {
    lappend setup_options -skip_buffering -skip_buffer_removal
  }
  if {[env_var_exists_and_non_empty ECO_SKIP_CLONING] && $::env(ECO_SKIP_CLONING)} {
    lappend setup_options -skip_gate_cloning
  }
  if {[env_var_exists_and_non_empty ECO_SKIP_PIN_SWAP] && $::env(ECO_SKIP_PIN_SWAP)} {
    lappend setup_options -skip_pin_swap
  }
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose {*}$setup_options
}
if {"hold" in $::env(ECO_STEPS)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
# With ECO_LOCK = 1, cells that no edit made or resized are locked while the new ones are legalized, so
# that only new and resized cells move (their neighbours' pins and wires stay as routed)
set locked {}
if {[env_var_exists_and_non_empty ECO_LOCK] && $::env(ECO_LOCK)} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_insts $name] && \
        [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::info FLW 979 "[llength $locked] unchanged cells locked for legalization"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# GRID
# Strap pairs over rows that end beside a macro far from the core grid's straps (flow/lib/eco_grid.tcl);
# every signal net with a wire near a new shape is routed again
set grid_nets {}
if {"grid" in $::env(ECO_STEPS)} {
  source [file join $::env(PROJECT_ROOT) flow lib eco_grid.tcl]
  set grid_shapes [eco_grid_add $block $::env(ECO_GRID_REACH)]
  set grid_nets [eco_grid_nets_near $block $grid_shapes 0.1]
  utl::info FLW 986 "[llength $grid_nets] signal nets lie near the new straps"
}

# ROUTING
# Every net whose pins changed, moved or were resized loses its wires and is routed again, and so does
# every net of the cells beside them, whose pin access the new cells can take away
set after [eco_net_pins]
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name])} {
    dict set touched $name 1
  }
}
set changed {}
dict for {name state} [eco_inst_states] {
  if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne $state} {
    dict set changed $name 1
  }
}
set boxes {}
foreach name [dict keys $changed] {
  set inst [$block findInst $name]
  if {![[$inst getMaster] isBlock]} {
    lappend boxes [eco_box [$inst getBBox]]
  }
}
foreach name [eco_nets_near $block $boxes 1] {
  dict set touched $name 1
}

# PIN SPLITS
# DRT-1231 can stop the router where a kept wire runs along a pin shape on the lowest routing layer across
# a gcell boundary. A worker whose edge falls there meets the pin through the wire but may hold none of
# the pin's access points. The scan flops' SE and SI pins are such shapes (SE is an M2 bar 1 um long), and
# the three pins at which DRT-1231 has stopped the engine's ECO (E8, and two tries of a trial on the
# release-1.0 base database) are all found this way. With ECO_CLEAR_FILE such nets lose their wires too.
# ECO_SKIP_PIN_SPLITS = 1 leaves them routed, for a round that routes a few nets on its first try.
if {[env_var_exists_and_non_empty ECO_CLEAR_FILE] && \
    !([env_var_exists_and_non_empty ECO_SKIP_PIN_SPLITS] && $::env(ECO_SKIP_PIN_SPLITS))} {
  set layer [[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)]
  set gcells [$block getGCellGrid]
  if {$gcells eq "NULL"} {
    utl::error FLW 989 "the database has no gcell grid, so the pins split by gcell boundaries cannot be found"
  }
  set lines [list x [$gcells getGridX] y [$gcells getGridY]]

  # pin shapes on the layer that a gcell boundary crosses, by net
  set crossings {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set origin [$inst getBBox]
    set flip_x [expr {[$inst getOrient] in {MY R180}}]
    set flip_y [expr {[$inst getOrient] in {MX R180}}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne $layer} {
            continue
          }
          if {$flip_x} {
            set x0 [expr {[$origin xMax] - [$shape xMax]}]
            set x1 [expr {[$origin xMax] - [$shape xMin]}]
          } else {
            set x0 [expr {[$origin xMin] + [$shape xMin]}]
            set x1 [expr {[$origin xMin] + [$shape xMax]}]
          }
          if {$flip_y} {
            set y0 [expr {[$origin yMax] - [$shape yMax]}]
            set y1 [expr {[$origin yMax] - [$shape yMin]}]
          } else {
            set y0 [expr {[$origin yMin] + [$shape yMin]}]
            set y1 [expr {[$origin yMin] + [$shape yMax]}]
          }
          dict for {axis positions} $lines {
            lassign [expr {$axis eq "x" ? [list $x0 $x1] : [list $y0 $y1]}] low high
            set i [expr {[lsearch -sorted -integer -bisect $positions $low] + 1}]
            for {} {$i < [llength $positions] && [lindex $positions $i] < $high} {incr i} {
              dict lappend crossings [$net getName] [list $axis [lindex $positions $i] $x0 $y0 $x1 $y1]
            }
          }
        }
      }
    }
  }

  # those that a wire of the net overlaps across the boundary
  set split_nets {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  dict for {name pins} $crossings {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set split 0
    $iterator begin $wire
    while {!$split && [$iterator getNextPath $path]} {
      while {!$split && [$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
          continue
        }
        foreach pin $pins {
          lassign $pin axis position x0 y0 x1 y1
          set left [expr {max([$shape xMin], $x0)}]
          set right [expr {min([$shape xMax], $x1)}]
          set bottom [expr {max([$shape yMin], $y0)}]
          set top [expr {min([$shape yMax], $y1)}]
          lassign [expr {$axis eq "x" ? [list $left $right] : [list $bottom $top]}] low high
          if {$left < $right && $bottom < $top && $low <= $position && $position <= $high} {
            set split 1
            break
          }
        }
      }
    }
    if {$split} {
      lappend split_nets $name
      dict set touched $name 1
    }
  }
  utl::info FLW 997 "[llength $split_nets] nets have a wire along a pin across a gcell boundary"
}

# CLEAR LIST
# Cells that DRT-1231 named in an earlier try of this ECO (ECO_CLEAR_FILE, written below). Every net
# within 2 um of them is routed again as well.
set clear_names {}
if {[env_var_exists_and_non_empty ECO_CLEAR_FILE] && [file exists $::env(ECO_CLEAR_FILE)]} {
  set input [open $::env(ECO_CLEAR_FILE)]
  set clear_names [split [string trim [read $input]] \n]
  close $input
}
set boxes {}
foreach name $clear_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::warn FLW 985 "clear list names $name, which is not in the database"
  } else {
    lappend boxes [eco_box [$inst getBBox]]
  }
}
if {[llength $boxes] > 0} {
  set clear_nets [eco_nets_near $block $boxes 2]
  utl::info FLW 983 "[llength $clear_nets] nets around [llength $boxes] cells of the clear list"
  foreach name $clear_nets {
    dict set touched $name 1
  }
}

foreach name [concat $grid_nets $keepout_nets] {
  dict set touched $name 1
}

# A round that does not route writes its database and its nets to route again
if {!$eco_route} {
  global_route -end_incremental
  eco_remove_keepouts
  file mkdir $::env(RESULTS_DIR)
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
  set output [open $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).touched w]
  puts $output [join [lsort [dict keys $touched]] \n]
  close $output
  utl::info FLW 988 "[dict size $touched] nets to route again after this round"
  exit
}
if {[env_var_exists_and_non_empty ECO_TOUCHED_IN]} {
  foreach file $::env(ECO_TOUCHED_IN) {
    set input [open $file]
    foreach name [split [read $input] \n] {
      if {$name ne "" && [$block findNet $name] ne "NULL"} {
        dict set touched $name 1
      }
    }
    close $input
  }
}

# With ECO_REROUTE_ALL = 1 every signal net loses its wires and keeps its guides. The router's first
# iteration routes the whole die again in any case, and in a later iteration it may rip up a net that
# no edit touched at a pin it found no access point for (T7's first try: DRT-1231 at a scan flop's SE
# pin in the third iteration, on the untouched scan-enable tree); with every net unrouted, pin access
# is computed for every pin.
set reroute_all [expr {[env_var_exists_and_non_empty ECO_REROUTE_ALL] && $::env(ECO_REROUTE_ALL)}]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {$reroute_all || [dict exists $touched $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
utl::info FLW 981 "$rerouted nets to route again"
global_route -end_incremental

# The incremental router gives a net that an edit touched guides of its own, so the block's guides after
# global routing are written again (the top's trunk on M7)
source_env_var_if_exists POST_GLOBAL_ROUTE_TCL

# With nothing to route, the database stays as routed
if {$rerouted > 0} {
  set iterations [expr {[env_var_exists_and_non_empty ECO_DRT_ITERATIONS] ? $::env(ECO_DRT_ITERATIONS) : 64}]
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter $iterations -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }

  # Should DRT-1231 still stop the router, the session cannot be routed on (on E8 a second detailed_route
  # there left 313 markers). With ECO_CLEAR_FILE the cells it named are added to that list, and the round
  # stops with FLW-984 so that it can be run again from its source database.
  if {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message options]} {
    set new_names {}
    foreach {line name} [regexp -all -inline {DRT-1231\] Pin (\S+)/\S+ does not have access point} $route_log] {
      if {$name ni $clear_names && $name ni $new_names && [$block findInst $name] ne "NULL"} {
        lappend new_names $name
      }
    }
    if {[env_var_exists_and_non_empty ECO_CLEAR_FILE] && [llength $new_names] > 0} {
      set output [open $::env(ECO_CLEAR_FILE) a]
      puts $output [join $new_names \n]
      close $output
      utl::error FLW 984 "DRT-1231 at [join $new_names {, }], added to $::env(ECO_CLEAR_FILE); run the round again"
    }
    return -options $options $message
  }
}

eco_remove_keepouts
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# NAMES
# A net named like an instance makes the written netlist illegal, so such a net takes a suffix
set instance_names {}
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    utl::info FLW 982 "net [$net getName] renamed, since an instance has its name"
    $net rename "[$net getName]_net"
  }
}

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
