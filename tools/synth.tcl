# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT SDC [options] FILES..

set level [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set blackboxes {}
set extra_libs {}
set tap_pattern ""
set slvt_max 0.35
set effort medium
set files {}
for {set i 3} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -blackbox { lappend blackboxes [lindex $argv [incr i]] }
        -lib { lappend extra_libs [lindex $argv [incr i]] }
        -tap { set tap_pattern [lindex $argv [incr i]] }
        -slvt_max { set slvt_max [lindex $argv [incr i]] }
        -effort { set effort [lindex $argv [incr i]] }
        default { lappend files $word }
    }
}
file mkdir $out

set_thread_count 4

# libraries
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
# Only the RVT sequential library is read, so every flop and clock gate is RVT
lappend libs $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
# RVT comes first and gives the units (ps, fF); the macros' views are in ns and pF, so they come last
read_liberty $libs
set macro_libs [concat $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib $extra_libs]
read_liberty $macro_libs

# the same libraries serve the equivalence check
set listing [open $out/libs.txt w]
puts $listing [join [concat $libs $macro_libs] \n]
close $listing

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef]
read_lef [glob $platform/lef/fakeregfile_*.lef]
flow_source $platform/setRC.tcl

# The platform's fractional-drive cells are barred as in the stock flow. Scan flops are swapped in after
# the floorplan, so every flop must have an SDFH twin: DFFHQx4 (Q output), the falling-edge flops and
# the latches have none. DFFASRHQNx1 has none either and stays only for the TAP, which is off the chains.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFL*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_*}
if {$tap_pattern eq ""} {
    lappend dont_use DFFASRHQNx1_ASAP7_75t_*
}
set_dont_use $dont_use

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# Paths between registers get 5% more derate than the layout's, which layout loses in wires and repair.
# Synthesis aims at 92% of the period, so that about 90 ps are left for the wires of a die some 500 um
# wide; at the full period every path settled within a few ps of the clock and placement missed it.
set_layout_estimate -figures {aim 0.92 derate 0.05}

# registers keep their names, polarity and number, for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells ICGx1_ASAP7_75t_R

foreach box $blackboxes {
    read_rtl -blackbox $box
}
read_rtl -top $level -ignore_assertions $files

read_sdc -read_dir /opt/signoff $sdc

# The port budgets count from the mean clock arrival at the registers, so ports and registers share one
# edge here; without a latency the estimate would take the tree's depth off every output's budget
set_clock_latency 0 [all_clocks]

# Instantiated clock gates stay, also one whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort $effort -stages $out/hints
write_hints $out/hints

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv

# cell counts and threshold mix
set counts [dict create all 0 buffers 0 inverters 0 ties 0 flops 0 clock_gates 0 macros 0 RVT 0 LVT 0 SLVT 0]
set async_flops {}
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [string match fakeregfile_* $ref] || $ref in $blackboxes} {
        dict incr counts macros
        continue
    }
    dict incr counts all
    if {[get_property $cell is_buffer]} { dict incr counts buffers }
    if {[get_property $cell is_inverter]} { dict incr counts inverters }
    if {[string match TIE* $ref]} { dict incr counts ties }
    if {[string match DFF* $ref] || [string match SDF* $ref]} { dict incr counts flops }
    if {[string match ICG* $ref]} { dict incr counts clock_gates }
    if {[string match DFFASRHQN* $ref]} { lappend async_flops [get_full_name $cell] }
    if {[string match *_SL $ref]} {
        dict incr counts SLVT
    } elseif {[string match *_L $ref]} {
        dict incr counts LVT
    } elseif {[string match *_R $ref]} {
        dict incr counts RVT
    }
}
set all [dict get $counts all]
dict set counts logic [expr {$all - [dict get $counts buffers] - [dict get $counts ties]}]
set slvt_share [expr {$all ? double([dict get $counts SLVT]) / $all : 0.0}]
dict set counts slvt_share [format %.4f $slvt_share]

# The estimate's slack counts the buffers that layout adds; the ideal timing of the netlist leaves them out
set estimate [open $out/estimate.txt]
set estimate_text [read $estimate]
close $estimate
set slacks [lmap {match value} [regexp -all -inline {slack (-?[0-9.]+)} $estimate_text] { set value }]
if {![llength $slacks]} {
    puts "ERROR: $out/estimate.txt holds no slack"
    exit 1
}
set estimate_slack [tcl::mathfunc::min {*}$slacks]
dict set counts estimate_slack_ps $estimate_slack
dict set counts unbuffered_wns_ps [format %.1f [worst_slack -max]]
set report [open $out/counts.txt w]
dict for {key value} $counts {
    puts $report "$key $value"
    puts "$level $key $value"
}
close $report

set failed 0
if {$slvt_share > $slvt_max} {
    puts "ERROR: $level has [format %.1f [expr {100 * $slvt_share}]]% SLVT cells, over the limit of [expr {100 * $slvt_max}]%"
    set failed 1
}
foreach name $async_flops {
    if {![string match $tap_pattern $name]} {
        puts "ERROR: $name is an asynchronous-reset flop outside the TAP ($tap_pattern); it has no scan twin"
        set failed 1
    }
}
if {$failed} {
    write_netlist $out/$level.failed.v
    exit 1
}

write_netlist $out/$level.v
