# Clock lead of the engine's register files over its flops' mean arrival, on sign-off's routed engine.
# openroad -no_splash -exit scripts/register_file_lead.tcl, with CORNER (SS or FF) and SIGNOFF_DIR
# (sign-off's output folder of polar_engine) in the environment

set corner $::env(CORNER)
set signoff_dir $::env(SIGNOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBERTY
# The platform's releases of each group that the flow and sign-off read
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
read_liberty $platform/fakeregfile_64x64.lib
read_liberty $platform/fakeregfile_128x64.lib

# ROUTED ENGINE
read_db $signoff_dir/layout/final.odb
read_spef $signoff_dir/parasitics/$corner.spef
set ::SIGNOFF_SDC_MODE func
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/polar_engine.sdc

# LEAD AT EACH CLOCK PIN
source [file dirname [info script]]/../flow/lib/macro_clock.tcl
set mean [macro_clock_flop_mean]
puts [format "%s flop mean %.1f ps" $corner $mean]
set pins 0
foreach pin [concat [get_pins -hierarchical */rclk] [get_pins -hierarchical */wclk]] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  set arrival [macro_clock_arrival $pin]
  puts [format "%s %s arrival %.1f ps lead %.1f ps" $corner [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
  incr pins
}
if {$pins != 10} {
  error "expected the 10 clock pins of 5 register files, found $pins"
}
