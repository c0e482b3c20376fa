# Channel partition power grid

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl
load_stage 1_floorplan

# Join supply pins
connect_supplies
set_voltage_domain -power VDD -ground VSS

# Rails and M5 straps over the whole core
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset 0.3

# One more M5 pair by the east edge
# The pitch ends 5 um short of it, and the beat's input buffers crowd there.
set core [[ord::get_db_block] getCoreArea]
set core_width [expr {[$core dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset [expr {$core_width - $edge_strap_inset}] -number_of_straps 1

# One more M5 pair beside each SRAM column
# The SRAMs' grid keeps the core's straps out of their halos, so the logic in
# a channel between two columns had a strap on one side only, and a leaf clock
# buffer 4 um from it dropped 5.2 mV along the rails.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set column_edges {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend column_edges [expr {[$box xMin] / double($dbu) - $sram_halo - $sram_side_strap_gap - 2 * $m5_strap_width - $m5_strap_spacing}]
    lappend column_edges [expr {[$box xMax] / double($dbu) + $sram_halo + $sram_side_strap_gap}]
  }
}
foreach x [lsort -real -unique $column_edges] {
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset [format %.3f [expr {$x - $core_x}]] -number_of_straps 1
}

# M6 straps between the reserved bands only
foreach start $m6_strap_starts {
  add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset [expr {$start - $core_margin}] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Wide M5 straps over each SRAM
# Each SRAM draws about a tenth of the partition's power, so its M4 supply pins
# get their own straps up to M6. The straps keep 0.6 um off both edges, clear
# of the signal pins on whichever side the copy faces.
define_pdn_grid -name sram -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -spacing $sram_strap_spacing \
  -pitch $sram_strap_pitch -offset $sram_strap_offset -number_of_straps $sram_strap_count
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check both nets
check_supplies
save_stage 2_pdn
