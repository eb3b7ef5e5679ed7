source [file join [file dirname [info script]] .. kit.tcl]
source [file join [file dirname [info script]] settings.tcl]
set build $env(BUILD_DIR)
set_thread_count $threads

read_liberty $slow_cell_lib
read_liberty $env(BLOCK_LIB)
