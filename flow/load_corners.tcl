source [file join [file dirname [info script]] kit.tcl]
source $env(DESIGN_SETTINGS)
set build $env(BUILD_DIR)

# slow and fast corners, each with its own SRAM views
define_corners slow fast
set slow_libraries [concat [list $slow_cell_lib] $slow_sram_libs]
set fast_libraries [concat [list $fast_cell_lib] $fast_sram_libs]
foreach library $slow_libraries {
  read_liberty -corner slow $library
}
foreach library $fast_libraries {
  read_liberty -corner fast $library
}
