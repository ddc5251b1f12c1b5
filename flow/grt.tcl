# Global route, and the repair of limits and setup on its routes, at the slow corner alone

source [file join [file dirname [file normalize [info script]]] stage.tcl]
load_stage $out/5_cts.odb slow
read_sdc_after_tree
file delete $reports/6_route_summary.txt

# global route
# The adjustments are set here only, because the placer would read them too.
foreach {layer adjustment} $flow(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
promote_long_nets
global_route -congestion_report_file $reports/6_grt_congestion.rpt
estimate_parasitics -global_routing

# clock balance on the global routes
# The tree stage balances the plan's units on placement estimates, and
# routing added 0.28 to 0.69 ns to them in build I1, a different amount for
# each branch. The route stage balanced them again on the extracted routes,
# but its cells then moved the clocks of paths after the global-route table
# was written (23 of the top's worst endpoints over the correlation bound in
# build I2) and after hold repair. The global-route estimate of a unit's
# latency reads 0.16 ns late against extraction on average, with a spread of
# 0.065 ns (sd) between units (trial O2), so the units are balanced here
# first, ahead of the slack tables and repairs, and the route stage corrects
# what detailed routing moves (see balance_on_global_routes; the route stage
# balances once more on its own global routes before its table).
if {$flow(clock_plan)} {
    balance_on_global_routes [plan_units $reports/5_cts_taps.tsv] grt \
        $reports/6_grt_clock_balance.tsv $reports/6_grt_leaf_balance.tsv
}

# slack on the first global routes, for the slack lost since the tree
write_endpoint_slacks $reports/6_grt_endpoints.tsv
stage_summary $reports/6_route_summary.txt global_route

# limits and setup
repair_limits
repair_timing -setup -setup_margin $flow(setup_margin,grt)
straighten_repeaters $flow(repeater_straighten_um)
detailed_placement
check_placement -verbose

# Routes again for the moved cells. Hold is repaired next with both corners,
# from this estimate.
global_route -congestion_report_file $reports/6_grt_congestion.rpt
estimate_parasitics -global_routing -spef_file $out/6_grt_slow.spef
stage_summary $reports/6_route_summary.txt global_route_setup
write_db $out/6_grt.odb
