source $::env(SCRIPTS_DIR)/util.tcl

# One corner a session: with several loaded, every view gets the slow clock-to-output
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 940 "views are written one corner at a time, not for {$corner}"
}
set tag [dict get {slow SS fast FF typical TT} $corner]
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(VIEWS_SOURCE)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
read_db $::env(RESULTS_DIR)/$stage.odb

# The engine's own constraints in func mode, with no driving cell on clk, because the timing model would
# count that cell into every arc
set ::sdc_views 1
set ::SIGNOFF_SDC_MODE func
set ::clock_tree_built [expr {[scan $stage %d] >= 4}]
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(PROJECT_ROOT)/constraints/polar_engine.sdc

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# CLOCK INSERTION
# The mean arrival at the engine's flops from its clock pin, which the top's register trees are padded to
if {$::clock_tree_built} {
  source [file join $::env(PROJECT_ROOT) flow lib macro_clock.tcl]
  set insertion [open $views_dir/polar_engine_$tag.insertion w]
  puts $insertion [format %.1f [macro_clock_flop_mean]]
  close $insertion
}

# TIMING MODEL
# Source latency stays out of the model; the top times the engine from its clock pin
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name polar_engine_$tag -cell_name polar_engine $views_dir/polar_engine_$tag.lib

# ABSTRACT
# Written with the slow corner only. Every occupied layer is blocked whole, then M6 is opened again on
# the tracks that the engine flow reserved for the top, so the top's router sees every third track free.
if {$tag eq "SS"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m6 [[[ord::get_db] getTech] findLayer M6]
  set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set height [expr {[[$block getDieArea] yMax] / double($dbu)}]

  set reserved {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
      lappend reserved [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  set reserved [lsort -real $reserved]
  if {[llength $reserved] == 0} {
    utl::error FLW 941 "$stage has no reserved M6 tracks"
  }

  # A top wire on a reserved track is 32 nm wide and needs 32 nm of space either side
  set clearance 0.048
  set m6_rects {}
  set low 0.0
  foreach track $reserved {
    set high [expr {$track - $clearance}]
    if {$high > $low} {
      lappend m6_rects [format "     RECT  0 %.3f %.3f %.3f ;" $low $width $high]
    }
    set low [expr {$track + $clearance}]
  }
  if {$low < $height} {
    lappend m6_rects [format "     RECT  0 %.3f %.3f %.3f ;" $low $width $height]
  }

  set bloated $views_dir/polar_engine.bloated.lef
  write_abstract_lef -bloat_occupied_layers $bloated
  set input [open $bloated]
  set text [read $input]
  close $input
  file delete $bloated

  set pattern {(\n    LAYER M6 ;\n)(     RECT [^\n]*\n)+}
  if {![regexp $pattern $text]} {
    utl::error FLW 942 "the abstract has no M6 obstruction to open"
  }
  regsub $pattern $text "\\1[join $m6_rects \n]\n" text

  source [file join $::env(PROJECT_ROOT) flow lib abstract_pins.tcl]
  set text [abstract_cut_pins $text $width $height 0.0 0.2]

  set output [open $views_dir/polar_engine.lef w]
  puts -nonewline $output $text
  close $output
  utl::info FLW 943 "abstract: [llength $reserved] M6 tracks open for the top"
}
