source $::env(SCRIPTS_DIR)/util.tcl

# One corner a session, as for the engine's views
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 970 "hand-off views are written one corner at a time, not for {$corner}"
}
set tag [dict get {slow SS fast FF typical TT} $corner]
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
read_db $::env(RESULTS_DIR)/6_final.odb

# The top's own constraints in func mode, with no driving cell on clk, because the timing model would
# count that cell into every arc
set ::sdc_views 1
set ::SIGNOFF_SDC_MODE func
set ::clock_tree_built 1
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(PROJECT_ROOT)/constraints/pdcch_decoder.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

# TIMING MODEL
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pdcch_decoder_$tag -cell_name pdcch_decoder $handoff_dir/pdcch_decoder_$tag.lib

# ABSTRACT AND NETLIST
if {$tag eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/pdcch_decoder.lef
  write_verilog -remove_cells [find_physical_only_masters] $handoff_dir/pdcch_decoder.v
}
