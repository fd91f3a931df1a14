set block [ord::get_db_block]

cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Rows are cut at hard placement blockages too (pin channels, engine channels), so that no end cap or tap
# lands inside one. With TAPCELL_ROW_MIN_WIDTH (um), a piece narrower than that is dropped, as tapcell drops
# those beside macros: at the top of E12's outline the engine columns leave pieces of three sites at the
# core's east and west edges, where the two end caps overlapped (DPL-0033).
set min_piece [expr {[env_var_exists_and_non_empty TAPCELL_ROW_MIN_WIDTH] ? \
                     round($::env(TAPCELL_ROW_MIN_WIDTH) * [$block getDbUnitsPerMicron]) : 0}]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax] ||
        [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set name [$row getName]
    set left_sites [expr {([$box xMin] - $origin_x) / $step}]
    set right_x [expr {$origin_x + (([$box xMax] - $origin_x + $step - 1) / $step) * $step}]
    set right_sites [expr {([$row_box xMax] - $right_x) / $step}]
    odb::dbRow_destroy $row
    if {$left_sites > 0 && $left_sites * $step >= $min_piece} {
      odb::dbRow_create $block ${name}_a $site $origin_x $origin_y $orient HORIZONTAL $left_sites $step
    }
    if {$right_sites > 0 && $right_sites * $step >= $min_piece} {
      odb::dbRow_create $block ${name}_b $site $right_x $origin_y $orient HORIZONTAL $right_sites $step
    }
  }
}

# Row pieces under 14 um beside macros would get no tap, so they are removed and left to routing
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
