source [file join [file dirname [info script]] kit.tcl]
source $env(DESIGN_SETTINGS)
set build $env(BUILD_DIR)
set corner $env(VIEW_CORNER)
set views $env(VIEW_DIR)
file mkdir $views

# one corner a session, or every view takes the slow clock-to-output
switch $corner {
  slow {
    set libraries [concat [list $slow_cell_lib] $slow_sram_libs]
  }
  fast {
    set libraries [concat [list $fast_cell_lib] $fast_sram_libs]
  }
  typ {
    set libraries {}
    foreach library [concat [list $slow_cell_lib] $slow_sram_libs] {
      lappend libraries [string map {slow_1p08V_125C typ_1p20V_25C} $library]
    }
  }
  default {
    error "unknown corner $corner"
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $build/final.odb
read_spef $build/final.spef

# The views leave out the drivers of the ports, which the top times itself,
# and take the clocks as built.
set ::views_without_drivers 1
set ::clock_tree_built 1
foreach sdc $env(SDC_FILES) {
  read_sdc $sdc
}

# The SDC's derates reach only the view's port checks. Its clock-to-output
# arcs and clock tree delays are written nominal, so whoever times the view
# derates its cell delays, as the top's SDC does for the partitions.
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
