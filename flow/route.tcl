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
    set resized 0
    foreach inst [lsort -unique $drivers] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_)(\d+)$} $master -> stem size]} continue
        foreach larger [list [expr {$size * 2}] [expr {$size + 2}]] {
            set cell [lindex [get_lib_cells -quiet */$stem$larger] 0]
            if {$cell ne ""} {
                replace_cell [get_cells [$inst getName]] $cell
                puts "route: [$inst getName] from $master to $stem$larger for slew"
                incr resized
                break
            }
        }
    }
    return $resized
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

# The route stage's global routes are made anew on the repaired netlist, and
# they read the clock differently from the global-route stage's: on build
# I14's netlist (trial T14) the leaves 0.044 ns earlier on average (sd
# 0.048 ns), and the observer registers' leaves at the far end of the trunk
# 0.18 ns earlier.
# Where the route stage brings the clock back to the picture of its table
# (route_balance_to_grt), the units and leaves are therefore balanced again
# on these routes first, so that the picture is a balanced one.
if {$flow(clock_plan) && $flow(route_balance_to_grt)} {
    estimate_parasitics -global_routing
    balance_on_global_routes [plan_units $reports/5_cts_taps.tsv] grt_table \
        $reports/6_grt_table_clock_balance.tsv $reports/6_grt_table_leaf_balance.tsv
}

# The worst endpoints are taken on the netlist that goes to the detailed
# router, which is the one that extraction sees. The table before repair
# stands beside it.
estimate_parasitics -global_routing
write_endpoint_slacks $reports/6_grt_repaired_endpoints.tsv
if {$flow(clock_plan)} {
    # the clock that this table is timed with (see write_clock_picture)
    write_clock_picture $reports/6_grt_clock_picture.tsv [plan_units $reports/5_cts_taps.tsv]
}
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
# The global-route stage balances the plan's units on its estimates, and
# detailed routing moves them again by a different amount for each branch
# (0.065 ns sd against that estimate in trial O2). Each round here extracts
# the slow corner, sizes up a clock driver over its slew limit, and brings
# every unit that is early against the aim to it (see balance_round). The aim
# is the route_balance_aim quantile of the first round's units. A routed
# delay cell adds about route_delay_step_ns.
proc extract_slow {} {
    global out
    extract_parasitics -ext_model_file $::setup(rc_rules,slow)
    write_spef $out/6_route_slow.spef
    read_spef -corner slow $out/6_route_slow.spef
    file delete $out/6_route_slow.spef
}

if {$flow(clock_plan)} {
    # Sign-off holds the register clock pins to 150 ps at tt. Leaves sized
    # to the settings' 0.24 ns at ss read 1.53 to 1.72 times faster at tt in
    # runs S-T7 and S-T8 (0.233 ns gave 152.6 ps), so the balance on the
    # extracted routes holds them to 0.22 ns, and resizes those over it.
    set flow(clock_slew_ns) 0.22
    set unit_sinks [plan_units $reports/5_cts_taps.tsv]
    set table [open $reports/6_route_clock_balance.tsv w]
    puts $table "round\tunit\tlatency_ns\ttarget_ns\tresized\tcells"
    set leaf_table [open $reports/6_route_leaf_balance.tsv w]
    puts $leaf_table "round\tleaf\tlatency_ns\taim_ns\tresized\tcells\tlatency_after_ns"
    set target ""
    set aim ""
    # The units and leaves go back to the global-route stage's picture where
    # the settings ask for it (see write_clock_picture), else to one aim.
    set unit_picture {}
    set leaf_picture {}
    if {$flow(route_balance_to_grt)} {
        set unit_picture [read_clock_picture $reports/6_grt_clock_picture.tsv unit]
        set leaf_picture [read_clock_picture $reports/6_grt_clock_picture.tsv leaf]
    }
    set unit_offset ""
    set leaf_offset ""
    for {set round 1} {$round <= $flow(clock_balance_rounds)} {incr round} {
        extract_slow
        remove_fillers
        global_route -start_incremental
        # A clock driver over its slew limit on the extracted routes is sized
        # up before the units are read, since the limit rounds below would
        # otherwise speed its unit after the balance (a row gate of u_tables
        # by 0.5 ns in a trial).
        set changes [size_up_clock_drivers]
        incr changes [balance_round $unit_sinks target $table $round \
            $flow(route_delay_step_ns) $flow(route_delay_step_coarse_ns) route \
            $flow(route_balance_aim) $unit_picture unit_offset]
        incr changes [balance_leaves aim $leaf_table $round $flow(route_delay_step_ns) \
            $flow(leaf_balance_quantile,route) $flow(leaf_balance_tolerance_ns,route) route \
            $leaf_picture leaf_offset]
        mark_clock_nets
        detailed_placement
        check_placement -verbose
        global_route -end_incremental
        filler_placement [concat [lreverse $::setup(decap)] [lreverse $::setup(fill)]]
        global_connect
        if {!$changes} break
        detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
            -output_drc $reports/6_route_drc.rpt -verbose 1
        repair_antenna_rounds $bottom $top
    }
    close $table
    close $leaf_table
}

# limits and setup on the extracted routes
# A detailed route can run longer than its guide where a channel is full,
# and a slack-rich net that goes round the array breaks the slew limit once
# extracted although the estimate passed it. Hold cells that the estimates
# asked for can also leave a path short of setup once extracted (the
# readback into read_data, -0.095 ns). Each round extracts the slow corner,
# at which limits and setup are judged, repairs limits to a smaller margin
# than the estimates need and, where setup misses or the limit repair has
# taken it under the margin, timing on those parasitics, routes the changed
# nets and repeats the antenna repair. The stage ends at the first extracted check that finds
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
    set margin $flow(slew_margin_pct)
    set flow(slew_margin_pct) $flow(slew_margin_pct,routed)
    repair_limits $flow(cap_margin_pct,routed)
    set flow(slew_margin_pct) $margin
    if {$short || [sta::worst_slack -max] < $flow(setup_margin,routed)} {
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
