# Metal5 straps over the core
# The grid generator refuses Metal5 straps that run along the rails (PDN-0179): it then drops the
# TopMetal1 via stacks of every rail within two rows of a strap. The straps are therefore drawn
# here, after the grid, exactly over rails of their own net. Each strap joins the rail below and
# the TopMetal1 strap above through the via stacks that already stand where that rail crosses a
# TopMetal1 strap of its net, so no stack passes through a strap of the other net.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set mesh_layer [$tech findLayer $mesh_strap_layer]
set half_width [expr {round($mesh_strap_width * $dbu / 2)}]
set pitch [expr {round($mesh_strap_pitch * $dbu)}]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set first_rail [expr {[[$block getCoreArea] yMin] + $row_step}]

# rails and the other nets' Metal5 shapes
set rails {}
set metal5_shapes {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set boxes [[$box getTechVia] getBoxes]
        } else {
          set boxes [$via getBoxes]
        }
        lassign [$box getViaXY] via_x via_y
        foreach via_box $boxes {
          if {[$via_box getTechLayer] eq $mesh_layer} {
            lappend metal5_shapes [list $net_name [expr {[$via_box xMin] + $via_x}] [expr {[$via_box yMin] + $via_y}] \
              [expr {[$via_box xMax] + $via_x}] [expr {[$via_box yMax] + $via_y}]]
          }
        }
        continue
      }
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name eq $mesh_strap_layer} {
        lappend metal5_shapes [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      if {$layer_name eq "Metal1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list $net_name [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      }
    }
  }
}

# a VDD and a VSS strap every pitch, each on a rail of its net
set straps {}
foreach rail $rails {
  lassign $rail net_name y x_min x_max
  set phase [expr {($y - $first_rail) % $pitch}]
  if {$net_name eq "VDD" && $phase == 0 || $net_name eq "VSS" && $phase == $row_step} {
    lappend straps [list $net_name $x_min [expr {$y - $half_width}] $x_max [expr {$y + $half_width}]]
  }
}
if {![llength $straps]} {
  utl::error FLW 1 "no rail lies under a Metal5 strap position"
}

# spacing to the other net
set spacing [expr {round(0.6 * $dbu)}]
foreach strap $straps {
  lassign $strap net_name x0 y0 x1 y1
  foreach shape $metal5_shapes {
    lassign $shape other sx0 sy0 sx1 sy1
    if {$other ne $net_name && $sx0 < $x1 + $spacing && $x0 - $spacing < $sx1 && $sy0 < $y1 + $spacing && $y0 - $spacing < $sy1} {
      utl::error FLW 2 "Metal5 strap of $net_name at y [expr {($y0 + $y1) / 2.0 / $dbu}] runs within 0.6 um of $other"
    }
  }
}

foreach net_name {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  set count 0
  foreach strap $straps {
    lassign $strap strap_net x0 y0 x1 y1
    if {$strap_net eq $net_name} {
      odb::dbSBox_create $swire $mesh_layer $x0 $y0 $x1 $y1 STRIPE
      incr count
    }
  }
  puts "mesh straps: $count on $net_name, $mesh_strap_width um wide every $mesh_strap_pitch um"
}
