# mp3c_lane flow settings, by stage

# The lane's height is its slot in the top's lane column.
source [file join [file dirname [info script]] karun_mp3c.tcl]
set lane_height $flow(lane_height_um)
array unset flow

# outline
# Cell area of one lane in um2, from its first synthesis at six slots. At
# 50% the lane leaves room for scan, taps, the clock tree and repair, which
# add some 15 points, and stays below the 70% at which met1 to met4 stop
# routing.
set flow(cell_area_um2) 323281
set flow(utilization) 0.50
set flow(site_width_um) 0.46
set flow(row_height_um) 2.72
set flow(core_margin_x_um) 5.52
set flow(core_margin_y_um) 5.44
set flow(die_height_um) $lane_height
set flow(core_height_um) [expr {$flow(die_height_um) - 2 * $flow(core_margin_y_um)}]
set core_width [expr {$flow(cell_area_um2) / $flow(utilization) / $flow(core_height_um)}]
set flow(core_width_um) [expr {ceil($core_width / $flow(site_width_um)) * $flow(site_width_um)}]
set flow(die_width_um) [expr {$flow(core_width_um) + 2 * $flow(core_margin_x_um)}]

# pins
# Inputs and the scan and clock pins face the top's strip in the west. The
# edge channel leaves in the middle third of the east edge, opposite the
# top's pwm pins of the lane.
set flow(pin_layer_horizontal) met3
set flow(pin_layer_vertical) met2
set flow(pin_min_tracks) 1
set flow(pin_corner_um) 10.0
set flow(pins,left) {clk rst_n scan_en scan_in scan_out start angle* est_* amplitude* phase* reciprocal* shift* stopped angles* codes* pulse* freeze* step_shift* penalty_shift* residual_limit*}
set flow(pins,right) {edge_valid edge_word* residual_over}
set flow(pins,top) {}
set flow(pins,bottom) {}
set flow(right_pin_span) {0.333 0.667}

# power grid
# The grid ends on met4, whose straps are the lane's supply pins. The top's
# met5 straps cross them.
set flow(power_net) vccd1
set flow(ground_net) vssd1
set flow(supply_pin_layer) met4
set flow(rail_width_um) 0.48
set flow(met4_width_um) 1.6
set flow(met4_pitch_um) 40.48
set flow(met4_offset_um) 10.12

# scan
# Chains by clock, each from its scan input to its scan output port, with
# the flops of one clock shared out evenly over that clock's chains.
set flow(scan_chains) {{clk scan_in scan_out}}
set flow(sync_inputs) {}
set flow(scan_band_um) 27.2
set flow(scan_out_buffer) sky130_fd_sc_hd__buf_2
set flow(scan_enable_fanout) 64

# placement
# Taps, the clock tree and repair add some 10 points after placement, and
# met1 to met4 stop routing near 70%.
set flow(max_placed_utilization) 0.62
set flow(signal_layers) met1-met4
set flow(clock_layers) met3-met4
set flow(place_density) 0.60
# Nets on the worst paths weigh up to ten times, as at the top.
set flow(place_net_weight_max) 10
set flow(place_timing_nets_pct) 20
set flow(max_wire_length_um) 800
set flow(place_wns_floor_ns) -0.49
# An input's port buffer stays within this distance of its pin, so that the
# top sees a short stub behind each lane pin (antenna, build I10).
set flow(input_buffer_reach_um) 10

# setup margins in ns
# Each stage's repair keeps the slack that the stages still ahead of it
# lose. A stage's budget is the largest loss on the 200 worst endpoints
# (make check-correlation) over three builds with the fitted RC table,
# rounded up to 50 ps: 0.355 from global route to extraction, 0.566 from the
# clock tree to global route and 0.364 from placement to the clock tree.
# synthesis aims this much below the period (see its script)
set flow(setup_margin,synthesis) 0.5
set flow(setup_margin,grt) 0.40
set flow(setup_margin,cts) [expr {$flow(setup_margin,grt) + 0.60}]
set flow(setup_margin,place) [expr {$flow(setup_margin,cts) + 0.40}]
set flow(setup_margin,routed) 0.0

# clock tree
# Registers on port paths must sit within 2% of the period of the mean
# arrival, 0.195 ns at 102.4 MHz, so the tree's skew is held below that.
set flow(cts_max_skew_ns) 0.15
set flow(hold_margin_ns) 0.10
set flow(hold_setup_margin_ns) 0.0
# The tree builder's tree is kept here. With each clock gate at the middle of
# its registers, its deepest way is the root, two levels to the gates, the
# gate and three levels below it, six cells of about 0.4 ns at the slow
# corner over the lane's shorter wires, so 2.4 ns. The root and its first
# level (0.8 ns) are shared by all registers.
set flow(clock_plan) 0
set flow(clock_latency_ns) 2.4
set flow(clock_shared_ns) 0.8
set flow(clock_derate) 0.05
# clock delayed to its synchronous partner, and the cells that delay it
set flow(cts_balance) {}
set flow(cts_balance_route_ns) 0.0
set flow(cts_delay_cell) sky130_fd_sc_hd__clkbuf_2
set flow(cts_delay_step_ns) 0.20
set flow(cts_delay_cell_coarse) sky130_fd_sc_hd__clkdlybuf4s25_2
set flow(cts_delay_step_coarse_ns) 0.47
set flow(cts_delay_cells_max) 60
# ports that the functional SDC holds by case analysis, freed for hold repair
set flow(case_ports) {scan_en}
# no input shares a register's data pin with a late enable
set flow(input_delay_ports) {}

# global route
# Slew is repaired to 85% of its limit. The routed lane's scan_en pins
# read 0.87 ns at the slow corner, 16% over the 0.75 ns limit.
set flow(slew_margin_pct) 15
# on the extracted routes, as at the top
set flow(slew_margin_pct,routed) 5
set flow(cap_margin_pct,routed) 10
set flow(hold_kept_ports,grt) {}
# The lane meets its limits after hold and antenna repair as it is.
set flow(late_repair) 0
set flow(grt_limit_rounds) 2
set flow(routed_limit_rounds) 6
set flow(layer_adjustment) {met1 0.45 met2 0.35 met3 0.20 met4 0.15}

# views
set flow(view_corners) {slow fast typ}
# Long nets and far repeaters: the lane's global routes stay within the
# correlation bound as they are (build I8: 0.191 ns), so neither step acts.
set flow(long_net_um) 0
set flow(long_net_layers) met3-met4
set flow(repeater_straighten_um) 0
