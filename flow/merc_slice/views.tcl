# The routed slice as the top sees it: a timing view at one corner a session, and with the slow corner the LEF
# abstract. With several corners loaded, every view would get the slow clock to output, which hides hold at the top.
# The top's layout takes the views on the router's own extraction, in the final folder. The hand-off views are
# written again from sign-off's parasitics (VIEW_SPEF) into VIEW_DIR, as VIEW_NAME, with no abstract.
source $::env(FLOW_DIR)/merc_slice/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/merc_slice/timing.tcl

set corner [lindex $corners 0]
set final [file join $::env(BUILD_DIR) final]
set handoff [info exists ::env(VIEW_SPEF)]
set views [expr {$handoff ? $::env(VIEW_DIR) : $final}]
set name [expr {$handoff ? $::env(VIEW_NAME) : "merc_slice_$corner"}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]

read_db [file join $final merc_slice.odb]

# VIEW_SDC has no set_driving_cell: the clock port's driver would be counted into every arc of the view
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {$handoff} {
  read_spef $::env(VIEW_SPEF)
  set parasitics "the parasitics $::env(VIEW_SPEF)"
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set parasitics "the router's extraction"
}
report_worst_slack -max
report_worst_slack -min

set lib [file join $views $name.lib]
write_timing_model -corner $corner -library_name $name $lib

# what the view was written under, in the library's comment
set conditions [join [list \
  "merc_slice, mode $mode, corner $corner, from [file join $final merc_slice.odb] with $parasitics" \
  "constraints $::env(VIEW_SDC): those of the mode without set_driving_cell, clocks propagated" \
  "register files by their typical view" \
  "delay arcs are nominal, for the reader to derate; setup and hold arcs hold the constraints' derates inside" \
  "no clock uncertainty and no path exception"] "; "]
set file [open $lib]
set text [read $file]
close $file
set at [string first {comment : "";} $text]
if {$at < 0} {
  error "views: no empty comment in $lib"
}
set text [string replace $text $at [expr {$at + 12}] "comment : \"$conditions.\";"]
set file [open $lib w]
puts -nonewline $file $text
close $file

if {$corner eq "SS" && !$handoff} {
  set lef [file join $final merc_slice.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set text [read $file]
  close $file
  regexp {SIZE ([-0-9.]+) BY ([-0-9.]+) ;} $text -> width height

  # edge pins by layer
  set edge_pins {}
  foreach {- body} [regexp -all -inline {\n  PIN \S+\n(.*?)\n  END } $text] {
    set layer {}
    foreach line [split $body \n] {
      regexp {LAYER (\S+) ;} $line -> layer
      if {[regexp {RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;} $line -> x1 y1 x2 y2] &&
          ($y1 <= 0 || $y2 >= $height)} {
        dict lappend edge_pins $layer [list $x1 $y1 $x2 $y2]
      }
    }
  }

  # The bloated obstructions reach past the outline and cover the edge pins. Each is cut to the outline, with a notch
  # over every edge pin of its layer, as wide at each side as the layer's spacing to wide metal, which the technology
  # asks of obstructions. M4 stops short of the north face, where the slice leaves it to the top's wires onto the M3
  # pins. The slice routes no signal on its grid layer, so the top may route between its straps there.
  set obstructions [string first "\n  OBS" $text]
  set body_end [string first "\n  END" $text $obstructions]
  set lines {}
  set layer {}
  foreach line [split [string range $text $obstructions+1 $body_end-1] \n] {
    if {[regexp {LAYER (\S+) ;} $line -> layer] || ![regexp {RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;} $line \
          -> x1 y1 x2 y2]} {
      if {$layer ne $pdn_pin_layer} {
        lappend lines $line
      }
      continue
    }
    if {$layer eq $pdn_pin_layer} {
      continue
    }
    set x1 [expr {max($x1, 0.0)}]
    set y1 [expr {max($y1, 0.0)}]
    set x2 [expr {min($x2, $width)}]
    set y2 [expr {min($y2, $height)}]
    if {$layer eq "M4"} {
      set y2 [expr {min($y2, $height - $north_access_depth)}]
    }
    set pins {}
    if {[dict exists $edge_pins $layer]} {
      foreach pin [dict get $edge_pins $layer] {
        if {[lindex $pin 0] >= $x1 && [lindex $pin 2] <= $x2} {
          lappend pins $pin
        }
      }
    }
    set bottom $y1
    set top $y2
    foreach pin $pins {
      if {[lindex $pin 1] <= 0} {
        set bottom [expr {max($bottom, [lindex $pin 3])}]
      } else {
        set top [expr {min($top, [lindex $pin 1])}]
      }
    }
    set pieces [list [list $x1 $bottom $x2 $top]]
    set margin [um [[[ord::get_db_tech] findLayer $layer] getSpacing [dbu 1.0] [dbu 1.0]]]
    foreach face [list [list $top $y2 north] [list $y1 $bottom south]] {
      lassign $face face_bottom face_top side
      if {$face_top <= $face_bottom} {
        continue
      }
      set x $x1
      foreach pin [lsort -real -index 0 $pins] {
        if {($side eq "north") != ([lindex $pin 3] >= $height)} {
          continue
        }
        if {[lindex $pin 0] - $margin > $x} {
          lappend pieces [list $x $face_bottom [expr {[lindex $pin 0] - $margin}] $face_top]
        }
        set x [expr {max($x, [lindex $pin 2] + $margin)}]
      }
      if {$x < $x2} {
        lappend pieces [list $x $face_bottom $x2 $face_top]
      }
    }
    foreach piece $pieces {
      lassign $piece px1 py1 px2 py2
      if {$px2 > $px1 && $py2 > $py1} {
        lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" $px1 $py1 $px2 $py2]
      }
    }
  }
  set text "[string range $text 0 $obstructions][join $lines \n][string range $text $body_end end]"
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
}
