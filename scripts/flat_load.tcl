source [file join [file dirname [info script]] .. flow kit.tcl]
set top_build $env(TOP_BUILD)
set stream_build $env(STREAM_BUILD)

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

# both levels' routed netlists, the partition's under each of its instances
read_verilog $stream_build/final.v
read_verilog $top_build/final.v
link_design asrc_top
set partitions [lmap instance [get_cells * -filter "ref_name == asrc_stream"] {get_full_name $instance}]

# both modes, functional at the corners slow and fast, shift in scenes of its own
set ::clock_tree_built 1
set_mode func
read_sdc $env(FUNC_SDC)
source [file join [file dirname [info script]] flat_exceptions.tcl]
# the shift mode's scenes come before its constraints, whose port budgets
# count from the clock arrivals of a scene
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libraries
define_scene shift_fast -mode shift -liberty $fast_libraries
read_sdc -mode shift $env(SHIFT_SDC)
source [file join [file dirname [info script]] flat_exceptions.tcl]
set_mode func

# Parasitics reach only the scenes that stand when they are read, and the
# port budgets take the mean clock arrival with them, so the constraints
# are read once more.
read_spef $top_build/final.spef
foreach instance $partitions {
  read_spef -path $instance $stream_build/final.spef
}
read_sdc $env(FUNC_SDC)
read_sdc -mode shift $env(SHIFT_SDC)
