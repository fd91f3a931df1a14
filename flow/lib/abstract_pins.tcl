# The bloated abstract blocks every occupied layer over the whole outline, pins included, and the router
# then finds no access point on any pin. Each pin's own shape is cut out of the obstruction on its layer,
# widened by the side margin along the edge, and opened on the layer above by the above margin, for a via.
# The obstruction left around a hole is wide metal, which needs 72 nm of space on M4 and M5 (their spacing
# tables), so a hole of the pin's own size, as in run T4, broke that rule at every wire into a pin.
#
# The block's own wires of other nets run inside such holes (in the routed engine, M5 wires of the
# neighbouring pins' nets lay inside the M5 holes above 566 M4 pins). Every exact shape of the block that
# meets a hole, as write_abstract_lef gives it with no bloat, is kept as an obstruction clipped to the
# hole, except the pieces that lie on the hole's own pin.

# Exact shapes {layer x0 y0 x1 y1} on the given layers within reach of the outline
proc abstract_edge_shapes {exact_lef layers width height reach} {
  set input [open $exact_lef]
  set text [read $input]
  close $input
  set shapes {}
  set layer ""
  foreach line [split [string range $text [string first "\n  OBS" $text] end] \n] {
    if {[regexp {^\s+LAYER (\S+) ;} $line -> name]} {
      set layer $name
    } elseif {$layer in $layers && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      if {$x0 < $reach || $y0 < $reach || $x1 > $width - $reach || $y1 > $height - $reach} {
        lappend shapes [list $layer $x0 $y0 $x1 $y1]
      }
    }
  }
  return $shapes
}

proc abstract_cut_pins {text width height side above shapes} {
  set layer_above {M2 M3 M3 M4 M4 M5 M5 M6 M6 M7}

  # HOLES
  # Each hole is {x0 y0 x1 y1 pin_x0 pin_y0 pin_x1 pin_y1}
  set holes {}
  set supply 0
  set layer ""
  foreach line [split [string range $text 0 [string first "\n  OBS" $text]] \n] {
    if {[regexp {^  PIN } $line]} {
      set supply 0
    } elseif {[regexp {^    USE (POWER|GROUND) ;} $line]} {
      set supply 1
    } elseif {[regexp {LAYER (\S+) ;} $line -> name]} {
      set layer $name
    } elseif {!$supply && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> px0 py0 px1 py1]} {
      lassign [list $px0 $py0 $px1 $py1] x0 y0 x1 y1
      if {$x1 >= $width - 1e-6 || $x0 <= 1e-6} {
        set y0 [expr {max(0.0, $y0 - $side)}]
        set y1 [expr {min($height, $y1 + $side)}]
      } elseif {$y1 >= $height - 1e-6 || $y0 <= 1e-6} {
        set x0 [expr {max(0.0, $x0 - $side)}]
        set x1 [expr {min($width, $x1 + $side)}]
      } else {
        error "pin rectangle $px0 $py0 $px1 $py1 on $layer does not touch the outline"
      }
      dict lappend holes $layer [list $x0 $y0 $x1 $y1 $px0 $py0 $px1 $py1]
      if {$above > 0.0 && [dict exists $layer_above $layer]} {
        dict lappend holes [dict get $layer_above $layer] [list [expr {max(0.0, $x0 - $above)}] \
          [expr {max(0.0, $y0 - $above)}] [expr {min($width, $x1 + $above)}] \
          [expr {min($height, $y1 + $above)}] $px0 $py0 $px1 $py1]
      }
    }
  }

  set kept 0
  dict for {layer boxes} $holes {
    set whole [format "     RECT  0 0 %g %g ;\n" $width $height]
    set marker "\n    LAYER $layer ;\n$whole"
    set start [string first $marker $text [string first "\n  OBS" $text]]
    if {$start < 0} {
      continue
    }

    # Horizontal bands between the holes' edges, each with the parts that no hole covers
    set edges [list 0.0 $height]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      lappend edges $y0 $y1
    }
    set edges [lsort -real -unique $edges]
    set rects {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
      set middle [expr {($low + $high) / 2.0}]
      set cuts {}
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$y0 < $middle && $y1 > $middle} {
          lappend cuts [list $x0 $x1]
        }
      }
      set x 0.0
      foreach cut [lsort -real -index 0 $cuts] {
        lassign $cut x0 x1
        if {$x0 > $x} {
          lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" $x $low $x0 $high]
        }
        set x [expr {max($x, $x1)}]
      }
      if {$x < $width} {
        lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" $x $low $width $high]
      }
    }

    # BLOCK SHAPES INSIDE THE HOLES
    # A piece within 30 nm of the hole's pin is the pin's own wire or via
    set tolerance 0.03
    foreach shape $shapes {
      lassign $shape shape_layer sx0 sy0 sx1 sy1
      if {$shape_layer ne $layer} {
        continue
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1 px0 py0 px1 py1
        if {$sx1 <= $x0 || $sx0 >= $x1 || $sy1 <= $y0 || $sy0 >= $y1} {
          continue
        }
        set cx0 [expr {max($sx0, $x0)}]
        set cy0 [expr {max($sy0, $y0)}]
        set cx1 [expr {min($sx1, $x1)}]
        set cy1 [expr {min($sy1, $y1)}]
        if {$cx0 >= $px0 - $tolerance && $cy0 >= $py0 - $tolerance && $cx1 <= $px1 + $tolerance && \
            $cy1 <= $py1 + $tolerance} {
          continue
        }
        lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" $cx0 $cy0 $cx1 $cy1]
        incr kept
      }
    }

    set replacement "\n    LAYER $layer ;\n[join $rects \n]\n"
    set text [string replace $text $start [expr {$start + [string length $marker] - 1}] $replacement]
  }
  utl::info FLW 945 "abstract: $kept block shapes kept inside the pin holes"
  return $text
}
