source [file join [file dirname [info script]] .. kit.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $env(BLOCK_LEF)
read_def $env(LAYOUT_DEF)

# The straps would hide the cells, and the display controls cannot be set
# without a window, so the picture is drawn without the supply wiring.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
save_image -width 2400 $env(LAYOUT_IMAGE)
