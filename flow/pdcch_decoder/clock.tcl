source [file join $::env(PROJECT_ROOT) flow lib htree.tcl]

# Engine pitch along the spine, from the placed engines
set engine_rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "polar_engine"} {
    set box [$inst getBBox]
    lappend engine_rows [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set engine_rows [lsort -integer -unique $engine_rows]
if {[llength $engine_rows] != 4} {
  utl::error FLW 955 "expected engines on four centre lines, found [llength $engine_rows]"
}
set pitch [htree_microns [expr {[lindex $engine_rows 1] - [lindex $engine_rows 0]}]]

set tree_nets [htree_build clk polar_engine $pitch]

# Only the listed nets get a tree, so the trunk and the taps stay as built. Clock nets are not repaired,
# because repair would buffer the trunk wires.
set ::env(CTS_ARGS) [list -sink_clustering_enable -clk_nets [join $tree_nets] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}]
