# Saving a stage and reading the one before it

proc open_stage {name} {
  read_db [file join $::env(BUILD_DIR) $name.odb]
}

proc save_stage {name} {
  set build $::env(BUILD_DIR)
  write_db [file join $build $name.odb]
  write_def [file join $build $name.def]
}

# Placement sites and rows are counted in database units
proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
