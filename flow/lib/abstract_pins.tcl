# The bloated abstract blocks every occupied layer over the whole outline, pins included, and the router
# then finds no access point on any pin. Each pin's own shape, deepened into the block by the given
# amount, is cut out of the obstruction on its layer, and with a margin for the via on the layer above.
proc abstract_cut_pins {text width height depth margin} {
  # The router reaches a block's pin by a via from the layer above, so that layer is opened over it too
  set above {M2 M3 M3 M4 M4 M5 M5 M6 M6 M7}

  # Pin shapes by layer, from the PIN sections ahead of the obstructions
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
    } elseif {!$supply && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      # Deepen the hole toward the inside of the block
      if {$x1 >= $width - 1e-6} { set x0 [expr {$x0 - $depth}] }
      if {$x0 <= 1e-6} { set x1 [expr {$x1 + $depth}] }
      if {$y1 >= $height - 1e-6} { set y0 [expr {$y0 - $depth}] }
      if {$y0 <= 1e-6} { set y1 [expr {$y1 + $depth}] }
      dict lappend holes $layer [list $x0 $y0 $x1 $y1]
      if {[dict exists $above $layer]} {
        dict lappend holes [dict get $above $layer] [list [expr {max(0.0, $x0 - $margin)}] \
          [expr {max(0.0, $y0 - $margin)}] [expr {min($width, $x1 + $margin)}] [expr {min($height, $y1 + $margin)}]]
      }
    }
  }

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
    set replacement "\n    LAYER $layer ;\n[join $rects \n]\n"
    set text [string replace $text $start [expr {$start + [string length $marker] - 1}] $replacement]
  }
  return $text
}
