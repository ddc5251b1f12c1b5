# Final database, router check and extracted timing of either level

source [file join [file dirname [file normalize [info script]]] stage.tcl]
load_stage $out/6_route.odb
read_sdc_after_tree

# ECO diodes
# A net that sign-off's antenna check breaks and the router's passes gets
# extra diodes at its gates, from the level's list in flow/eco, placed by
# the gate and routed here.
set eco_list [file join $flow_dir eco ${level}_diodes.tcl]
if {[file exists $eco_list]} {
    source $eco_list
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster $::setup(antenna_diode)]
    remove_fillers
    global_route -start_incremental
    foreach {name count} $eco_diodes {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "final: ECO net $name is not in the design"
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
            set box [[$iterm getInst] getBBox]
            for {set index 0} {$index < $count} {incr index} {
                set cell [odb::dbInst_create $block $diode eco_diode_${name}_$index]
                $cell setLocation [$box xMin] [$box yMin]
                $cell setPlacementStatus PLACED
                [$cell findITerm DIODE] connect $net
            }
            puts "final: $count diodes on $name at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    filler_placement [concat [lreverse $::setup(decap)] [lreverse $::setup(fill)]]
    global_connect
    lassign [split $flow(signal_layers) -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $reports/final_eco_drc.rpt -verbose 1
}
# ECO resizing
# A driver whose slew sign-off's extraction reads over the limit where the
# flow's own reads it within its margin is sized up, from the level's list in
# flow/eco. Only the resized cells may move in legalisation, and only the
# nets on their pins are routed again.
set eco_list [file join $flow_dir eco ${level}_resize.tcl]
if {[file exists $eco_list]} {
    source $eco_list
    set block [ord::get_db_block]
    set resized {}
    foreach {name master} $eco_resize {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "final: ECO cell $name is not in the design"
        }
        if {[[ord::get_db] findMaster $master] eq "NULL"} {
            error "final: ECO master $master is not in the library"
        }
        puts "final: $name from [[$inst getMaster] getName] to $master"
        lappend resized $inst
    }
    remove_fillers
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach {name master} $eco_resize {
        replace_cell [get_cells $name] [get_lib_cells */$master]
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach inst $resized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    filler_placement [concat [lreverse $::setup(decap)] [lreverse $::setup(fill)]]
    global_connect
    lassign [split $flow(signal_layers) -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $reports/final_eco_resize_drc.rpt -verbose 1
}

set summary $reports/final_summary.txt
file delete $summary

# checks
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/final_drc.rpt
set drc 0
set channel [open $reports/final_drc.rpt]
foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
        incr drc
    }
}
close $channel
set antennas [check_antennas -report_file $reports/final_antenna.rpt]

# The database is written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def

# extraction, one corner at a time
foreach corner {slow typ fast} {
    extract_parasitics -ext_model_file $::setup(rc_rules,$corner)
    write_spef $out/final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $out/final_$corner.spef
}

# timing
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 \
        -fields {slew capacitance fanout} -digits 3 > $reports/final_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 \
        -fields {slew capacitance fanout} -digits 3 > $reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
report_clock_skew > $reports/final_skew.rpt
write_clock_latency $reports/final_latency.txt
write_endpoint_slacks $reports/final_endpoints.tsv

set channel [open $summary w]
foreach corner {slow fast} {
    puts $channel [format "%s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner]]
}
puts $channel "router violations $drc, antenna violations $antennas, pins over a slew, capacitance or fanout limit $limits"
close $channel
stage_summary $summary final

# the global route's worst endpoints, extracted
set final [read_slacks $reports/final_endpoints.tsv]
set input [open $reports/6_grt_worst200_stages.tsv]
set output [open $reports/final_worst200_stages.tsv w]
puts $output "[gets $input]\tslack_final_ns"
while {[gets $input line] >= 0} {
    set endpoint [lindex [split $line \t] 0]
    puts $output "$line\t[expr {[dict exists $final $endpoint] ? [dict get $final $endpoint] : "-"}]"
}
close $input
close $output

# Antenna and limit counts go to the summary, where the CI gate holds them
# to the pending list. The router's own antenna check disagrees with sign-off
# on some nets in both directions, so it must not stop the GDS.
if {$drc} {
    error "final: $drc router violations, see $reports"
}
