# Loading of a saved stage at one or both corners, shared by the stages after placement

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
source $::env(SETUP_DIR)/setup.tcl
source $flow_dir/settings/$level.tcl
set_thread_count $::env(FLOW_THREADS)
set out $::env(FLOW_DIR)
set reports $out/reports
file mkdir $reports
set lane_views [file dirname $out]/mp3c_lane/views

# Options of the router's own come from its hooks, next to its call, and are
# empty for a router that has none.
set flow(mode_hold_options) {}
# A router that can hold given nets to a range of layers names that command
# here, to be called with the range and the nets.
set flow(net_layers_command) {}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

# Setup is repaired at the slow corner and hold at the fast one. The lane's
# views are written one corner a run, so each corner reads its own.
# With two corners in a session, the router's global-route estimate runs a met1
# stub from every pin to its gcell centre, which reads short nets up to 1.5
# times heavy and long ones light. Global-route timing is therefore done in
# sessions of one corner (see the route stage).
proc load_stage {odb {corners {slow fast}}} {
    global flow level lane_views
    set ::stage_corners $corners
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $::setup(lib,$corner)
        if {$level eq "karun_mp3c"} {
            read_liberty -corner $corner $::setup(sram_lib)
            read_liberty -corner $corner $lane_views/mp3c_lane_$corner.lib
        }
    }
    read_db $odb
    read_sdc $::env(FLOW_SDC)
    foreach corner $corners {
        layer_rc $corner
    }

    # as in placement: the scan twins stay free for sizing
    set dont_use {}
    foreach cell $::setup(dont_use) {
        if {![regexp {__s(e)?df} $cell]} {
            lappend dont_use $cell
        }
    }
    set_dont_use $dont_use
    set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
    set_placement_padding -masters [get_lib_cells */[lindex $::setup(tie) 0]] -left 1 -right 1
}

# The set-up's RC scripts name no corner, so each is read with its corner added.
proc layer_rc {corner} {
    rename set_layer_rc rc_set_layer_rc
    rename set_wire_rc rc_set_wire_rc
    proc set_layer_rc {args} "rc_set_layer_rc -corner $corner {*}\$args"
    proc set_wire_rc {args} "rc_set_wire_rc -corner $corner {*}\$args"
    source $::setup(rc,$corner)
    rename set_layer_rc {}
    rename set_wire_rc {}
    rename rc_set_layer_rc set_layer_rc
    rename rc_set_wire_rc set_wire_rc
}

# Budgets follow the tree once it stands, so the SDC is read again.
proc read_sdc_after_tree {} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# Hold is repaired with the case ports free, so that shift paths get their
# delay too. The functional SDC cuts hold from the reset pins, which the shift
# SDC times as data, so a level that names further SDCs in hold_sdcs is
# repaired in each of them as well, and the functional constraints are then
# read back and compared with what they were.
#
# Nets behind the ports in kept_ports are kept from hold repair, and so is
# the observer strobe's load-enable tree at every stage. The estimates before
# extraction put up to 1.1 ns of hold cells on that trunk, which the strobe's
# setup path could not spare, while the extracted routes held hold there by
# 0.3 ns without them.
proc repair_hold {{kept_ports {}}} {
    global flow
    set kept {}
    if {[info exists flow(observer_strobe)]} {
        lappend kept_ports $flow(observer_strobe)
    }
    if {[llength $kept_ports]} {
        set block [ord::get_db_block]
        foreach pin [get_fanout -from [get_ports $kept_ports] -flat] {
            if {[catch {get_full_name [get_nets -of_objects $pin]} name]} continue
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend kept $net
            }
        }
    }
    foreach port $flow(case_ports) {
        unset_case_analysis [get_ports $port]
    }
    repair_timing -hold -hold_margin $flow(hold_margin_ns) -setup_margin $flow(hold_setup_margin_ns)
    foreach port $flow(case_ports) {
        set_case_analysis 0 [get_ports $port]
    }
    if {![info exists flow(hold_sdcs)]} {
        release_nets $kept
        return
    }

    # A mode sees setup by its own constraints only, so its repair pads no
    # endpoint that meets hold. In shift mode the functional paths have 40 ns,
    # and padding the narrow ones there took the top's functional setup from
    # 0.41 to -0.29 ns.
    set before [sdc_text]
    foreach sdc $flow(hold_sdcs) {
        read_mode_sdc $sdc
        puts [format "hold in %s: worst %.3f ns before repair" [file tail $sdc] [sta::worst_slack -min]]
        repair_timing -hold -hold_margin $flow(hold_margin_ns) -setup_margin $flow(hold_setup_margin_ns) \
            {*}$flow(mode_hold_options)
        puts [format "hold in %s: worst %.3f ns after repair" [file tail $sdc] [sta::worst_slack -min]]
    }
    read_mode_sdc $::env(FLOW_SDC)
    puts [format "hold: functional setup wns %.3f ns after the other modes" [sta::worst_slack -max]]
    set after [sdc_text]
    if {$after ne $before} {
        set changed {}
        foreach line [split $after \n] {
            if {$line ni [split $before \n]} {
                lappend changed $line
            }
        }
        error "the functional constraints differ after the hold repair of other modes: [lrange $changed 0 4]"
    }
    release_nets $kept
}

proc release_nets {nets} {
    foreach net $nets {
        $net setDoNotTouch 0
    }
}

# Limits on the global routes. scan_en is freed here too, because the routes
# can take its slew over the limit while the case analysis hides it.
proc repair_limits {{cap_margin 0}} {
    global flow
    foreach port $flow(case_ports) {
        unset_case_analysis [get_ports $port]
    }
    repair_design -slew_margin $flow(slew_margin_pct) -cap_margin $cap_margin
    foreach port $flow(case_ports) {
        set_case_analysis 0 [get_ports $port]
    }
}

# Clocks go first, and their input and output delays with them. The reset
# pins' exceptions are the only ones that the modes do not share.
proc read_mode_sdc {path} {
    delete_clock [all_clocks]
    unset_path_exceptions -from [all_inputs]
    read_sdc $path
    set_propagated_clock [all_clocks]
}

proc sdc_text {} {
    set path [file join $::env(FLOW_DIR) mode_check.sdc]
    write_sdc $path
    set channel [open $path]
    set text [read $channel]
    close $channel
    file delete $path
    # The budgets' reference register is the one nearest the mean arrival,
    # which the repair's new cells can move by a few picoseconds.
    set text [regsub -all -- {-reference_pin (\[get_pins \{[^\}]*\}\]|\S+)} $text {-reference_pin mean}]
    return [join [lsearch -all -inline -not -regexp [split $text \n] {^#}] \n]
}

# buffer_ports passes over inputs under case analysis, and repair can take a
# port's buffer away again (ctl_rst_n), so every input that drives anything
# but a single buffer or inverter, antenna diodes aside, gets a buffer here.
# Inputs without loads are left alone.
proc buffer_inputs {cell} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach port [get_ports -filter "direction == input" *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set net [[$block findBTerm $name] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 0} continue
        if {[llength $loads] == 1} {
            set load_cell [lindex [get_lib_cells -quiet */[[[[lindex $loads 0] getInst] getMaster] getName]] 0]
            if {$load_cell ne "" && ([get_property $load_cell is_buffer] || [get_property $load_cell is_inverter])} continue
        }
        set base [regsub -all {[^A-Za-z0-9_]} $name _]
        insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name input_$base -net_name ${base}_buffered
        puts "$name gets a port buffer"
    }
}

# setup slack of every endpoint at the slow corner
proc write_endpoint_slacks {path} {
    set rows {}
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || abs($slack) > 1e6} continue
        lappend rows [list [get_full_name $pin] $slack]
    }
    set channel [open $path w]
    puts $channel "endpoint\tslack_ns"
    foreach row [lsort -real -index 1 $rows] {
        puts $channel [format "%s\t%.4f" {*}$row]
    }
    close $channel
}

# endpoint and slack of each row of such a table
proc read_slacks {path} {
    set slacks {}
    set channel [open $path]
    gets $channel
    while {[gets $channel line] >= 0} {
        dict set slacks {*}[split $line \t]
    }
    close $channel
    return $slacks
}
# one line of figures for the stage's summary
proc stage_summary {path stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    # hold only where the fast corner is loaded
    set hold ""
    if {"fast" in $::stage_corners} {
        set hold [format ", hold wns %.3f ns" [sta::worst_slack -min]]
    }
    set channel [open $path a]
    puts $channel [format "%s: setup wns %.3f ns, tns %.3f ns%s, cells %.0f um2, utilization %.1f%%" \
        $stage [sta::worst_slack -max] [sta::total_negative_slack -max] $hold \
        $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    close $channel
}

# mean latency of a clock's registers, macros aside, at the slow corner
proc mean_register_latency {clock} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        set time [get_property $pin arrival_max_rise]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return 0.0
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Latency at the slow corner of each clock's registers, and of the macros' clock
# pins against them. A lane adds its own tree, from its Liberty view.
proc write_clock_latency {path} {
    global level lane_views
    set lane_tree 0.0
    if {$level eq "karun_mp3c"} {
        set channel [open $lane_views/mp3c_lane_slow.lib]
        set text [read $channel]
        close $channel
        set at [string first max_clock_tree_path $text]
        if {$at >= 0 && [regexp -start $at {values\("([^"]+)"\)} $text -> values]} {
            set values [split $values ,]
            set lane_tree [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    set macro_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[regexp {^clk} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend macro_pins [list [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]]
            }
        }
    }
    set channel [open $path w]
    foreach clock [all_clocks] {
        set times {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[get_property [$pin instance] is_macro]} continue
            set time [get_property $pin arrival_max_rise]
            if {$time ne ""} {
                lappend times $time
            }
        }
        if {![llength $times]} continue
        set mean [mean_register_latency $clock]
        puts $channel [format "%s: %d register pins, latency mean %.3f ns, min %.3f, max %.3f" \
            [get_name $clock] [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        foreach entry [lsort -index 0 $macro_pins] {
            lassign $entry name master
            set pin [get_pins $name]
            if {[lsearch -exact [get_name [get_property $pin clocks]] [get_name $clock]] < 0} continue
            set time [get_property $pin arrival_max_rise]
            set inside [expr {$master eq "mp3c_lane" ? $lane_tree : 0.0}]
            puts $channel [format "  %s: pin %.3f ns, inside %.3f, total %.3f, %+.3f from the mean" \
                $name $time $inside [expr {$time + $inside}] [expr {$time + $inside - $mean}]]
        }
    }
    close $channel
}

# units of a planned clock tree
proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        lappend loads $iterm
    }
    return $loads
}

# Nets that the flow inserts into a clock come out as signal nets, which
# estimates price on the signal layers and the router routes as signals. The
# plan's branches were estimated about 12% slower per mm than extracted that
# way, so every net from a clock port through buffers and gates is marked a
# clock net.
proc mark_clock_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            lappend nets [[$block findBTerm [get_full_name $port]] getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        $net setSigType CLOCK
        foreach iterm [clock_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set cell [lindex [get_lib_cells -quiet */$master] 0]
            if {$cell eq "" || !([get_property $cell is_buffer] || $master in $::setup(clock_gate))} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}

# the registers, SRAM and lane clock pins below a pin, through the tree's
# buffers, gates and delay cells
proc clock_sinks {pin} {
    set block [ord::get_db_block]
    set passed [concat $::setup(clock_buffers) $::setup(clock_gate) $::flow(cts_delay_cell) $::flow(cts_delay_cell_coarse)]
    set sinks {}
    set inst [$block findInst [file dirname $pin]]
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [clock_loads [$output getNet]] {
            if {[[[$iterm getInst] getMaster] getName] in $passed} {
                lappend sinks {*}[clock_sinks [pin_name $iterm]]
            } else {
                lappend sinks [pin_name $iterm]
            }
        }
    }
    return $sinks
}

# A lane's own tree at the slew that reaches its clock pin, from its slow view:
# midway between its shortest and longest path. The lane's registers lie
# between the two, about evenly (I3: 0.184 ns apart in the view, median of
# the flat arrivals 0.002 ns from the middle), and the flat spread is judged
# on every register. The longest path alone, as taken before, left the lanes
# 0.09 ns early against the top's registers. The view's paths are nominal,
# and the top's late arrivals that they are added to carry the SDC's late
# derate, so the middle takes it too; without it the lanes came out 0.11 ns
# late in the flat arrivals, which are judged halfway between early and late.
proc lane_tree {slew} {
    global lane_views lane_slews lane_trees
    if {![info exists lane_trees]} {
        set channel [open $lane_views/mp3c_lane_slow.lib]
        set view [read $channel]
        close $channel
        regexp {lu_table_template\(template_2\)[^\}]*index_1\("([^"]+)"\)} $view -> lane_slews
        foreach kind {min max} {
            set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(template_2\)\s*\{\s*values\("([^"]+)"\)}]
            if {![regexp $pattern $view -> values]} {
                error "lane view: no ${kind}_clock_tree_path table"
            }
            lappend lane_trees [split $values ,]
        }
    }
    set slews [split $lane_slews ,]
    for {set index 1} {$index < [llength $slews] - 1} {incr index} {
        if {$slew < [lindex $slews $index]} break
    }
    lassign [lrange $slews [expr {$index - 1}] $index] s0 s1
    set middle 0.0
    foreach trees $lane_trees {
        lassign [lrange $trees [expr {$index - 1}] $index] t0 t1
        set middle [expr {$middle + ($t0 + ($t1 - $t0) * ($slew - $s0) / ($s1 - $s0)) / 2}]
    }
    expr {$middle * (1 + $::flow(clock_derate))}
}

# mean latency at the slow corner of a unit's sinks, a lane's own tree included
proc unit_latency {sinks} {
    set times {}
    foreach name $sinks {
        set pin [get_pins $name]
        set time [get_property $pin arrival_max_rise]
        if {$time eq ""} continue
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::flow(lane_master)} {
            set time [expr {$time + [lane_tree [get_property $pin slew_max_rise]]}]
        }
        lappend times $time
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Balance of the plan's units on routes, shared by the global-route and route
# stages. A unit that is early against the aim gets delay cells at its input
# (coarse ones while more than a coarse step is missing, then fine ones to
# within half a fine step), or its own buffer or gate one size smaller where
# that comes closer. A clock that follows another is aimed at its
# partner's mean. The aim is a quantile of the first round's units (the
# latest at 1.0) and stays there, because a unit that a cell takes past it
# would otherwise raise it round after round.
proc delay_cells {gap step coarse_step} {
    global flow
    set cells {}
    while {$gap > $coarse_step} {
        lappend cells $flow(cts_delay_cell_coarse)
        set gap [expr {$gap - $coarse_step}]
    }
    for {} {$gap > $step / 2} {set gap [expr {$gap - $step}]} {
        lappend cells $flow(cts_delay_cell)
    }
    return $cells
}

proc cells_delay {cells step coarse_step} {
    global flow
    set delay 0.0
    foreach cell $cells {
        set delay [expr {$delay + ($cell eq $flow(cts_delay_cell) ? $step : $coarse_step)}]
    }
    return $delay
}

proc delay_pin {pin cells name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set place [lmap value [[$block findInst [file dirname $pin]] getLocation] {expr {double($value) / $dbu}}]
    set names {}
    foreach cell $cells {
        set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -buffer_name $name -net_name $name \
            -location $place]
        if {[catch {$buffer getName} inserted]} {
            set inserted [get_full_name $buffer]
        }
        lappend names $inserted
    }
    return $names
}

# Takes out delay cells that delay_pin put in. An empty or unknown name would
# make the router take out every buffer, so each is checked first.
proc remove_delay_cells {names} {
    foreach name $names {
        if {$name eq "" || [llength [get_cells -quiet $name]] != 1} {
            error "remove_delay_cells: no single cell named '$name'"
        }
        remove_buffers $name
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

# the plan's units, from the tree stage's table, with their sinks
proc plan_units {path} {
    set unit_sinks {}
    set channel [open $path]
    gets $channel
    while {[gets $channel line] >= 0} {
        set unit [lindex [split $line \t] 0]
        dict set unit_sinks $unit [clock_sinks $unit]
    }
    close $channel
    return $unit_sinks
}

# One round on the parasitics that the caller has loaded, inside the caller's
# incremental route. Returns the number of units resized or delayed.
proc balance_round {unit_sinks target_name table round step coarse_step stage {aim 1.0} {picture {}} {offset_name ""}} {
    global flow
    upvar 1 $target_name target
    set block [ord::get_db_block]
    set latencies [dict map {unit sinks} $unit_sinks {unit_latency $sinks}]
    if {$target eq ""} {
        set sorted [lsort -real [dict values $latencies]]
        set target [lindex $sorted [expr {round($aim * ([llength $sorted] - 1))}]]
    }
    if {[dict size $picture]} {
        upvar 1 $offset_name offset
        if {$offset eq ""} {
            set offset [picture_offset $latencies $picture]
            puts [format "%s: clk units read %.3f ns against the global-route picture (median)" $stage $offset]
        }
    }
    set low [tcl::mathfunc::min {*}[dict values $latencies]]
    set high [tcl::mathfunc::max {*}[dict values $latencies]]
    set edits {}
    set resized 0
    dict for {unit latency} $latencies {
        set unit_target $target
        if {[dict size $picture] && [dict exists $picture $unit]} {
            set unit_target [expr {[dict get $picture $unit] + $offset}]
        }
        set cells [delay_cells [expr {$unit_target - $latency}] $step $coarse_step]
        set miss [expr {abs($unit_target - $latency - [cells_delay $cells $step $coarse_step])}]
        set smaller [smaller_size $unit]
        set size ""
        if {$unit_target - $latency > 0 && $miss > $step / 4 && $smaller ne ""} {
            set inst [get_cells [file dirname $unit]]
            set master [get_property $inst ref_name]
            replace_cell $inst [lindex [get_lib_cells */$smaller] 0]
            set slower [unit_latency [dict get $unit_sinks $unit]]
            set slower_cells [delay_cells [expr {$unit_target - $slower}] $step $coarse_step]
            set slower_miss [expr {abs($unit_target - $slower - [cells_delay $slower_cells $step $coarse_step])}]
            if {$slower_miss < $miss && $slower <= $unit_target + $step / 4
                    && [output_slew $unit] <= $flow(clock_slew_ns)} {
                set cells $slower_cells
                set size $smaller
                incr resized
            } else {
                replace_cell $inst [lindex [get_lib_cells */$master] 0]
            }
        }
        puts $table [format "%d\t%s\t%.3f\t%.3f\t%s\t%d" $round $unit $latency $unit_target $size [llength $cells]]
        if {[llength $cells]} {
            dict set edits $unit $cells
        }
    }
    foreach {clock reference} $flow(cts_balance) {
        set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
        set root [pin_name [lindex [clock_loads [[$block findBTerm $port] getNet]] 0]]
        # Rounded down, since its leaves are brought to the aim afterwards
        # and a leaf can be delayed but hardly made faster.
        set gap [expr {[mean_register_latency $reference] - [mean_register_latency $clock]}]
        set cells [delay_cells [expr {$gap - $step / 2}] $step $coarse_step]
        puts $table [format "%d\t%s\t%.3f\t%.3f\t\t%d" $round $clock [expr {-$gap}] 0.0 [llength $cells]]
        if {[llength $cells]} {
            dict set edits $root $cells
        }
    }
    puts [format "%s: clk units %.3f to %.3f ns, %d resized and %d pins to delay in round %d" \
        $stage $low $high $resized [dict size $edits] $round]
    dict for {pin cells} $edits {
        delay_pin $pin $cells clock_${stage}_balance
    }
    expr {$resized + [dict size $edits]}
}

# Balance of the tree's leaves, after the units. The plan's units are
# balanced on their means, but inside a unit the leaves (the buffers that
# drive registers, SRAM clock pins and lanes) came out 0.44 ns apart in I3
# already at the tree stage, and detailed routing moved each by 0.060 ns
# (sd) against the global-route estimate. The leaves of clk, and of the
# clocks that follow it, are brought to one aim. A leaf that lies further
# than the tolerance from it, or whose loads' slew is over the clock slew of
# the settings, takes the clock buffer size nearest the aim within that
# slew, its own and that of each driver above it that drives its way alone
# (a lane's branch, a delay cell of an earlier round). A lane's pin keeps
# the slew it has. A leaf sized to that slew on the global routes read
# 0.272 ns once extracted, and sign-off 157.6 ps at tt against 150 ps (run
# S-T7), so the route stage resizes a leaf found over it on the extracted
# routes too. Where that leaves it early by more
# than twice the tolerance, delay cells go in at its input, a step each, and
# the sizes are chosen again; the cells stay only where they come nearer.
# A late leaf behind a delay cell of an earlier round loses the cell on the
# same terms. Every choice is judged on the timing of the parasitics
# loaded, one leaf at a time. The aim is a quantile of the first round's
# leaves, and no earlier than the latest lane, and stays there.
proc clk_leaves {} {
    set block [ord::get_db_block]
    set passed [concat $::setup(clock_buffers) $::setup(clock_gate) $::flow(cts_delay_cell) $::flow(cts_delay_cell_coarse)]
    set leaves {}
    set nets [list [[$block findBTerm clk] getNet]]
    foreach {clock reference} $::flow(cts_balance) {
        if {$reference eq "clk"} {
            foreach port [get_property [get_clocks $clock] sources] {
                lappend nets [[$block findBTerm [get_full_name $port]] getNet]
            }
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [clock_loads $net] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ni $passed} continue
            set output [$inst findITerm [expr {[[$inst getMaster] getName] in $::setup(clock_gate) ? "GCLK" : "X"}]]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set inner 0
            foreach load [clock_loads [$output getNet]] {
                if {[[[$load getInst] getMaster] getName] in $passed} {
                    set inner 1
                }
            }
            if {!$inner && [[$inst getMaster] getName] in $::setup(clock_buffers)} {
                lappend leaves $inst
            }
            lappend nets [$output getNet]
        }
    }
    return $leaves
}

proc lane_leaf {inst} {
    foreach iterm [clock_loads [[$inst findITerm X] getNet]] {
        if {[[[$iterm getInst] getMaster] getName] eq $::flow(lane_master)} {
            return 1
        }
    }
    return 0
}

# mean latency of a leaf's loads and the largest slew among them
proc leaf_latency {inst} {
    set times {}
    set slew 0.0
    foreach iterm [clock_loads [[$inst findITerm X] getNet]] {
        set pin [get_pins [pin_name $iterm]]
        set time [get_property $pin arrival_max_rise]
        if {$time eq ""} continue
        set pin_slew [get_property $pin slew_max_rise]
        if {[[[$iterm getInst] getMaster] getName] eq $::flow(lane_master)} {
            set time [expr {$time + [lane_tree $pin_slew]}]
        }
        lappend times $time
        set slew [expr {max($slew, $pin_slew)}]
    }
    if {![llength $times]} {
        return {}
    }
    list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $slew
}

# The clock buffer sizes that bring a leaf nearest the aim within the slew
# limit: the leaf's own and, where a delay cell of an earlier round drives it,
# that cell's. Both are left at their best, and the leaf's latency then is
# returned with the leaf's size.
proc size_for_aim {inst aim leaf} {
    global flow
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [leaf_latency $leaf] time slew
    set leaf_limit $flow(clock_slew_ns)
    if {[lane_leaf $leaf]} {
        set leaf_limit [expr {max($leaf_limit, $slew)}]
    }
    set own_limit [expr {max($flow(clock_slew_ns), [driven_slew $inst])}]
    set choices [list [list $master $time $slew [driven_slew $inst]]]
    foreach size $::setup(clock_buffers) {
        if {$size eq $master} continue
        replace_cell [get_cells $name] [lindex [get_lib_cells */$size] 0]
        lassign [leaf_latency $leaf] time slew
        lappend choices [list $size $time $slew [driven_slew $inst]]
    }
    # the nearest within the limits, the present size unless another is
    # nearer by 5 ps; with none within them, the one of least slew
    set best ""
    foreach choice $choices {
        lassign $choice size time slew own
        if {$slew > $leaf_limit || $own > $own_limit} continue
        if {$best eq "" || abs($aim - $time) < abs($aim - [lindex $best 1]) - 0.005} {
            set best $choice
        }
    }
    if {$best eq ""} {
        set best [lindex [lsort -real -index 2 $choices] 0]
    }
    lassign $best best_master best_time
    if {[[$inst getMaster] getName] ne $best_master} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$best_master] 0]
    }
    list $best_time $best_master
}

proc driven_slew {inst} {
    set slew 0.0
    foreach iterm [clock_loads [[$inst findITerm X] getNet]] {
        set slew [expr {max($slew, [get_property [get_pins [pin_name $iterm]] slew_max_rise])}]
    }
    return $slew
}

proc leaf_driver {inst} {
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# A leaf's own driver, and the ones above it, are sized too while each
# drives that one way alone (a lane's branch, or a delay cell of an earlier
# round), from the top down. Gates and the plan's shared buffers are left.
proc best_leaf_size {inst aim} {
    set chain {}
    set driver [leaf_driver $inst]
    while {$driver ne "NULL" && [[$driver getMaster] getName] in $::setup(clock_buffers)
            && [llength [clock_loads [[$driver findITerm X] getNet]]] == 1} {
        set chain [linsert $chain 0 $driver]
        set driver [leaf_driver $driver]
    }
    foreach driver $chain {
        size_for_aim $driver $aim $inst
    }
    size_for_aim $inst $aim $inst
}

proc balance_leaves {aim_name table round step quantile tolerance stage {picture {}} {offset_name ""}} {
    global flow
    upvar 1 $aim_name aim
    set leaves {}
    set slews {}
    foreach inst [clk_leaves] {
        set latency [leaf_latency $inst]
        if {[llength $latency]} {
            dict set leaves $inst [lindex $latency 0]
            dict set slews $inst [lindex $latency 1]
        }
    }
    set sorted [lsort -real [dict values $leaves]]
    if {$aim eq ""} {
        set aim [lindex $sorted [expr {round($quantile * ([llength $sorted] - 1))}]]
        # A lane holds a fifth of the registers and can hardly be made
        # faster, so the aim is no earlier than the latest lane.
        dict for {inst latency} $leaves {
            if {[lane_leaf $inst]} {
                set aim [expr {max($aim, $latency)}]
            }
        }
    }
    if {[dict size $picture]} {
        upvar 1 $offset_name offset
        if {$offset eq ""} {
            set named {}
            dict for {inst latency} $leaves {
                dict set named [$inst getName] $latency
            }
            set offset [picture_offset $named $picture]
            puts [format "%s: clk leaves read %.3f ns against the global-route picture (median)" $stage $offset]
        }
    }
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set changed 0
    set delayed_cells 0
    dict for {inst latency} $leaves {
        set leaf_aim $aim
        if {[dict size $picture] && [dict exists $picture [$inst getName]]} {
            set leaf_aim [expr {[dict get $picture [$inst getName]] + $offset}]
        }
        if {abs($leaf_aim - $latency) <= $tolerance
                && ([dict get $slews $inst] <= $flow(clock_slew_ns) || [lane_leaf $inst])} continue
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        lassign [best_leaf_size $inst $leaf_aim] best best_master
        set cells {}
        if {$leaf_aim - $best > 2 * $tolerance} {
            set count [expr {max(1, int(round(($leaf_aim - $latency) / $step)))}]
            set names [delay_pin $name/A [lrepeat $count $flow(cts_delay_cell)] clock_${stage}_leaf]
            lassign [best_leaf_size $inst $leaf_aim] delayed delayed_master
            if {abs($leaf_aim - $delayed) < abs($leaf_aim - $best)} {
                set best $delayed
                set best_master $delayed_master
                set cells $names
            } else {
                remove_delay_cells $names
            }
        }
        # A leaf that a delay cell of an earlier round has made late loses
        # the cell where that comes nearer the aim.
        set removed 0
        set driver [leaf_driver $inst]
        if {$best - $leaf_aim > $tolerance && $driver ne "NULL" && [string match clock_*_leaf* [$driver getName]]
                && [llength [clock_loads [[$driver findITerm X] getNet]]] == 1} {
            if {[[$inst getMaster] getName] ne $best_master} {
                replace_cell [get_cells $name] [lindex [get_lib_cells */$best_master] 0]
            }
            set driver_master [[$driver getMaster] getName]
            remove_delay_cells [list [$driver getName]]
            lassign [best_leaf_size $inst $leaf_aim] shorter shorter_master
            if {abs($leaf_aim - $shorter) < abs($leaf_aim - $best)} {
                set best $shorter
                set best_master $shorter_master
                set removed 1
            } else {
                delay_pin $name/A [list $driver_master] clock_${stage}_leaf
                lassign [best_leaf_size $inst $leaf_aim] best best_master
            }
        }
        if {[[$inst getMaster] getName] ne $best_master} {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$best_master] 0]
        }
        puts $table [format "%d\t%s\t%.3f\t%.3f\t%s\t%d\t%.3f" $round $name $latency $leaf_aim \
            [expr {$best_master eq $master ? "" : $best_master}] [expr {[llength $cells] - $removed}] $best]
        if {$best_master ne $master || [llength $cells] || $removed} {
            incr changed
            incr delayed_cells [llength $cells]
        }
    }
    puts [format "%s: clk leaves %.3f to %.3f ns against %.3f, %d changed, %d delay cells in round %d" \
        $stage $low $high $aim $changed $delayed_cells $round]
    return $changed
}

# Balance of the plan's units, then of the leaves (see balance_leaves), on
# the global routes that the caller has made and estimated, each round
# inside an incremental route. A delay cell is taken at the tree stage's
# estimate of it. Cells are named after the stage given.
proc balance_on_global_routes {unit_sinks stage unit_path leaf_path} {
    global flow reports
    set table [open $unit_path w]
    puts $table "round\tunit\tlatency_ns\ttarget_ns\tresized\tcells"
    set target ""
    for {set round 1} {$round <= $flow(clock_balance_rounds)} {incr round} {
        global_route -start_incremental
        set changes [balance_round $unit_sinks target $table $round \
            $flow(cts_delay_step_ns) $flow(cts_delay_step_coarse_ns) $stage]
        mark_clock_nets
        detailed_placement
        check_placement -verbose
        global_route -end_incremental -congestion_report_file $reports/6_grt_congestion.rpt
        estimate_parasitics -global_routing
        if {!$changes} break
    }
    close $table

    set table [open $leaf_path w]
    puts $table "round\tleaf\tlatency_ns\taim_ns\tresized\tcells\tlatency_after_ns"
    set aim ""
    for {set round 1} {$round <= $flow(leaf_balance_rounds)} {incr round} {
        global_route -start_incremental
        set changes [balance_leaves aim $table $round $flow(route_delay_step_ns) \
            $flow(leaf_balance_quantile,grt) $flow(leaf_balance_tolerance_ns,grt) $stage]
        mark_clock_nets
        detailed_placement
        check_placement -verbose
        global_route -end_incremental -congestion_report_file $reports/6_grt_congestion.rpt
        estimate_parasitics -global_routing
        if {!$changes} break
    }
    close $table
}

# The clock as the global-route tables see it. The route stage takes its
# table of the worst endpoints on the global routes with each unit and leaf
# where the balance put them on the estimate, and extraction reads each one
# earlier by a different amount (build I14: the leaves 0.135 ns on average,
# sd 0.039 ns; the observer registers' leaves at the far end of the trunk
# 0.32 ns). Aimed again at one quantile of the extracted leaves, the route
# stage's balance reordered them after the table was taken, and the
# observer inputs' slack moved by 0.33 ns against their reference register
# at the mean arrival. Where the settings ask for it, the route stage
# therefore brings each unit and leaf back to this picture, shifted by the
# median that extraction reads for all of them. The table holds each plan
# unit's and each leaf's latency on the estimate.
proc write_clock_picture {path unit_sinks} {
    set channel [open $path w]
    puts $channel "kind\tname\tlatency_ns"
    dict for {unit sinks} $unit_sinks {
        puts $channel [format "unit\t%s\t%.4f" $unit [unit_latency $sinks]]
    }
    foreach inst [clk_leaves] {
        set latency [leaf_latency $inst]
        if {[llength $latency]} {
            puts $channel [format "leaf\t%s\t%.4f" [$inst getName] [lindex $latency 0]]
        }
    }
    close $channel
}

proc read_clock_picture {path kind} {
    if {![file exists $path]} {
        error "stage: the global-route stage's clock picture $path is missing"
    }
    set picture {}
    set channel [open $path]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] row_kind name latency
        if {$row_kind eq $kind} {
            dict set picture $name $latency
        }
    }
    close $channel
    if {![dict size $picture]} {
        error "stage: no $kind in the clock picture $path"
    }
    return $picture
}

# Median of latency less picture over the names found in both. Fewer than
# half of the picture's names found on the routes stops the stage.
proc picture_offset {latencies picture} {
    set gaps {}
    dict for {name latency} $latencies {
        if {[dict exists $picture $name]} {
            lappend gaps [expr {$latency - [dict get $picture $name]}]
        }
    }
    if {2 * [llength $gaps] < [dict size $picture]} {
        error "stage: [llength $gaps] of [dict size $picture] clocks of the global-route picture found on the routes"
    }
    set gaps [lsort -real $gaps]
    lindex $gaps [expr {[llength $gaps] / 2}]
}

# Half perimeter in um of the box of a net's pins and ports.
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}
}

# Long signal nets keep to the upper signal layers. The global router put
# long spans of the observer bus across the array on met1, which the detailed
# router then laid on met3 for its timing, so the global-route estimate read
# those spans slow (0.93 ns on one path in build I8). A length of 0 promotes
# none; a length without a router command to hold nets to layers stops the
# stage.
proc promote_long_nets {} {
    global flow
    if {$flow(long_net_um) <= 0} {
        return 0
    }
    if {![llength $flow(net_layers_command)]} {
        error "stage: long_net_um is $flow(long_net_um) um, and the router's hooks name no command that holds nets to layers"
    }
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        if {[net_span $net] > $flow(long_net_um)} {
            lappend names [$net getName]
        }
    }
    if {[llength $names]} {
        {*}$flow(net_layers_command) $flow(long_net_layers) [get_nets $names]
    }
    puts [format "stage: %d nets over %.0f um keep to %s" [llength $names] $flow(long_net_um) $flow(long_net_layers)]
    return [llength $names]
}

# Setup repair can leave a repeater far beyond the box of its driver and its
# loads: in build I8 the tree stage's repair left the branch of
# u_obs_in.sample[176] behind an inverter at the array's west edge, fed from
# 2,027 um east of it and feeding a register further east still, a turn of
# 2,041 um out and back. Each buffer or inverter that stands more than the
# given distance outside that box is moved to the nearest point of it, and
# legalization follows in the stage. A distance of 0 moves none.
proc straighten_repeaters {limit_um} {
    if {$limit_um <= 0} {
        return 0
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$limit_um * $dbu}]
    set moved 0
    set far 0.0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [$inst isDoNotTouch]} continue
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
        set input ""
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            } elseif {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $output eq "" || $input eq "NULL" || $output eq "NULL"} continue
        if {[$input getSigType] ne "SIGNAL" || [$output getSigType] ne "SIGNAL"} continue
        set xs {}
        set ys {}
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set box [$iterm getBBox]
                lappend xs [$box xCenter]
                lappend ys [$box yCenter]
            }
        }
        foreach bterm [$input getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                lappend xs [$box xCenter]
                lappend ys [$box yCenter]
            }
        }
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getInst] eq $inst} continue
            set box [$iterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        foreach bterm [$output getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                lappend xs [$box xCenter]
                lappend ys [$box yCenter]
            }
        }
        if {[llength $xs] < 2} continue
        set box [$inst getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        set x0 [tcl::mathfunc::min {*}$xs]
        set x1 [tcl::mathfunc::max {*}$xs]
        set y0 [tcl::mathfunc::min {*}$ys]
        set y1 [tcl::mathfunc::max {*}$ys]
        set nx [expr {min(max($x, $x0), $x1)}]
        set ny [expr {min(max($y, $y0), $y1)}]
        set outside [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$outside <= $limit} continue
        lassign [$inst getLocation] lx ly
        $inst setLocation [expr {$lx + $nx - $x}] [expr {$ly + $ny - $y}]
        incr moved
        set far [expr {max($far, $outside / double($dbu))}]
    }
    puts [format "stage: %d repeaters moved back to their driver and loads, the farthest %.0f um out" $moved $far]
    return $moved
}
