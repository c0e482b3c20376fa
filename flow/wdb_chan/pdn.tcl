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

# M6 straps between the reserved bands only
foreach start $m6_strap_starts {
  add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset [expr {$start - $core_margin}] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins on M4 reach the M5 straps
define_pdn_grid -name sram -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check both nets
check_supplies
save_stage 2_pdn
