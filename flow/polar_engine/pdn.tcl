add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# M6 straps are centred on tracks and cover five tracks each. Their pitch is a multiple of three tracks, so
# every pitch takes the same share of the tracks that the top keeps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m6_pitch 0.064
set m6_offset 0.016
set m6_strap_width 0.288
set m6_strap_pitch [expr {84 * $m6_pitch}]
set m6_first_track [expr {int(ceil(($core_bottom + 2.0 - $m6_offset) / $m6_pitch))}]
while {$m6_first_track % 3 != 1} {
  incr m6_first_track
}
set m6_first_centre [expr {$m6_offset + $m6_first_track * $m6_pitch}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing [expr {6 * $m6_pitch - $m6_strap_width}] \
  -pitch $m6_strap_pitch -offset [expr {$m6_first_centre - $core_bottom}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The register files have their supply pins on M4 bars across their width. With the core grid alone one
# M5 strap of each net crossed a path memory, and the static drop there was 1.56% in sign-off run S3. Their
# own grid puts a pair of M5 straps every 1.08 um over each register file, tied to the M4 bars below and
# to the core grid's M6 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -orient {R0 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
