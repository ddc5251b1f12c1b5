# karun_mp3c flow settings, by stage

# outline
# Standard-cell area of all levels in um2, from the first synthesis at six
# slots: four lanes of 323,281 and the top's own 197,835. The outline
# follows from this one number and is frozen with it.
set flow(cell_area_um2) [expr {4 * 323281 + 197835}]
set flow(sram_master) sky130_sram_2kbyte_1rw1r_32x512_8
set flow(sram_width_um) 683.10
set flow(sram_height_um) 416.54
set flow(sram_count) 12
set flow(utilization) 0.55
set flow(aspect) 1.6
set flow(site_width_um) 0.46
set flow(row_height_um) 2.72
set flow(core_margin_x_um) 10.12
set flow(core_margin_y_um) 10.88

set sram_area [expr {$flow(sram_count) * $flow(sram_width_um) * $flow(sram_height_um)}]
set core_area [expr {($flow(cell_area_um2) + $sram_area) / $flow(utilization)}]
set flow(core_width_um) [expr {floor(sqrt($core_area * $flow(aspect)) / $flow(site_width_um)) * $flow(site_width_um)}]
set flow(core_height_um) [expr {floor($flow(core_width_um) / $flow(aspect) / $flow(row_height_um)) * $flow(row_height_um)}]
set flow(die_width_um) [expr {$flow(core_width_um) + 2 * $flow(core_margin_x_um)}]
set flow(die_height_um) [expr {$flow(core_height_um) + 2 * $flow(core_margin_y_um)}]

# SRAM array
# Three columns of four from the west edge. Rows from the south are R0, MX,
# R0, MX, so rows 1 and 2 (and 3 and 4) face their read ports across a read
# channel, and rows 2 and 3 face their port-0 edges across the write channel.
set flow(sram_columns) 3
set flow(sram_rows) 4
set flow(sram_orient) {R0 MX R0 MX}
set flow(west_channel_um) 60.0
set flow(column_gap_um) 60.0

# Channel heights follow from the east-west wires that cross each channel
# at its busiest point over the columns. The global router's congestion
# report gives a channel 17 horizontal tracks per 6.9 um gcell on met1 and
# met3 after its layer adjustments, which already hold back 20 to 45% of
# the tracks, and each channel is sized to carry its demand within them.
# The named buses are the port-0 bus (din0, wmask0, addr0, addr1[8:2] and
# web0, shared by all SRAMs), one csb0 per SRAM and one merged readback word
# per port-0 channel, the read data of six SRAMs with addr1[1:0], csb1 and
# the clock per read channel, and the observer bus shared out over the
# port-0 channels. The router counted far more in the routed build of
# ca35d66: the clock branches, the local wiring of the capture and readback
# registers and the logic that placement spreads from the strip into the
# channels. A channel takes the larger of the two counts.
set flow(tracks_per_gcell) 17
set flow(gcell_um) 6.9
set flow(channel_fill) 1.0
set flow(tracks_per_um) [expr {$flow(channel_fill) * $flow(tracks_per_gcell) / $flow(gcell_um)}]
set port0_shared [expr {32 + 4 + 9 + 7 + 1}]
set readback 32
set read_data [expr {2 * 3 * 32}]
set flow(channel_order) {south read_low write read_high north}
set named(south) [expr {$port0_shared + 3 + $readback + 64}]
set named(read_low) [expr {$read_data + 6}]
set named(write) [expr {$port0_shared + 6 + $readback + 62}]
set named(read_high) [expr {$read_data + 6}]
set named(north) [expr {$port0_shared + 3 + $readback + 64}]
set counted {south 138 read_low 350 write 352 read_high 396 north 210}
foreach channel $flow(channel_order) {
    set flow(demand,$channel) [expr {max($named($channel), [dict get $counted $channel])}]
    set rows [expr {ceil($flow(demand,$channel) / $flow(tracks_per_um) / $flow(row_height_um))}]
    set flow(channel,$channel) [expr {$rows * $flow(row_height_um)}]
}
array unset named

# Top edges of the SRAMs sit 0.8 um above a multiple of 6.9 um, where their
# met4 pins route cleanly. Rows narrower than 14 um get no taps, so a macro
# that would leave one is pushed flush to the core edge instead.
set flow(sram_top_pitch_um) 6.9
set flow(sram_top_offset_um) 0.8
set flow(min_row_span_um) 14.0
set flow(min_spare_height_um) 50.0
set flow(sram_halo_um) 4.0

# capture and readback registers
set flow(capture_rows) 3

# lanes and strip
set flow(lane_master) mp3c_lane
set flow(lane_count) 4
set flow(lane_gap_um) 20.0
set flow(lane_east_gap_um) 20.0
set flow(lane_halo_um) 4.0
set lane_slot [expr {($flow(core_height_um) - ($flow(lane_count) - 1) * $flow(lane_gap_um)) / $flow(lane_count)}]
set flow(lane_height_um) [expr {floor($lane_slot / $flow(row_height_um)) * $flow(row_height_um)}]

# pins
set flow(pin_layer_horizontal) met3
set flow(pin_layer_vertical) met2
set flow(pin_min_tracks) 1
set flow(pin_corner_um) 10.0
set flow(pins,left) {obs_*}
set flow(observer_channels) {south write north}
set flow(observer_strobe) obs_valid
set flow(observer_strobe_channel) write
# The shadow copy of the configuration, loaded by the strobe, stands beside
# the control registers at the east end of the write channel; its selects get
# branches of their own from the input register's enable tree (see the
# placement stage).
set flow(observer_shadow_registers) {u_obs_in.shadow_*}
set flow(observer_branch_buffer) sky130_fd_sc_hd__buf_8
set flow(pins,right) {pwm*}
set flow(pins,top) {s_axi_* clk ctl_clk rst_n ctl_rst_n scan_*}
set flow(pins,bottom) {}

# power grid
set flow(power_net) vccd1
set flow(ground_net) vssd1
set flow(supply_pin_layer) met5
set flow(rail_width_um) 0.48
set flow(met4_width_um) 1.6
set flow(met4_pitch_um) 54.4
set flow(met4_offset_um) 13.6
set flow(met5_width_um) 3.2
set flow(met5_pitch_um) 40.8
set flow(met5_offset_um) 10.2

# scan
# Chains by clock, each from its scan input to its scan output port, with
# the flops of one clock shared out evenly over that clock's chains.
set flow(scan_chains) {
    {ctl_clk scan_in[0] scan_out[0]}
    {clk scan_in[1] scan_out[1]}
    {clk scan_in[2] scan_out[2]}
    {clk scan_in[3] scan_out[3]}
}
set flow(sync_inputs) {rst_n ctl_rst_n}
set flow(scan_band_um) 27.2
set flow(scan_out_buffer) sky130_fd_sc_hd__buf_2
set flow(scan_enable_fanout) 64

# placement
set flow(port_buffer) sky130_fd_sc_hd__buf_2
set flow(sram_pin_buffer) sky130_fd_sc_hd__buf_2
# Taps, the clock tree and repair add some 10 points after placement, and
# met1 to met4 stop routing near 70%.
set flow(max_placed_utilization) 0.62
set flow(signal_layers) met1-met4
set flow(clock_layers) met3-met4
set flow(place_density) 0.60
# Nets on the worst paths weigh up to ten times, where the placer's default
# left the top's port-0 paths across the array at -0.67 ns.
set flow(place_net_weight_max) 10
set flow(place_timing_nets_pct) 20
set flow(max_wire_length_um) 800
set flow(place_wns_floor_ns) -0.49
# The top's pins are the die's, so its port buffers stay where placement puts them.
set flow(input_buffer_reach_um) 0

# setup margins in ns
# Each stage's repair keeps the slack that the stages still ahead of it
# lose. A stage's budget is the largest loss on the 200 worst endpoints
# (make check-correlation) over three builds with the fitted RC table,
# rounded up to 50 ps: 0.555 from global route to extraction, 0.615 from the
# clock tree to global route and 1.316 from placement to the clock tree.
# synthesis aims this much below the period (see its script)
set flow(setup_margin,synthesis) 1.5
set flow(setup_margin,grt) 0.60
set flow(setup_margin,cts) [expr {$flow(setup_margin,grt) + 0.65}]
set flow(setup_margin,place) [expr {$flow(setup_margin,cts) + 1.35}]
# Setup repair on the extracted routes aims this high, because sign-off
# read the readback paths from clk to ctl_clk up to 0.38 ns worse than the
# flow's own extraction did.
set flow(setup_margin,routed) 0.40

# clock tree
# Registers on port paths must sit within 3% of the period or 500 ps of the
# mean arrival at a level with macros, 0.5 ns here. The tree's skew is held
# to 0.15 ns, well inside that, because the flat spread adds the lanes' own.
set flow(cts_max_skew_ns) 0.15
set flow(hold_margin_ns) 0.10
# Hold repair keeps this much setup slack. Without it the repair spent all
# the setup slack it found on padding, 3.3 ns of delay cells on the lane
# outputs to the pwm ports where 0.2 ns cured the miss, and the 0.2 ns that
# those paths lost from global route to extraction left them failing.
set flow(hold_setup_margin_ns) 0.40
# planned tree of clk
# A clkbuf_16 at the slow corner takes about 0.5 ns to drive 1 mm of clock
# wire and the next buffer, and shorter steps cost more per mm, so the plan
# repeats every 1,000 um. The farthest loads are the gated registers of the
# south-west and north-west channels, about 4.9 mm of wire from the pin by
# way of the hub. Their way counts 11 cells: the root, a trunk repeater and
# the hub (1.5 ns, shared by every load), then a branch driver, four
# repeaters, the region's node, the gate and a leaf. That gives an insertion
# of 5.5 ns, of which 4.0 ns is not shared between two regions. Placement is
# timed with this latency, and with the SDC's 5% derate on each side of the
# unshared part.
set flow(clock_plan) 1
set flow(clock_latency_ns) 5.5
set flow(clock_shared_ns) 1.5
set flow(clock_derate) 0.05
set flow(clock_repeater_um) 1000
# The strip is cut into bands of about 590 um, each with a region of its own.
set flow(clock_strip_taps) 4
set flow(clock_lane_tap_um) 15
# A gate whose registers spread over more than 1 mm (half the perimeter of
# their box) keeps the tree builder's tree, which is wire-balanced, and has
# a branch of its own.
set flow(clock_gate_span_um) 1000
# Sign-off holds the slew at register clock pins to 150 ps at the typical
# corner, about 0.24 ns at the slow one. Leaves of 20 registers cut as slices
# of a region reached 0.27 ns with their long wires, so a leaf drives up to
# 16 registers within an 80 um square. Cells above drive 8, and a gate 4.
set flow(clock_leaf_um) 80
set flow(clock_leaf_fanout) 16
set flow(clock_branch_fanout) 8
set flow(clock_gate_fanout) 4
# clock delayed to its synchronous partner, and the cells that delay it and
# balance the plan: clkbuf_2 in steps of 0.2 ns, and clkdlybuf4s25_2 (0.46 ns
# rising, 0.49 ns falling at the slow corner) where more than 0.47 ns is
# missing. Its drive of 2 leaves it less sensitive to its routed net than
# clkdlybuf4s25_1.
set flow(cts_balance) {ctl_clk clk}
# Routing adds about 0.17 ns on average to the planned units of clk at the
# slow corner (0.08 to 0.32 ns in run C2), and nothing to the delay chain and
# short tree of ctl_clk, so ctl_clk aims that much later.
set flow(cts_balance_route_ns) 0.17
set flow(cts_delay_cell) sky130_fd_sc_hd__clkbuf_2
set flow(cts_delay_step_ns) 0.20
set flow(cts_delay_cell_coarse) sky130_fd_sc_hd__clkdlybuf4s25_2
set flow(cts_delay_step_coarse_ns) 0.47
set flow(cts_delay_cells_max) 60
# Routing adds 0.28 to 0.69 ns to the plan's units, so they are balanced
# again on the global routes and on the extracted routes. Later rounds
# correct the cells of the ones before, whose own routes were not known when
# they were chosen.
set flow(clock_balance_rounds) 3
# Routed, a clkbuf_2 at a unit's input added 0.16 to 0.21 ns (0.175 on
# average) in run C4, against the 0.2 ns that the tree stage's estimate
# gives it. The coarse cell is taken at the same ratio.
set flow(route_delay_step_ns) 0.175
# The route stage aims at this quantile of its first round's units. Aimed at
# the latest one, it delayed 44 of 53 units by a routed cell after the
# global-route tables were written, and 13 of the top's worst endpoints ended
# over the correlation bound (0.408 ns, trial O4). At 0.75 it delayed 11 and
# the worst gap was 0.143 ns (trial O5), for a flat spread of clk of 0.447 ns
# at ss where the latest as aim gave 0.385 ns (trial O3).
set flow(route_balance_aim) 0.75
# With this set, the route stage balances the units and leaves once more on
# its own global routes before it takes its table of the worst endpoints
# there, and on the extracted routes brings each one back to where that
# table saw it, shifted by the median that extraction reads for all
# (write_clock_picture in flow/stage.tcl), instead of to the aim above.
# Aimed at one quantile, it moved 294 of 471 leaves after the table was
# taken, and 37 of the top's 200 worst endpoints ended more than 290 ps from
# their global-route slack, 36 of them observer inputs timed against the mean
# register arrival (build I14). Trial T17 and build I15 left one over
# (0.560 ns), with the flat spread of clk at 0.265 ns, but sign-off found one
# met3 hole under its minimum area (m3.7) in I15's top (run S-T19). The kit's
# technology LEF gives met3 and met4 no minimum hole area; the run-time copy
# that flow/setup.tcl writes does, so the detailed router now sees such a hole.
set flow(route_balance_to_grt) 1
set flow(route_delay_step_coarse_ns) 0.41
# The leaves of clk (buffers that drive registers, SRAM clock pins or a
# lane) are balanced after the units at both route stages: delay cells where
# a step or more is missing, then the clock buffer size of the leaf, and of
# its delay cell, nearest the aim. The units alone left the leaves of I3
# 0.469 ns apart at ss, and the clkbuf_16 leaves a unit's local tree is built
# of span 0.03 to 0.09 ns over the sizes within the clock slew limit. The aim
# is the 0.9 quantile of the first round's leaves, since a leaf can be
# delayed by steps but made faster only by little; the tolerance is about a
# third of the smallest change of size. With it the flat spread of clk went
# from 0.447 to 0.237 ns at ss in trial T3 (runs/clock-tree.rst).
set flow(leaf_balance_rounds) 3
set flow(leaf_balance_quantile,grt) 0.9
set flow(leaf_balance_tolerance_ns,grt) 0.02
set flow(leaf_balance_quantile,route) 0.9
set flow(leaf_balance_tolerance_ns,route) 0.02
# slew at the pins that a resized unit drives, as at the leaves
set flow(clock_slew_ns) 0.24
# Observer data shares each input register's data pin with the late load
# enable, so its hold delay goes in at the pins instead.
set flow(input_delay_ports) {obs_data*}
set flow(input_delay_cell) sky130_fd_sc_hd__dlygate4sd1_1
# ports that the functional SDC holds by case analysis, freed for hold repair
set flow(case_ports) {scan_en scan_mode}
# Shift mode has hold of its own on the reset pins, which the functional SDC
# leaves out.
set flow(hold_sdcs) {constraints/karun_mp3c.shift.sdc}

# clock spread across the levels
# Each level's tree keeps its own registers within cts_max_skew_ns, and the
# top balances a lane's clock pin against its registers with the lane's
# inside delay from its view. The two errors add across the levels, so the
# flat spread of a clock, from the top's registers and SRAM clock pins to the
# lanes' registers, is held to twice the tree's bound.
set flow(flat_max_skew_ns) [expr {2 * $flow(cts_max_skew_ns)}]

# global route
# Slew is repaired to 85% of its limit. A margin of 30% strung buf_2 chains
# along the long wires of the strip and the observer bus, which cost up to
# 1.2 ns of setup, and left as many pins over the limit after routing.
set flow(slew_margin_pct) 15
# On the extracted routes only the difference from sign-off's extraction
# is kept in hand. With 15% there the top's first round buffered 114 nets
# whose slews were within the limit, with chains of buf_2 and buf_4 that
# cost one path 2.1 ns and setup 0.54 ns, with no setup repair after it
# (build I12).
set flow(slew_margin_pct,routed) 5
# Sign-off read the load of an SRAM's dout0[20] at 28.84 fF against its
# 27.56 fF limit where the flow's extraction read 27.0 (run S-T16), so the
# rounds on the extracted routes keep 10% of each capacitance limit in hand.
set flow(cap_margin_pct,routed) 10
# Hold on the observer data is repaired on the global routes too, because
# the balance there moves the input register's clock after the tree stage
# (0.8 to 1.0 ns later in a trial, against 0.35 ns for the mean that the
# port budget follows, which left obs_data[85] 0.006 ns short of hold at the
# fast corner). The strobe's tree stays kept (see repair_hold). Kept from that
# repair before the input register was held at its pins, obs_data took 1.4 ns
# of delay cells on the estimate's long nets and lost setup.
set flow(hold_kept_ports,grt) {}
# Hold cells and antenna diodes came after the last limit repair and left 181
# pins over the slew limit at the slow corner, up to 5 ns on long nets, so
# the limits are repaired again after each. A wire length bound there
# strung buf_2 chains on long paths and cost 0.6 ns, so it stays at
# placement.
set flow(late_repair) 1
# Limit repairs on the global routes, and again on the extracted routes, stop
# after so many rounds or at the first round that finds no pin over. On the
# global routes the count went 101, 70, 18, 51, 27 and 30 over six rounds,
# because each incremental route moves nets that the last round repaired.
# Each round on the extracted routes costs about 20 s of routing.
set flow(grt_limit_rounds) 2
set flow(routed_limit_rounds) 6
set flow(layer_adjustment) {met1 0.45 met2 0.35 met3 0.20 met4 0.15}
# Long nets and far repeaters (review row K12). Signal nets whose pins span
# more than long_net_um keep to met3 and met4, where the detailed router laid
# the observer bus across the array although the global router had put spans
# of up to 780 um on met1 (build I8). A repeater that setup repair leaves
# more than repeater_straighten_um outside the box of its driver and loads is
# moved back into it.
set flow(long_net_um) 800
set flow(long_net_layers) met3-met4
set flow(repeater_straighten_um) 200
