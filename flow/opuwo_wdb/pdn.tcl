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
# Six rows of cuts keep the stacks' M6 pads under the deck's 640 nm limit on an
# M6 shape's height (M6.W.2), and the 0.216 um M5 straps give the V7 cuts
# their enclosure on M7 (V7.M7.EN.1).
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# M6 pair along the south strip
# The partitions' halo stops the strip's M5 straps below the first M8 strap,
# so the PHY output buffers there reach the mesh over this pair and the M7
# straps.
add_pdn_stripe -grid top -layer M6 -width $strip_m6_width -spacing $strip_m6_spacing \
  -pitch $m5_strap_pitch -offset $strip_m6_offset -number_of_straps 1
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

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

# Take the M5 to M8 stacks off the partitions' edges
# An M5 strap can fall right beside a partition, and its stacks' M6 and M7
# pads then block the router's access to the partition's edge pins (V5 cut
# spacing at the spine's west edge). The strap stays, only its stacks go.
set edges {}
set strip_top [expr {[$die yMax]}]
foreach name {u_chan0 u_chan1 u_chan2 u_chan3} {
  set box [[$block findInst $name] getBBox]
  lappend edges [$box xMin] [$box xMax]
  set strip_top [expr {min($strip_top, [$box yMin])}]
}
set keepout [expr {int($stack_edge_keepout * $dbu)}]
set stacks 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set near 0
      foreach edge $edges {
        if {[$box xMax] > $edge - $keepout && [$box xMin] < $edge + $keepout} {
          set near 1
        }
      }
      if {!$near || [$box dx] > $keepout || [$box yMax] <= $strip_top} {
        continue
      }
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
        if {[lsearch {M5-M6 M6-M7 M7-M8} $layers] >= 0} {
          odb::dbSBox_destroy $box
          incr stacks
        }
      } elseif {[lsearch {M6 M7} [[$box getTechLayer] getName]] >= 0 && [$box dy] < 2 * $m8_strap_width * $dbu} {
        odb::dbSBox_destroy $box
        incr stacks
      }
    }
  }
}
puts "pdn: $stacks stack shapes taken off the partitions' edges"

# Cut the south strip's M5 straps back to the partitions' halo
# Below the partitions the grid builder stretches them, with M6 fill, towards
# the M8 straps over the partitions, right into the partitions' PHY pins on M5.
set strip_limit [expr {$strip_top - int($partition_halo * $dbu)}]
set cut 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set under 0
      foreach {west east} $edges {
        if {[$box xMin] >= $west && [$box xMax] <= $east} {
          set under 1
        }
      }
      if {!$under || [$box yMax] <= $strip_limit || [$box yMin] >= $strip_top} {
        continue
      }
      if {[$box isVia]} {
        if {[$box yMax] > $strip_limit} {
          odb::dbSBox_destroy $box
          incr cut
        }
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] eq "M6" && [$box getWireShapeType] eq "DRCFILL"} {
        odb::dbSBox_destroy $box
        incr cut
      } elseif {[$layer getName] eq "M5" && [$box yMin] < $strip_limit} {
        odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] $strip_limit [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr cut
      }
    }
  }
}
puts "pdn: $cut strap, fill and via shapes cut back in the south strip"

# Keep cells out from under the pin band
# Its rows reach a strap only along the rails from outside the spine, up to
# 37 um away, where the network input buffers dropped 109 mV.
# The taps there go too: with no other cell in those rows, none is needed.
create_blockage -region [list $spine_west [expr {$die_height - $pin_band_depth}] $spine_east $die_height]
set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$box yMax] > $band_low
      && [$box xMax] > $band_west && [$box xMin] < $band_east} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "pdn: $removed taps taken out from under the pin band"

# Check both nets
check_supplies
save_stage 2_pdn
