# LOAD BOTH LEVELS
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CHECK_ENGINE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design pdcch_decoder

set engines [get_cells -filter "ref_name == polar_engine" *]
if {[llength $engines] != 8} {
  puts "ERROR found [llength $engines] polar_engine instances, not 8"
  exit 1
}

read_spef $::env(CHECK_TOP_SPEF)
foreach engine $engines {
  read_spef -path [get_full_name $engine] $::env(CHECK_ENGINE_SPEF)
}

# CONSTRAINTS
set ::SIGNOFF_SDC_MODE $::env(CHECK_MODE)
set ::env(SIGNOFF_SDC_MODE) $::env(CHECK_MODE)
set ::clock_tree_built 1
# The SDC's unit of time (sign-off's effective SDC is in ns); the session reports in ps, the library's unit
set_cmd_units -time $::env(CHECK_SDC_TIME_UNIT) -capacitance fF
read_sdc $::env(CHECK_SDC)
set_cmd_units -time ps -capacitance fF

# PORT REFERENCE
# The port delays count from the register that the top's sign-off chose at the top's mean clock arrival (its
# effective SDC names it with -reference_pin). For the integration notes, the session prints that register's
# arrival here and the mean over every register clock pin of both levels that this session sees.
source /opt/signoff/sdc.tcl
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[catch {mean_clock_arrival $name} mean]} {
    puts "ERROR mean arrival of $name: $mean"
    exit 1
  }
  puts [format "MEAN %s %.1f" $name $mean]
}
set handle [open $::env(CHECK_SDC)]
set constraints [read $handle]
close $handle
set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]*\}\]} $constraints]]
foreach reference $references {
  regexp {\{([^\}]*)\}} $reference -> pin_name
  set pin [get_pins $pin_name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || ![string is double $late] || ![string is double $early]
      || abs($late) > 1e6 || abs($early) > 1e6} {
    puts "ERROR no clock arrival at the reference register $pin_name (late '$late', early '$early')"
    exit 1
  }
  puts [format "REFERENCE %s %.1f" $pin_name [expr {($late + $early) / 2.0}]]
}

# SLACK
# Times are in the library unit, ps for ASAP7
proc slack_figures {side} {
  set worst [sta::format_time [sta::worst_slack_cmd $side] 3]
  set total [sta::format_time [sta::total_negative_slack_cmd $side] 3]
  return "$worst $total"
}
lassign [slack_figures max] setup_wns setup_tns
lassign [slack_figures min] hold_wns hold_tns
puts "SLACK setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns"
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

# CLOCK ARRIVALS
# Flop clock pins only: the SRAM clock pins are tapped early on purpose. Skew and taps use the midpoint of the
# early and late arrival, insertion the late one.
set registers 0
set level_arrivals {}
set unclocked 0
set engine_insertion 0
set earliest 1e9
set latest -1e9
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeregfile* $cell] || [string match ICG* $cell]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  # A pin that no clock of the mode reaches reads an infinite arrival: its register is not timed, and the
  # checks fail on it
  if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
    if {[incr unclocked] <= 10} {
      puts "UNCLOCKED [get_full_name $pin]"
    }
    continue
  }
  incr registers
  set middle [expr {($late + $early) / 2.0}]
  set earliest [expr {min($earliest, $middle)}]
  set latest [expr {max($latest, $middle)}]
  if {[string match u_engine_* [get_full_name $pin]]} {
    set engine_insertion [expr {max($engine_insertion, $late)}]
  }
  if {![regexp {^(u_engine_[0-9]+)/} [get_full_name $pin] -> level]} {
    set level top
  }
  dict lappend level_arrivals $level [list $early $late $middle]
}
puts [format "CLOCK registers %d unclocked %d engine_insertion %.1f skew %.1f" $registers $unclocked \
        $engine_insertion [expr {$latest - $earliest}]]

# Arrivals per level for the hand-off report: flops, earliest and latest midpoint, latest late arrival
foreach level [lsort [dict keys $level_arrivals]] {
  set arrivals [dict get $level_arrivals $level]
  set middles [lmap arrival $arrivals {lindex $arrival 2}]
  set lates [lmap arrival $arrivals {lindex $arrival 1}]
  puts [format "LEVEL %s %d %.1f %.1f %.1f" $level [llength $arrivals] [tcl::mathfunc::min {*}$middles] \
          [tcl::mathfunc::max {*}$middles] [tcl::mathfunc::max {*}$lates]]
}

# The tap is the engine's clk pin; its arrival is read at the loads of that net inside the engine
foreach engine $engines {
  set name [get_full_name $engine]
  set arrival ""
  foreach pin [get_pins -of_objects [get_nets $name/clk]] {
    if {[string match $name/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {$late ne "" && $early ne "" && abs($late) < 1e6 && abs($early) < 1e6} {
        set arrival [format %.1f [expr {($late + $early) / 2.0}]]
      }
    }
  }
  puts "TAP $name $arrival"
}

# PARASITICS
# Drivers whose net has no load are left out of the count: the trees' dummy loads (clkload*, whose outputs
# are open) and unread input ports; in T7 they were all 5,392 unannotated drivers.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set loadless 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net ""
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    # A port's net has the port's name
    set net [get_nets -quiet $name]
  }
  set loads 0
  if {$net ne ""} {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      incr loads
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      incr loads
    }
  }
  if {$loads == 0} {
    incr loadless
  } else {
    incr unannotated
    puts "UNANNOTATED $name"
  }
}
puts "Found $unannotated unannotated drivers."
puts "LOADLESS $loadless unannotated drivers without loads"

# HAND-OFF REPORTS
# Worst paths of each clock group, and the worst slack across each hop between the levels. A hop's slack is
# the worst slack at the pins that the hop drives: inside the receiving engine for its input ports, in the
# top for an engine's outputs. No path through a hop reads as "-".
if {![info exists ::env(CHECK_REPORT_DIR)] || $::env(CHECK_REPORT_DIR) eq ""} {
  exit 0
}
set report_dir $::env(CHECK_REPORT_DIR)
file mkdir $report_dir
foreach {side name} {max setup min hold} {
  report_checks -path_delay $side -format end -group_path_count 20 > $report_dir/$name.rpt
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $report_dir/$name.rpt
}

proc hop_loads {instance ports inside} {
  set loads {}
  foreach port $ports {
    foreach hier_pin [get_pins -quiet $instance/$port] {
      if {$inside} {
        set nets [get_nets -quiet $instance/[get_property $hier_pin lib_pin_name]]
      } else {
        set nets [get_nets -quiet -of_objects $hier_pin]
      }
      foreach pin [get_pins -quiet -of_objects $nets] {
        set name [get_full_name $pin]
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
          continue
        }
        if {[string match $instance/* $name] == $inside} {
          lappend loads $pin
        }
      }
      if {!$inside} {
        foreach port_object [get_ports -quiet -of_objects $nets] {
          lappend loads $port_object
        }
      }
    }
  }
  return $loads
}

proc hop {name instance ports inside} {
  set loads [hop_loads $instance $ports $inside]
  if {[llength $loads] == 0} {
    puts "ERROR hop $name has no pins to time"
    exit 1
  }
  set figures {}
  foreach property {slack_max slack_min} {
    set worst ""
    foreach load $loads {
      set slack [get_property $load $property]
      if {$slack ne "" && [string is double $slack] && abs($slack) < 1e6} {
        set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
      }
    }
    lappend figures [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
  }
  puts "HOP $name [llength $loads] [join $figures]"
}

set chain_inputs {chain_in_valid chain_in_last chain_in_data*}
set chain_outputs {chain_out_valid chain_out_last chain_out_data*}
for {set k 0} {$k < 7} {incr k} {
  set next [expr {$k + 1}]
  hop u_engine_$k>u_engine_$next:chain u_engine_$next $chain_inputs 1
  hop u_engine_$next>u_engine_$k:chain_stop u_engine_$k chain_out_stop 1
}
hop u_engine_7>collector:chain u_engine_7 $chain_outputs 0
hop collector>u_engine_7:chain_stop u_engine_7 chain_out_stop 1
for {set k 0} {$k < 8} {incr k} {
  hop spine>u_engine_$k:llr u_engine_$k {llr_valid llr_data* llr_desc_*} 1
  hop spine>u_engine_$k:dispatch u_engine_$k {dispatch_valid dispatch_half dispatch_desc_*} 1
  hop spine>u_engine_$k:reset u_engine_$k rst_n 1
  hop spine>u_engine_$k:scan_in u_engine_$k {scan_en scan_mode scan_in*} 1
  hop u_engine_$k>spine:dispatch_free u_engine_$k dispatch_free* 0
  hop u_engine_$k>spine:scan_out u_engine_$k scan_out* 0
}
