# Supply straps beside macros, added to the routed database by the ECO stage.
#
# Rows that end at a macro's halo are fed from one end only, through their M1 and M2 rails, when the core
# grid's nearest M5 strap pair stands over the halo or far along the row. For each side of each macro with
# rows beside it, whose nearest strap pair (of either net) is more than ECO_GRID_REACH um from the rows'
# end, a pair of M5 straps is added over the rows there: the width, the spacing and the net order of the
# core grid's pairs, on the same offset from the M5 tracks, spanning the macro and its halo. Each strap
# takes a copy of the via stack that the core grid puts between its straps and the M2 rails of its net,
# at every rail of that net that runs under it, and the core grid's M5 to M6 via at each M6 strap of
# its net that crosses it. The signal nets whose wires come near a new shape are returned, so that the
# ECO routes them again.

proc eco_grid_box {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Long vertical M5 boxes of a net: the straps of the core and macro grids
proc eco_grid_straps {net min_length} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box yMax] - [$box yMin] >= $min_length} {
        lappend straps [eco_grid_box $box]
      }
    }
  }
  return $straps
}

# The core grid's via stack at one M2 rail under a strap: each shape as via or layer box, relative to the
# strap's centre line and the rail's centre line
proc eco_grid_stack {net strap rail_layer} {
  lassign $strap sx0 sy0 sx1 sy1
  set centre [expr {($sx0 + $sx1) / 2}]
  # the rails of the net under the strap's middle
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $rail_layer && [$box xMin] <= $sx0 && [$box xMax] >= $sx1 \
          && [$box yMin] > $sy0 && [$box yMax] < $sy1} {
        lappend rails [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set rails [lsort -integer -unique $rails]
  if {[llength $rails] < 3} {
    utl::error FLW 990 "ECO grid: no M2 rails of [$net getName] found under the strap at x [expr {$sx0 / 1000.0}]"
  }
  # a rail with the plain stack of three vias, away from any M5 to M6 via
  foreach rail [lrange $rails [expr {[llength $rails] / 2}] end] {
    set stack {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] < $sx0 || [$box xMin] > $sx1 || [$box yMin] > $rail + 60 || [$box yMax] < $rail - 60} {
          continue
        }
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          # the rails' own M1 to M2 vias belong to the rail, not to the strap
          if {[[$via getBottomLayer] getName] eq "M1"} {
            continue
          }
          if {[$box getBlockVia] eq "NULL"} {
            utl::error FLW 991 "ECO grid: the template stack has a technology via"
          }
          lappend stack [list via $via [expr {$x - $centre}] [expr {$y - $rail}] [$box getWireShapeType]]
        } elseif {[[$box getTechLayer] getName] ni {M1 M2 M5 M6}} {
          lappend stack [list box [$box getTechLayer] [expr {[$box xMin] - $centre}] [expr {[$box yMin] - $rail}] \
            [expr {[$box xMax] - $centre}] [expr {[$box yMax] - $rail}] [$box getWireShapeType]]
        }
      }
    }
    set layers {}
    foreach shape $stack {
      if {[lindex $shape 0] eq "via"} {
        set via [lindex $shape 1]
        lappend layers "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
      }
    }
    set layers [lsort $layers]
    if {$layers eq {M2-M3 M3-M4 M4-M5}} {
      return $stack
    }
  }
  utl::error FLW 992 "ECO grid: no rail of [$net getName] under the template strap has the plain M2 to M5 stack"
}

# The core grid's M5 to M6 via on a strap, relative to the strap's centre line and the M6 strap's centre
proc eco_grid_top_via {net strap} {
  lassign $strap sx0 sy0 sx1 sy1
  set centre [expr {($sx0 + $sx1) / 2}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box xMin] >= $sx0 && [$box xMax] <= $sx1} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M5" && [[$via getTopLayer] getName] eq "M6"} {
          lassign [$box getViaXY] x y
          set middle [expr {([$box yMin] + [$box yMax]) / 2}]
          return [list $via [expr {$x - $centre}] [expr {$y - $middle}] [$box getWireShapeType]]
        }
      }
    }
  }
  utl::error FLW 993 "ECO grid: no M5 to M6 via on the template strap of [$net getName]"
}

proc eco_grid_overlaps {a0 a1 b0 b1} {
  return [expr {$a0 < $b1 && $b0 < $a1}]
}

# Adds the straps and returns {added shapes, by layer name: list of boxes in database units}
proc eco_grid_add {block reach_um} {
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set m2 [$tech findLayer M2]
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]
  set vdd [$block findNet VDD]
  set vss [$block findNet VSS]
  set reach [expr {round($reach_um * $dbu)}]
  set core [$block getCoreArea]
  set min_length [expr {20 * $dbu}]

  # The core grid's pairs: the strap of each net in the pair nearest the core's middle
  set vdd_straps [eco_grid_straps $vdd $min_length]
  set vss_straps [eco_grid_straps $vss $min_length]
  set all_straps [concat $vdd_straps $vss_straps]
  set template_vdd ""
  set template_vss ""
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach strap $vdd_straps {
    lassign $strap x0 y0 x1 y1
    if {$x1 - $x0 == 120 * $dbu / 1000 && ($template_vdd eq "" || abs($x0 - $middle_x) < abs([lindex $template_vdd 0] - $middle_x))} {
      set template_vdd $strap
    }
  }
  foreach strap $vss_straps {
    lassign $strap x0 y0 x1 y1
    if {$template_vdd ne "" && $x1 <= [lindex $template_vdd 0] && [lindex $template_vdd 0] - $x1 < $dbu} {
      set template_vss $strap
    }
  }
  if {$template_vdd eq "" || $template_vss eq ""} {
    utl::error FLW 994 "ECO grid: no core strap pair found"
  }
  set width [expr {[lindex $template_vdd 2] - [lindex $template_vdd 0]}]
  set pair_step [expr {[lindex $template_vdd 0] - [lindex $template_vss 0]}]
  set track [expr {48 * $dbu / 1000}]
  set phase [expr {[lindex $template_vss 0] % $track}]
  set stacks [dict create VDD [eco_grid_stack $vdd $template_vdd $m2] VSS [eco_grid_stack $vss $template_vss $m2]]
  set tops [dict create VDD [eco_grid_top_via $vdd $template_vdd] VSS [eco_grid_top_via $vss $template_vss]]

  # Each end of each row, with the distance to the nearest strap of each net over the row; ends farther
  # than the reach from a strap of either net are grouped by their x into runs of adjacent rows
  set margin [expr {150 * $dbu / 1000}]
  set rail_reach [expr {30 * $dbu / 1000}]
  set added {}
  set ends {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    lassign [eco_grid_box $rbox] rx0 ry0 rx1 ry1
    foreach side {start end} {
      set edge [expr {$side eq "start" ? $rx0 : $rx1}]
      set worst 0
      foreach straps [list $vdd_straps $vss_straps] {
        set nearest ""
        foreach strap $straps {
          lassign $strap x0 y0 x1 y1
          # a strap counts where it crosses the row, also one that reaches past the row's end (the core
          # grid's last pair on E12 stood 12 nm past the core, and a pair added beside it shorted to it)
          if {$y0 >= $ry1 || $y1 <= $ry0 || $x1 <= $rx0 || $x0 >= $rx1} {
            continue
          }
          set distance [expr {$side eq "start" ? $x1 - $edge : $edge - $x0}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
        if {$nearest eq ""} {
          set nearest [expr {$rx1 - $rx0}]
        }
        set worst [expr {max($worst, $nearest)}]
      }
      if {$worst > $reach} {
        dict lappend ends "$side $edge" [list $ry0 $ry1]
      }
    }
  }
  set pairs {}
  dict for {key spans} $ends {
    lassign $key side edge
    set spans [lsort -integer -index 0 $spans]
    set runs {}
    foreach span $spans {
      lassign $span y0 y1
      if {[llength $runs] > 0 && [lindex $runs end 1] == $y0} {
        lset runs end 1 $y1
      } else {
        lappend runs [list $y0 $y1]
      }
    }
    foreach run $runs {
      lassign $run y_low y_high
      if {$side eq "start"} {
        set vss_x [expr {$edge + $margin}]
        set vss_x [expr {$vss_x + (($phase - $vss_x) % $track + $track) % $track}]
      } else {
        set vss_x [expr {$edge - $margin - $pair_step - $width}]
        set vss_x [expr {$vss_x - (($vss_x - $phase) % $track + $track) % $track}]
      }
      lappend pairs [list "rows ${side}ing at x [format %.3f [expr {$edge / double($dbu)}]]" $vss_x $y_low $y_high]
    }
  }

  foreach pair $pairs {
    lassign $pair name vss_x y_low y_high
    utl::info FLW 995 "ECO grid: strap pair for $name at x [format %.3f [expr {$vss_x / double($dbu)}]]\
      from y [format %.3f [expr {$y_low / double($dbu)}]] to [format %.3f [expr {$y_high / double($dbu)}]]"
    foreach {net_name x0} [list VSS $vss_x VDD [expr {$vss_x + $pair_step}]] {
      set net [$block findNet $net_name]
      set x1 [expr {$x0 + $width}]
      # over the rails on the run's edges, and over each M6 strap of the net that the run reaches; a run
      # that no M6 strap of the net crosses reaches on to the nearest one above or below
      set y_low [expr {[lindex $pair 2] - $rail_reach}]
      set y_high [expr {[lindex $pair 3] + $rail_reach}]
      set crossing {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $m6 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
            lappend crossing [list [$box yMin] [$box yMax]]
          }
        }
      }
      set reached 0
      set nearest ""
      foreach strap $crossing {
        lassign $strap sy0 sy1
        if {$sy0 < $y_high && $sy1 > $y_low} {
          set y_low [expr {min($y_low, $sy0)}]
          set y_high [expr {max($y_high, $sy1)}]
          set reached 1
        } else {
          set gap [expr {$sy0 >= $y_high ? $sy0 - $y_high : $y_low - $sy1}]
          if {$nearest eq "" || $gap < [lindex $nearest 0]} {
            set nearest [list $gap $sy0 $sy1]
          }
        }
      }
      if {!$reached && $nearest ne ""} {
        lassign $nearest gap sy0 sy1
        set y_low [expr {min($y_low, $sy0)}]
        set y_high [expr {max($y_high, $sy1)}]
      }
      # no new strap may come within the pair spacing of a strap of the other net
      set other_net [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
      set gap [expr {$pair_step - $width}]
      foreach other_swire [$other_net getSWires] {
        foreach box [$other_swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box xMin] < $x1 + $gap && [$box xMax] > $x0 - $gap && \
              [$box yMin] < $y_high && [$box yMax] > $y_low} {
            utl::error FLW 993 "ECO grid: the $net_name strap at x [expr {$x0 / double($dbu)}] would come within\
              [expr {$gap / double($dbu)}] um of a [$other_net getName] strap at x [expr {[$box xMin] / double($dbu)}]"
          }
        }
      }
      set centre [expr {($x0 + $x1) / 2}]
      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire $m5 $x0 $y_low $x1 $y_high STRIPE
      dict lappend added M5 [list $x0 $y_low $x1 $y_high]
      set joints 0
      foreach other [$net getSWires] {
        foreach box [$other getWires] {
          if {[$box isVia] || [$box xMin] > $x0 || [$box xMax] < $x1 || [$box yMin] < $y_low || [$box yMax] > $y_high} {
            continue
          }
          set layer [$box getTechLayer]
          set middle [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$layer eq $m2} {
            incr joints
            foreach shape [dict get $stacks $net_name] {
              if {[lindex $shape 0] eq "via"} {
                lassign $shape kind via dx dy type
                set v [odb::dbSBox_create $swire $via [expr {$centre + $dx}] [expr {$middle + $dy}] $type]
                foreach via_box [$via getBoxes] {
                  if {[$via_box getTechLayer] ne "NULL"} {
                    dict lappend added [[$via_box getTechLayer] getName] [list \
                      [expr {$centre + $dx + [$via_box xMin]}] [expr {$middle + $dy + [$via_box yMin]}] \
                      [expr {$centre + $dx + [$via_box xMax]}] [expr {$middle + $dy + [$via_box yMax]}]]
                  }
                }
              } else {
                lassign $shape kind layer_obj bx0 by0 bx1 by1 type
                odb::dbSBox_create $swire $layer_obj [expr {$centre + $bx0}] [expr {$middle + $by0}] \
                  [expr {$centre + $bx1}] [expr {$middle + $by1}] $type
                dict lappend added [$layer_obj getName] [list [expr {$centre + $bx0}] [expr {$middle + $by0}] \
                  [expr {$centre + $bx1}] [expr {$middle + $by1}]]
              }
            }
          } elseif {$layer eq $m6} {
            lassign [dict get $tops $net_name] via dx dy type
            odb::dbSBox_create $swire $via [expr {$centre + $dx}] [expr {$middle + $dy}] $type
            incr joints
          }
        }
      }
      if {$joints < 2} {
        utl::error FLW 996 "ECO grid: the $net_name strap at x [expr {$x0 / double($dbu)}] joins only $joints rails or straps"
      }
    }
  }
  return $added
}

# Signal nets with a wire or via shape within `spacing` of an added shape on the same layer
proc eco_grid_nets_near {block added spacing_um} {
  set dbu [$block getDbUnitsPerMicron]
  set spacing [expr {round($spacing_um * $dbu)}]
  set near {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  # the added shapes in bins of 2 um along x, by layer
  set bin [expr {2 * $dbu}]
  set bins {}
  dict for {layer boxes} $added {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      for {set b [expr {($x0 - $spacing) / $bin}]} {$b <= ($x1 + $spacing) / $bin} {incr b} {
        dict lappend bins $layer,$b $box
      }
    }
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set hit 0
    $iterator begin $wire
    while {!$hit && [$iterator getNextPath $path]} {
      while {!$hit && [$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set rects {}
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] ne "NULL"} {
              lappend rects [list [[$via_box getTechLayer] getName] [expr {$x + [$via_box xMin]}] \
                [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
            }
          }
        } else {
          lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach rect $rects {
          lassign $rect layer x0 y0 x1 y1
          for {set b [expr {$x0 / $bin}]} {!$hit && $b <= $x1 / $bin} {incr b} {
            if {![dict exists $bins $layer,$b]} {
              continue
            }
            foreach box [dict get $bins $layer,$b] {
              lassign $box bx0 by0 bx1 by1
              if {$x0 < $bx1 + $spacing && $bx0 - $spacing < $x1 && $y0 < $by1 + $spacing && $by0 - $spacing < $y1} {
                set hit 1
                break
              }
            }
          }
          if {$hit} {
            break
          }
        }
      }
    }
    if {$hit} {
      lappend near [$net getName]
    }
  }
  return $near
}
