lassign $argv level out_dir file_list sdc
set blackboxes [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# RVT first, because the first library sets the units (ps, fF) and the port drivers of the constraints are
# RVT cells. SYNTH_VTS names the flavours offered (R, L, SL); summary.txt counts the SLVT share against the
# 28% bound. The SRAMs come last: their Liberty is in ns and pF.
set vts {R L}
if {[info exists ::env(SYNTH_VTS)] && $::env(SYNTH_VTS) ne ""} { set vts $::env(SYNTH_VTS) }
set tags {R RVT L LVT SL SLVT}
foreach vt $vts {
    set name [dict get $tags $vt]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}${name}_SS_nldm_${date}.lib.gz
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Hardened partitions seen from the top: their timing views once the layout has written them.
if {[info exists ::env(SYNTH_PARTITION_LIBS)]} {
    foreach view $::env(SYNTH_PARTITION_LIBS) { read_liberty $view }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} { read_lef $platform/lef/$macro.lef }
flow_source $platform/setRC.tcl

# CELLS
# Scan replaces every flop by an SDFH cell after the floorplan, so only flops with an SDFH twin of the same
# size are allowed: DFFHQNx1 and x2. The reset synchronizers keep the asynchronous-reset flop; they are not
# scanned. The weak fractional drives, latches and the kit's scan and gating cells stay out as well; the
# instantiated clock gates are kept as written.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFLQ* DFFHQx4_* DFFHQNx3_*]

# READING
set files {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $handle
set box_options {}
foreach box $blackboxes { lappend box_options -blackbox $box }
read_rtl -top $level -ignore_assertions {*}$box_options {*}$files

# REGISTERS
# Every register of the RTL stays under its own name and polarity, because the sign-off RTL check and the
# equivalence proof pair registers by name. This costs a few percent of cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/netlist.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -format end > $out_dir/endpoints.rpt
report_checks > $out_dir/worst_path.rpt
report_check_types > $out_dir/electrical.rpt
write_register_record $out_dir/registers.tsv

# Cell summary for the run records: standard cells, flops, SRAMs, partitions and the threshold mix.
set total 0
set flops 0
set macros 0
set blocks 0
array set by_vt {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} {
        incr macros
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        incr total
        incr by_vt($vt)
        if {[string match DFF* $master] || [string match SDF* $master]} { incr flops }
    } else {
        incr blocks
    }
}
set summary [open $out_dir/summary.txt w]
puts $summary "level $level"
puts $summary "cells $total"
puts $summary "flops $flops"
puts $summary "srams $macros"
puts $summary "partitions $blocks"
foreach vt {R L SL} {
    puts $summary [format "vt_%s %d %.1f%%" $vt $by_vt($vt) [expr {$total ? 100.0 * $by_vt($vt) / $total : 0}]]
}
puts $summary "wns_ps [worst_slack -max]"
puts $summary "tns_ps [total_negative_slack -max]"
close $summary
