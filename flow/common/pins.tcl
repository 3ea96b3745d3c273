# Pin rows along one edge

# Port names in the order of the netlist's module header
proc netlist_port_order {netlist module} {
  set file [open $netlist]
  set text [read $file]
  close $file
  if {![regexp "module\\s+$module\\s*\\((\[^;\]*)\\)\\s*;" $text -> header]} {
    error "no module $module in $netlist"
  }
  set names {}
  foreach word [regexp -all -inline {[A-Za-z_][A-Za-z0-9_$]*} $header] {
    if {[lsearch -exact {input output inout wire logic reg signed} $word] < 0} {
      lappend names $word
    }
  }
  return $names
}

# Ports whose names match the patterns, pattern by pattern, in header order and each bus in ascending bit order
proc ordered_ports {order patterns {exclude {}}} {
  set buses {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set base $name
    set index -1
    regexp {^(.*)\[(\d+)\]$} $name -> base index
    dict lappend buses $base [list $index $name]
  }
  set names {}
  set taken {}
  foreach pattern $patterns {
    foreach base $order {
      if {![dict exists $buses $base] || ![string match $pattern $base] || [dict exists $taken $base]} {
        continue
      }
      set skip 0
      foreach other $exclude {
        if {[string match $other $base]} {
          set skip 1
        }
      }
      if {$skip} {
        continue
      }
      dict set taken $base 1
      foreach bit [lsort -integer -index 0 [dict get $buses $base]] {
        lappend names [lindex $bit 1]
      }
    }
  }
  return $names
}

# Spreads the pins evenly from start to end (um) along a die edge, taking the layers in turn; lengths gives a pin
# length (um) for some layers, the rest take the router's default size
proc place_pin_row {names edge start end layers {lengths {}}} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {double($end - $start) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$start + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      north {set location [list $along [um [$die yMax]]]}
      south {set location [list $along [um [$die yMin]]]}
      east {set location [list [um [$die xMax]] $along]}
      west {set location [list [um [$die xMin]] $along]}
    }
    set size {}
    if {[dict exists $lengths $layer]} {
      set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
      set size [list -pin_size [list $width [dict get $lengths $layer]]]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary {*}$size
    incr index
  }
}
