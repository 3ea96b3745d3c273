# Scan flop swap and chain stitching on the database

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

proc cell_suffix {master_name} {
  set suffix ""
  regexp {(_ASAP7_75t_[A-Z]+)$} $master_name -> suffix
  return $suffix
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Clock domain of a register: the first instance on its clock path that matches a named pattern, else the port at its root
proc clock_domain {inst domains} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [output_iterm $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return ""
    }
    set source [$driver getInst]
    foreach {domain pattern} $domains {
      if {[string match $pattern [$source getName]]} {
        return $domain
      }
    }
    set next ""
    foreach name {CLK A} {
      set iterm [$source findITerm $name]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Every plain flop becomes its scan twin with SE on the scan enable; a flop with Q gets an inverter on D, since the twin has only QN
proc swap_scan_flops {swap inverter exclude unscanned_clocks domains enable_port} {
  set block [ord::get_db_block]
  set enable [net_of_port $enable_port]
  set swapped 0
  set inverted 0
  set skipped {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set suffix [cell_suffix $master_name]
    set base [string range $master_name 0 end-[string length $suffix]]
    if {![dict exists $swap $base]} {
      continue
    }
    set name [$inst getName]
    if {[matches_any $name $exclude] || [lsearch -exact $unscanned_clocks [clock_domain $inst $domains]] >= 0} {
      lappend skipped $name
      continue
    }
    set scan_master [find_master [dict get $swap $base]$suffix]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set has_q [expr {[$inst findITerm QN] eq "NULL"}]
    set output [[$inst findITerm [expr {$has_q ? "Q" : "QN"}]] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm QN] connect $output
    [$flop findITerm SE] connect $enable
    if {$has_q} {
      set inverted_data [odb::dbNet_create $block ${name}_d_n]
      set inv [odb::dbInst_create $block [find_master $inverter$suffix] ${name}_d_inv]
      [$inv findITerm A] connect $data
      [$inv findITerm Y] connect $inverted_data
      [$flop findITerm D] connect $inverted_data
      incr inverted
    } else {
      [$flop findITerm D] connect $data
    }
    incr swapped
  }
  puts "scan swap: $swapped flops swapped, $inverted with an inverter on D, [llength $skipped] left plain"
  foreach name $skipped {
    puts "  not scanned: $name"
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Position of a point along a Hilbert curve over a square grid of the given size (a power of two)
proc hilbert_index {size x y} {
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Chain order by location: the domain's flops in the order of a Hilbert curve over their bounding square, cut into
# pieces of equal count, one a chain. Neighbours on the curve are neighbours on the die, so hops stay short and
# each chain keeps to a compact patch; each chain starts at the end nearer its scan input.
proc order_chains {flops chain_count inputs} {
  set located {}
  foreach flop $flops {
    lappend located [concat [list $flop] [inst_center $flop]]
  }
  set xs [lmap item $located {lindex $item 1}]
  set ys [lmap item $located {lindex $item 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - $x0, [tcl::mathfunc::max {*}$ys] - $y0, 1)}]
  set size 4096
  set keyed {}
  foreach item $located {
    set x [expr {min($size - 1, int(double([lindex $item 1] - $x0) / $span * $size))}]
    set y [expr {min($size - 1, int(double([lindex $item 2] - $y0) / $span * $size))}]
    lappend keyed [list [hilbert_index $size $x $y] {*}$item]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set total [llength $keyed]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set piece [lrange $keyed $first $last]
    lassign [lindex $inputs $chain] px py
    set head [lindex $piece 0]
    set tail [lindex $piece end]
    if {hypot([lindex $tail 2] - $px, [lindex $tail 3] - $py) < hypot([lindex $head 2] - $px, [lindex $head 3] - $py)} {
      set piece [lreverse $piece]
    }
    lappend chains [lmap item $piece {lindex $item 1}]
  }
  return $chains
}

# Hop lengths of a chain in um: the longest, and the sum
proc chain_hops {order} {
  set longest 0.0
  set sum 0.0
  lassign [inst_center [lindex $order 0]] px py
  foreach flop [lrange $order 1 end] {
    lassign [inst_center $flop] x y
    set hop [um [expr {abs($x - $px) + abs($y - $py)}]]
    set longest [expr {max($longest, $hop)}]
    set sum [expr {$sum + $hop}]
    lassign [list $x $y] px py
  }
  return [list $longest $sum]
}

# Number of bits of a bus port of the design, or of a pin bus of a block master
proc port_width {name {master ""}} {
  set count 0
  if {$master eq ""} {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match "$name\\\[*" [$bterm getName]]} {
        incr count
      }
    }
  } else {
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[string match "$name\\\[*" [$mterm getName]]} {
        incr count
      }
    }
  }
  return $count
}

proc bterm_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain must not end on a synchronizer's first stage: move such a flop back until a plain register ends the chain
proc fix_chain_end {order patterns} {
  set end [expr {[llength $order] - 1}]
  set position $end
  while {$position > 0 && [matches_any [[lindex $order $position] getName] $patterns]} {
    incr position -1
  }
  if {$position == $end} {
    return $order
  }
  set last [lindex $order $position]
  return [concat [lreplace $order $position $position] [list $last]]
}

# The netlist holds each scan output low, from a tie cell directly or through a buffer. A buffer is kept and fed
# from the chain's end; a tie cell that drives the port itself is replaced by a buffer.
proc drive_scan_out {port source buffer} {
  set block [ord::get_db_block]
  set net [net_of_port $port]
  set driver [output_iterm $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
      set tie [output_iterm $input]
      if {$tie eq "" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
        error "$port is driven through [$inst getName] from logic, not from a tie cell"
      }
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $source
      return $inst
    }
    if {![string match TIE* $master]} {
      error "$port is driven by [$inst getName], not by a tie cell"
    }
    $driver disconnect
    if {[llength [$inst getITerms]] > 0 && [llength [$net getITerms]] == 0} {
      odb::dbInst_destroy $inst
    }
  }
  set name [regsub -all {[\[\]]} $port _]
  set inst [odb::dbInst_create $block [find_master $buffer] u_${name}buf]
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  return $inst
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Chains of each domain by location; the new scan-out buffers are returned for legalisation
proc stitch_scan_chains {plan domains max_length sync_patterns out_buffer report} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend flops [clock_domain $inst $domains] $inst
    }
  }
  set file [open $report w]
  set failed 0
  set added {}
  foreach {domain indices} $plan {
    if {![dict exists $flops $domain]} {
      error "no scan flops on $domain"
    }
    set inputs [lmap index $indices {bterm_center scan_in\[$index\]}]
    set chains [order_chains [dict get $flops $domain] [llength $indices] $inputs]
    foreach index $indices order $chains {
      set order [fix_chain_end $order $sync_patterns]
      set length [llength $order]
      # an overlong chain is stitched all the same and left to the floorplan check, which fails on it
      if {$length > $max_length} {
        puts "scan stitch: chain $index has $length flops, over $max_length"
      }
      set previous [net_of_port scan_in\[$index\]]
      puts $file "chain $index $domain scan_in\[$index\] scan_out\[$index\] $length"
      set position 0
      foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        incr position
        # each scan flop inverts, so the value a flop holds is the scan input inverted this many times
        puts $file "  $position [$flop getName] [expr {$position % 2 ? "inverted" : "true"}]"
      }
      set buffer [drive_scan_out scan_out\[$index\] $previous $out_buffer]
      lassign [inst_center [lindex $order end]] x y
      place_at $buffer $x $y
      lappend added $buffer
      lassign [chain_hops $order] longest sum
      puts [format "scan stitch: chain %d (%s) %d flops, hops %.1f um in all, longest %.1f um, ends at %s" \
        $index $domain $length $sum $longest [[lindex $order end] getName]]
    }
  }
  close $file
  foreach domain [dict keys $flops] {
    if {[lsearch -exact $plan $domain] < 0 || [lsearch -exact $plan $domain] % 2} {
      puts "scan stitch: [llength [dict get $flops $domain]] scan flops on $domain have no chain"
      set failed 1
    }
  }
  if {$failed} {
    error "scan stitch failed"
  }
  return $added
}

# Scan enable tree by location: leaf buffers over bins of nearby SE pins, trunk buffers over larger squares, one root at
# the trunks' centroid, so that no buffer drives a net that spans the die; returns the new buffers
proc buffer_scan_enable {port leaf_fanout leaf_buffer trunk_buffer root_buffer trunk_size} {
  set block [ord::get_db_block]
  set enable [net_of_port $port]

  # buffers that placement's repairs put on the enable; those left without loads are removed below
  set old_buffers {}
  set nets [list $enable]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend old_buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  # Every scan flop's SE, and the SE of each clock gate that synthesis inferred, which it tied low: in shift those
  # gates must pass the clock whatever their enable, or the flops behind them hold their state and break the chain
  set loads {}
  set ties {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend loads [$inst findITerm SE]
    } elseif {[string match ICG* $master]} {
      set se [$inst findITerm SE]
      set net [$se getNet]
      set driver [expr {$net eq "NULL" ? "" : [output_iterm $net]}]
      if {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        lappend loads $se
        lappend ties [$driver getInst]
      } elseif {$net eq "NULL" || ([llength [$net getBTerms]] == 0 && $driver eq "")} {
        lappend loads $se
      }
    }
  }

  # leaves: bins about the size that holds leaf_fanout flops over the flops' own spread, split further where a bin
  # holds more
  set die [$block getDieArea]
  set xs [lmap iterm $loads {lindex [inst_center [$iterm getInst]] 0}]
  set ys [lmap iterm $loads {lindex [inst_center [$iterm getInst]] 1}]
  set area [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
  set bin [expr {max(1, int(sqrt($area * $leaf_fanout / max(1, [llength $loads]))))}]
  set bins {}
  foreach iterm $loads {
    lassign [inst_center [$iterm getInst]] x y
    dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $iterm
  }
  set leaves {}
  set count 0
  dict for {key members} $bins {
    set members [lsort -command {apply {{a b} {
      expr {[lindex [inst_center [$a getInst]] 1] - [lindex [inst_center [$b getInst]] 1]}
    }}} $members]
    for {set first 0} {$first < [llength $members]} {incr first $leaf_fanout} {
      set group [lrange $members $first [expr {$first + $leaf_fanout - 1}]]
      set net [odb::dbNet_create $block scan_en_leaf_$count]
      set buffer [odb::dbInst_create $block [find_master $leaf_buffer] u_scan_en_leaf_$count]
      [$buffer findITerm Y] connect $net
      set insts {}
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
        lappend insts [$iterm getInst]
      }
      place_at $buffer {*}[centroid $insts]
      lappend leaves $buffer
      incr count
    }
  }

  # trunks over squares of trunk_size
  set square [dbu $trunk_size]
  set groups {}
  foreach leaf $leaves {
    lassign [inst_center $leaf] x y
    dict lappend groups "[expr {$x / $square}] [expr {$y / $square}]" $leaf
  }
  set root_net [odb::dbNet_create $block scan_en_root]
  set trunks {}
  set index 0
  dict for {key members} $groups {
    set net [odb::dbNet_create $block scan_en_trunk_$index]
    set trunk [odb::dbInst_create $block [find_master $trunk_buffer] u_scan_en_trunk_$index]
    [$trunk findITerm A] connect $root_net
    [$trunk findITerm Y] connect $net
    foreach leaf $members {
      [$leaf findITerm A] connect $net
    }
    place_at $trunk {*}[centroid $members]
    lappend trunks $trunk
    incr index
  }

  # root amid the trunks; the port's own net then has one load
  set root [odb::dbInst_create $block [find_master $root_buffer] u_scan_en_root]
  [$root findITerm A] connect $enable
  [$root findITerm Y] connect $root_net
  place_at $root {*}[centroid $trunks]

  set gate_ties 0
  foreach tie [lsort -unique $ties] {
    set net [[$tie findITerm L] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr gate_ties
    }
  }
  puts "scan enable: [llength $ties] clock gates' SE taken off their tie cells, $gate_ties tie cells removed"

  set removed 0
  foreach buffer [lreverse $old_buffers] {
    set net [[$buffer findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "scan enable: $removed buffers of the placement's repair removed"
  puts "scan enable: [llength $loads] SE pins under $count leaf buffers, [llength $trunks] trunk buffers and one root"
  return [concat $leaves $trunks [list $root]]
}
