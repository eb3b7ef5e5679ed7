set kit_root $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $env(FLOW_HOME)/platforms/ihp-sg13g2

# sign-off reads the flow platform's LEF files, so the layout takes them too
set tech_lef $kit_platform/lef/sg13g2_tech.lef
set cell_lef $kit_platform/lef/sg13g2_stdcell.lef
# and its Liberty files, where it has them, so that the layout times and
# measures with the views that sign-off reads
set slow_cell_lib $kit_platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set fast_cell_lib $kit_platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set typ_cell_lib $kit_platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib

set sram_cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set sram_lefs {}
set slow_sram_libs {}
set fast_sram_libs {}
set typ_sram_libs {}
foreach cell $sram_cells {
  if {[file exists $kit_platform/lef/$cell.lef]} {
    lappend sram_lefs $kit_platform/lef/$cell.lef
  } else {
    lappend sram_lefs $kit_root/sg13g2_sram/lef/$cell.lef
  }
  foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} {
    if {[file exists $kit_platform/lib/${cell}_$name.lib]} {
      lappend ${corner}_sram_libs $kit_platform/lib/${cell}_$name.lib
    } else {
      lappend ${corner}_sram_libs $kit_root/sg13g2_sram/lib/${cell}_$name.lib
    }
  }
}

set layer_rc_script $kit_platform/setRC.tcl
set extraction_rules $kit_platform/IHP_rcx_patterns.rules

set site CoreSite
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# flops and their scan twins
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set clock_gate_cell sg13g2_slgcp_1

# barred in synthesis: latches, delay and three-state cells, scan flops (added by the swap)
set synth_dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# barred in layout repairs; delay cells stay free for hold
set layout_dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfbbp_1 sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn_* sg13g2_einvn_*
}
