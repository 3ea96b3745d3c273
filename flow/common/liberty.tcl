# Timing views at the slow corner; cell libraries first, since the first one read sets the time unit
set platform $::env(PLATFORM_DIR)

foreach vt $cell_vts {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}

foreach macro $macro_cells {
  read_liberty $platform/lib/NLDM/$macro.lib
}

foreach lib $block_libs {
  read_liberty $lib
}
