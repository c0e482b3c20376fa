# Top level power grid

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]

# Join supply pins of cells, taps and partitions
connect_supplies
set_voltage_domain -power VDD -ground VSS

# Rails, M5 straps between partitions and the mesh above
define_pdn_grid -name top -pins {M9}
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
  -pitch $m8_strap_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
  -pitch $m9_strap_pitch -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# M5 and M7 both run north to south, so the M5 straps reach the mesh through
# stacks up to the M8 straps instead, at the V6 cut pitch of the partition grid.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partition M6 straps reach the M7 straps
# Vias from M6 up to M7 keep a 78 nm cut pitch, which the spacing rule of V6
# needs and the default arrays break.
define_pdn_grid -name partition -macro -cells $partition_master
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# Trim M5 and M7 straps out of the north pin band over the spine
# The grid builder cannot leave a region out, so the straps are cut back below
# the band and the vias inside it removed. Rows under the band take their
# supply along the rails from straps outside the spine.
set spine_west [expr {[[[$block findInst u_chan1] getBBox] xMax] / double($dbu)}]
set spine_east [expr {[[[$block findInst u_chan2] getBBox] xMin] / double($dbu)}]
set band_low [expr {int(($die_height - $pin_band_depth) * $dbu)}]
set band_west [expr {int($spine_west * $dbu)}]
set band_east [expr {int($spine_east * $dbu)}]
set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $band_west || [$box xMin] >= $band_east || [$box yMax] <= $band_low} {
        continue
      }
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[lsearch {M5 M6 M7 M8} [[$via getTopLayer] getName]] >= 0} {
          odb::dbSBox_destroy $box
          incr trimmed
        }
        continue
      }
      set layer [$box getTechLayer]
      if {[lsearch {M5 M6 M7} [$layer getName]] < 0} {
        continue
      }
      if {[$box yMin] < $band_low} {
        odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] $band_low [$box getWireShapeType]
      }
      odb::dbSBox_destroy $box
      incr trimmed
    }
  }
}
puts "pdn: $trimmed strap and via shapes trimmed out of the pin band"

# Check both nets
check_supplies
save_stage 2_pdn
