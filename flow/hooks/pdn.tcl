# Power grid

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps are single tracks. A VSS and VDD pair sits on the two free tracks
# between reserved ones (tracks 3k+1 and 3k+2 from the origin), and the
# pitch is a whole number of three-track groups, so no strap or via lands on
# a reserved track. pdngen puts the first strap's centre at the offset from
# the core edge. The straps run to the die edge, because a strap cut at the
# top M8 strap leaves its last V7 cut without the deck's end enclosure.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_origin [lindex $m7_tracks 0]
set m7_pitch [expr {[lindex $m7_tracks 1] - $m7_origin}]
set core_left [[$block getCoreArea] xMin]
set first [expr {int(ceil(double($core_left - $m7_origin) / $m7_pitch))}]
while {$first % 3 != 1} {
  incr first
}
set m7_offset [expr {double($m7_origin + $first * $m7_pitch - $core_left) / $dbu}]
set m7_width [expr {double([$m7 getWidth]) / $dbu}]
add_pdn_stripe -grid core -layer M7 -width $m7_width \
  -spacing [expr {double($m7_pitch) / $dbu - $m7_width}] \
  -pitch [expr {28 * 3 * double($m7_pitch) / $dbu}] -offset $m7_offset -snap_to_grid \
  -extend_to_boundary

# M8 and M9 carry power only
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0

# Vias. The default V6 and V8 arrays break the deck's cut spacing, so their
# cut pitch is given.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid. The SRAM supply pins run on M4 across each macro, and the
# macro's own M5 straps join them to the core grid's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeregfile_128x64} -orient {R0 MY} -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
