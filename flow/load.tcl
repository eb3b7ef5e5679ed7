source [file join [file dirname [info script]] kit.tcl]
source $env(DESIGN_SETTINGS)
set build $env(BUILD_DIR)

read_liberty $slow_cell_lib
foreach lib $slow_sram_libs {
  read_liberty $lib
}
