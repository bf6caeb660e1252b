# Liberty of a corner, and parasitics extracted from the routes with the
# kit's rules. Sign-off scales capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one, and so do these, to judge an ECO as sign-off will.

set ::corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C 1.12}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C 1.0}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C 0.88}
}

proc read_corner_liberty {corner args} {
  lassign [dict get $::corner_views $corner] cells pads sram
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  read_liberty {*}$args $platform/$cells.lib
  read_liberty {*}$args $platform/$pads.lib
  foreach master {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty {*}$args $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$sram.lib
  }
}

# One SPEF file for each corner, in folder. adjust_rc scales the extracted
# values, not the last adjusted ones, so each corner takes its own factor.
proc write_corner_spefs {folder corners} {
  file mkdir $folder
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  foreach corner $corners {
    set scale [lindex [dict get $::corner_views $corner] 3]
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $folder/$corner.spef
  }
}
