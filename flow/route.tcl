# Antennas, the worst endpoints on the global routes and detailed routing of either level, at the slow corner

source [file join [file dirname [file normalize [info script]]] stage.tcl]
load_stage $out/6_hold.odb slow
read_sdc_after_tree

proc limit_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}
}

# repair_design leaves clock nets alone, so the driver of a clock net over
# its slew limit on the extracted routes is sized up instead.
proc size_up_clock_drivers {} {
    set block [ord::get_db_block]
    set drivers {}
    with_output_to_variable text {report_check_types -max_slew -violators -scene slow}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-} $line -> name]} continue
        set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
    }
    foreach inst [lsort -unique $drivers] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_)(\d+)$} $master -> stem size]} continue
        foreach larger [list [expr {$size * 2}] [expr {$size + 2}]] {
            set cell [lindex [get_lib_cells -quiet */$stem$larger] 0]
            if {$cell ne ""} {
                replace_cell [get_cells [$inst getName]] $cell
                puts "route: [$inst getName] from $master to $stem$larger for slew"
                break
            }
        }
    }
}

proc repair_antenna_rounds {bottom top} {
    global reports
    for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
        repair_antennas $::setup(antenna_diode) -iterations 5 -ratio_margin 30
        check_placement -verbose
        detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
            -output_drc $reports/6_route_drc.rpt -verbose 1
    }
}

# global route of the hold cells
foreach {layer adjustment} $flow(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {$flow(late_repair)} {
    global_route -congestion_report_file $reports/6_grt_congestion.rpt
    estimate_parasitics -global_routing
    repair_limits
    detailed_placement
    check_placement -verbose
}

# Routes again for the repaired cells, and judges the overflow here: the
# call fails on any.
global_route -congestion_report_file $reports/6_grt_congestion.rpt
estimate_parasitics -global_routing
stage_summary $reports/6_route_summary.txt global_route_repaired

# antennas
# Macro inputs carry gate area in their LEFs, so nets into the SRAMs and
# lanes are repaired too. The margin covers the wires that detailed routing
# adds beyond the guides.
repair_antennas $::setup(antenna_diode) -iterations 5 -ratio_margin 30

# Diodes, hold cells and the antenna repair's repeaters all load nets after
# the first limit repair, and the incremental routes of changed nets can take
# a detour. Limits are therefore repaired on the routes as they stand, the
# changed nets routed again and their antennas repaired, until a round starts
# with no pin over a limit.
if {$flow(late_repair)} {
    for {set round 1} {$round <= $flow(grt_limit_rounds)} {incr round} {
        estimate_parasitics -global_routing
        set over [limit_violations]
        puts "route: $over pins over a limit on the global routes before round $round"
        if {$round > 1 && $over == 0} break
        global_route -start_incremental
        repair_limits
        if {$round == 1} {
            buffer_inputs $flow(port_buffer)
        }
        detailed_placement
        global_route -end_incremental
        repair_antennas $::setup(antenna_diode) -iterations 5 -ratio_margin 30
    }
}
check_placement -verbose

# The worst endpoints are taken on the netlist that goes to the detailed
# router, which is the one that extraction sees. The table before repair
# stands beside it.
estimate_parasitics -global_routing
write_endpoint_slacks $reports/6_grt_repaired_endpoints.tsv
set place [read_slacks $reports/4_place_endpoints.tsv]
set cts [read_slacks $reports/5_cts_endpoints.tsv]
set grt [read_slacks $reports/6_grt_endpoints.tsv]
set worst [open $reports/6_grt_worst200.tsv w]
set stages [open $reports/6_grt_worst200_stages.tsv w]
puts $worst "endpoint\tslack_grt_repaired_ns"
puts $stages "endpoint\tslack_place_ns\tslack_cts_ns\tslack_grt_ns\tslack_grt_repaired_ns"
set count 0
dict for {endpoint slack} [read_slacks $reports/6_grt_repaired_endpoints.tsv] {
    if {[incr count] > 200} break
    puts $worst "$endpoint\t$slack"
    set before {}
    foreach table [list $place $cts $grt] {
        lappend before [expr {[dict exists $table $endpoint] ? [dict get $table $endpoint] : "-"}]
    }
    puts $stages [join [list $endpoint {*}$before $slack] \t]
}
close $worst
close $stages

# Filler goes in ahead of detailed routing, so that the router sees the
# decap cells' metal.
filler_placement [concat [lreverse $::setup(decap)] [lreverse $::setup(fill)]]
global_connect

# detailed route
lassign [split $flow(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $reports/6_route_drc.rpt -verbose 1

# The router's own antenna pass leaves a few nets, mostly into the lanes'
# pins, so those are repaired on the detailed routes and routed again.
if {$flow(late_repair)} {
    repair_antenna_rounds $bottom $top
}

# clock balance on the extracted routes
# The tree stage balances the plan's units on placement estimates, and
# routing added 0.28 to 0.69 ns to them in build I1, the most to the two wide
# gates whose trees the tree builder made, which left the flat spread of clk
# at 0.605 ns. Each round extracts the slow corner and brings every unit
# that is early against the latest one of the first round to it: by one
# size smaller of the unit's own buffer or gate, where that is closer, and
# by delay cells at its input as the tree stage does. A routed delay cell
# adds about route_delay_step_ns, so sizing is what brings a unit within
# less than half a cell of its aim. The aim stays where the first round found
# it, because a unit that a cell takes past it would otherwise raise it round
# after round. A clock that follows another is aimed at its partner's mean.
# The units are read from the tree stage's table.
proc extract_slow {} {
    global out
    extract_parasitics -ext_model_file $::setup(rc_rules,slow)
    write_spef $out/6_route_slow.spef
    read_spef -corner slow $out/6_route_slow.spef
    file delete $out/6_route_slow.spef
}

proc delay_cells {gap} {
    global flow
    set cells {}
    while {$gap > $flow(route_delay_step_coarse_ns)} {
        lappend cells $flow(cts_delay_cell_coarse)
        set gap [expr {$gap - $flow(route_delay_step_coarse_ns)}]
    }
    for {} {$gap > $flow(route_delay_step_ns) / 2} {set gap [expr {$gap - $flow(route_delay_step_ns)}]} {
        lappend cells $flow(cts_delay_cell)
    }
    return $cells
}

proc cells_delay {cells} {
    global flow
    set delay 0.0
    foreach cell $cells {
        set delay [expr {$delay + ($cell eq $flow(cts_delay_cell) ? $flow(route_delay_step_ns) : $flow(route_delay_step_coarse_ns))}]
    }
    return $delay
}

proc delay_pin {pin cells name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set place [lmap value [[$block findInst [file dirname $pin]] getLocation] {expr {double($value) / $dbu}}]
    foreach cell $cells {
        insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -buffer_name $name -net_name $name -location $place
    }
}

# The unit's own cell one size down, where the clock lists have it and the
# pins that it drives stay within the clock slew of the settings.
proc smaller_size {unit} {
    set inst [[ord::get_db_block] findInst [file dirname $unit]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> stem size]} {
        return ""
    }
    set smaller $stem[expr {$size / 2}]
    if {$smaller ni [concat $::setup(clock_buffers) $::setup(clock_gate)]} {
        return ""
    }
    return $smaller
}

proc output_slew {unit} {
    set inst [[ord::get_db_block] findInst [file dirname $unit]]
    set slew 0.0
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [clock_loads [$output getNet]] {
            set slew [expr {max($slew, [get_property [get_pins [pin_name $iterm]] slew_max_rise])}]
        }
    }
    return $slew
}

if {$flow(clock_plan)} {
    set block [ord::get_db_block]
    set unit_sinks {}
    set channel [open $reports/5_cts_taps.tsv]
    gets $channel
    while {[gets $channel line] >= 0} {
        set unit [lindex [split $line \t] 0]
        dict set unit_sinks $unit [clock_sinks $unit]
    }
    close $channel
    set table [open $reports/6_route_clock_balance.tsv w]
    puts $table "round\tunit\tlatency_ns\ttarget_ns\tresized\tcells"
    for {set round 1} {$round <= $flow(clock_balance_rounds)} {incr round} {
        extract_slow
        set latencies [dict map {unit sinks} $unit_sinks {unit_latency $sinks}]
        if {$round == 1} {
            set target [tcl::mathfunc::max {*}[dict values $latencies]]
        }
        set low [tcl::mathfunc::min {*}[dict values $latencies]]
        set high [tcl::mathfunc::max {*}[dict values $latencies]]
        remove_fillers
        global_route -start_incremental
        set edits {}
        set resized 0
        dict for {unit latency} $latencies {
            set cells [delay_cells [expr {$target - $latency}]]
            set miss [expr {abs($target - $latency - [cells_delay $cells])}]
            set smaller [smaller_size $unit]
            set size ""
            if {$target - $latency > 0 && $miss > $flow(route_delay_step_ns) / 4 && $smaller ne ""} {
                set inst [get_cells [file dirname $unit]]
                set master [get_property $inst ref_name]
                replace_cell $inst [lindex [get_lib_cells */$smaller] 0]
                set slower [unit_latency [dict get $unit_sinks $unit]]
                set slower_cells [delay_cells [expr {$target - $slower}]]
                set slower_miss [expr {abs($target - $slower - [cells_delay $slower_cells])}]
                if {$slower_miss < $miss && $slower <= $target + $flow(route_delay_step_ns) / 4
                        && [output_slew $unit] <= $flow(clock_slew_ns)} {
                    set cells $slower_cells
                    set size $smaller
                    incr resized
                } else {
                    replace_cell $inst [lindex [get_lib_cells */$master] 0]
                }
            }
            puts $table [format "%d\t%s\t%.3f\t%.3f\t%s\t%d" $round $unit $latency $target $size [llength $cells]]
            if {[llength $cells]} {
                dict set edits $unit $cells
            }
        }
        foreach {clock reference} $flow(cts_balance) {
            set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
            set root [pin_name [lindex [clock_loads [[$block findBTerm $port] getNet]] 0]]
            set gap [expr {[mean_register_latency $reference] - [mean_register_latency $clock]}]
            set cells [delay_cells $gap]
            puts $table [format "%d\t%s\t%.3f\t%.3f\t\t%d" $round $clock [expr {-$gap}] 0.0 [llength $cells]]
            if {[llength $cells]} {
                dict set edits $root $cells
            }
        }
        puts [format "route: clk units %.3f to %.3f ns on the extracted routes, %d resized and %d pins to delay in round %d" \
            $low $high $resized [dict size $edits] $round]
        dict for {pin cells} $edits {
            delay_pin $pin $cells clock_route_balance
        }
        mark_clock_nets
        detailed_placement
        check_placement -verbose
        global_route -end_incremental
        filler_placement [concat [lreverse $::setup(decap)] [lreverse $::setup(fill)]]
        global_connect
        if {!$resized && ![dict size $edits]} break
        detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
            -output_drc $reports/6_route_drc.rpt -verbose 1
        repair_antenna_rounds $bottom $top
    }
    close $table
}

# limits and setup on the extracted routes
# A detailed route can run longer than its guide where a channel is full,
# and a slack-rich net that goes round the array breaks the slew limit once
# extracted although the estimate passed it. Hold cells that the estimates
# asked for can also leave a path short of setup once extracted (the
# readback into read_data, -0.095 ns). Each round extracts the slow corner,
# at which limits and setup are judged, repairs limits and, where setup
# misses, timing on those parasitics, routes the changed nets and repeats the
# antenna repair. The stage ends at the first extracted check that finds
# nothing to repair, so a check follows the last step that adds load. Hold
# at the fast corner is read on the final database.
for {set round 1} {$round <= $flow(routed_limit_rounds)} {incr round} {
    extract_parasitics -ext_model_file $::setup(rc_rules,slow)
    write_spef $out/6_route_slow.spef
    read_spef -corner slow $out/6_route_slow.spef
    file delete $out/6_route_slow.spef
    set over [limit_violations]
    set wns [sta::worst_slack -max]
    puts [format "route: %d pins over a limit, setup wns %.3f ns on the extracted routes before round %d" \
        $over $wns $round]
    # The first round repairs setup up to the margin, later ones only a miss.
    set short [expr {$wns < 0 || ($round == 1 && $wns < $flow(setup_margin,routed))}]
    if {$over == 0 && !$short} break
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scene slow \
        > $reports/6_route_limits_$round.rpt

    remove_fillers
    global_route -start_incremental
    size_up_clock_drivers
    repair_limits
    if {$short} {
        repair_timing -setup -setup_margin $flow(setup_margin,routed)
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    filler_placement [concat [lreverse $::setup(decap)] [lreverse $::setup(fill)]]
    global_connect
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $reports/6_route_drc.rpt -verbose 1
    repair_antenna_rounds $bottom $top
}

write_db $out/6_route.odb
write_def $out/6_route.def
