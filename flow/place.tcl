# Placement of either level

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
source $::env(SETUP_DIR)/setup.tcl
source $flow_dir/settings/$level.tcl
set_thread_count $::env(FLOW_THREADS)
set out $::env(FLOW_DIR)
set reports $out/reports
file mkdir $reports

# design
read_liberty $::setup(lib,slow)
if {$level eq "karun_mp3c"} {
    read_liberty $::setup(sram_lib)
    read_liberty [file dirname $out]/mp3c_lane/views/mp3c_lane_slow.lib
}
read_db $out/3_pdn.odb
read_sdc $::env(FLOW_SDC)
source $::setup(rc)

# clock latency
# Placement times every register as late as the planned tree will clock it,
# with the SDC's derate on the part of the tree that two registers do not
# share. The timer puts a lane's clock pin earlier by the lane's own tree,
# from its view.
set unshared [expr {$flow(clock_latency_ns) - $flow(clock_shared_ns)}]
set_clock_latency -max [expr {$flow(clock_latency_ns) + $flow(clock_derate) * $unshared}] [all_clocks]
set_clock_latency -min [expr {$flow(clock_latency_ns) - $flow(clock_derate) * $unshared}] [all_clocks]

# The scan twins stay usable here, because the swap has already placed them
# and repair must be free to size them.
set dont_use {}
foreach cell $::setup(dont_use) {
    if {![regexp {__s(e)?df} $cell]} {
        lappend dont_use $cell
    }
}
set_dont_use $dont_use
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

# Ports get a buffer each, so the views of the lane and the top's pins see
# one known cell.
buffer_ports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# observer input register
# The registers that take the observer data, and every cell between the
# strobe pin and them, are held in the west channel beside the observer pins.
# Placed by timing, they spread over 1.4 by 1.7 mm of channels, and the
# strobe's load-enable tree moved by 0.3 ns with the routing of the rest of
# the top. The shadow registers of the configuration, loaded by the same
# strobe, take their data from the strip and stay free: held here as well,
# they pulled the control registers across the array.
if {[info exists flow(observer_strobe)]} {
    set strobe [get_ports $flow(observer_strobe)]
    set data_ports [lsearch -all -inline -not -exact [get_ports $flow(pins,left)] $strobe]
    set strobe_ends [lmap pin [get_fanout -from $strobe -flat -endpoints_only] {get_full_name $pin}]
    set data_pins {}
    foreach pin [get_fanout -from $data_ports -flat -endpoints_only] {
        if {[get_full_name $pin] in $strobe_ends} {
            lappend data_pins $pin
        }
    }
    set strobe_cells [lmap cell [get_fanout -from $strobe -flat -only_cells] {get_full_name $cell}]
    set held {}
    foreach cell [get_fanin -to $data_pins -flat -only_cells] {
        set name [get_full_name $cell]
        if {$name ne "" && $name in $strobe_cells} {
            lappend held [$block findInst $name]
        }
    }

    # The region runs up the west channel from the lowest observer pin to the
    # highest, so that each register stands by its data pin and its output
    # leaves through the channel that the pin faces. Held at the strobe pin
    # alone, all outputs took the write channel, which then needed 670 tracks
    # where it has 428. The detailed placer keeps every other cell out of the
    # rows that a region covers, so the region stops short of the column of
    # SRAM input buffers beside the first SRAM column.
    set core [$block getCoreArea]
    set low [$core yMax]
    set high [$core yMin]
    foreach port [get_ports $flow(pins,left)] {
        set box [[$block findBTerm [get_full_name $port]] getBBox]
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
    }
    set row [expr {round($flow(row_height_um) * $dbu)}]
    set low [expr {max([$core yMin], [$core yMin] + ($low - [$core yMin]) / $row * $row)}]
    set high [expr {min([$core yMax], [$core yMin] + (($high - [$core yMin]) / $row + 1) * $row)}]
    set east [$core xMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::setup(sram)} {
            set east [expr {min($east, [[$inst getBBox] xMin])}]
        }
    }
    set east [expr {$east - 2 * round(($flow(sram_halo_um) + $flow(row_height_um)) * $dbu)}]
    set region [odb::dbRegion_create $block observer_input]
    odb::dbBox_create $region [$core xMin] $low $east $high
    set group [odb::dbGroup_create $region observer_input]
    foreach inst $held {
        $group addInst $inst
    }
    puts [format "place: %d cells of the observer input register held in x %.2f to %.2f, y %.2f to %.2f um" \
        [llength $held] [expr {double([$core xMin]) / $dbu}] [expr {double($east) / $dbu}] \
        [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]

    # The shadow registers' load enable gets a branch of its own for each
    # polarity. Synthesis hangs their selects on every inverter of the held
    # enable tree, so the tree's nets ran from the west channel to the shadow
    # registers beside the control registers and back, and the repairs strung
    # them into a path that crossed the array three times (4.7 mm of met3 from
    # the strobe to shadow_freeze[12] in build I2). Each branch takes one net
    # of its polarity from the tree and carries every shadow select of that
    # polarity, so the array is crossed once.
    if {[info exists flow(observer_shadow_registers)]} {
        set held_names {}
        foreach inst $held {
            dict set held_names [$inst getName] 1
        }
        # the held tree's inverters and buffers: each net gets its tree and
        # its parity against the net that the tree's first cell reads
        set chains {}
        foreach inst $held {
            if {![regexp {__(clk)?(inv|buf)_} [[$inst getMaster] getName] -> - kind]} continue
            set in_net NULL
            set out_net NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set out_net [$iterm getNet]
                } elseif {[$iterm isInputSignal]} {
                    set in_net [$iterm getNet]
                }
            }
            if {$in_net ne "NULL" && $out_net ne "NULL"} {
                lappend chains [list [$in_net getName] [$out_net getName] [expr {$kind eq "inv"}]]
            }
        }
        set parity {}
        set tree 0
        while {1} {
            set changed 0
            foreach chain $chains {
                lassign $chain in_name out_name flip
                if {[dict exists $parity $in_name] && ![dict exists $parity $out_name]} {
                    lassign [dict get $parity $in_name] which bit
                    dict set parity $out_name [list $which [expr {$bit ^ $flip}]]
                    set changed 1
                } elseif {[dict exists $parity $out_name] && ![dict exists $parity $in_name]} {
                    lassign [dict get $parity $out_name] which bit
                    dict set parity $in_name [list $which [expr {$bit ^ $flip}]]
                    set changed 1
                }
            }
            if {$changed} continue
            set seed ""
            foreach chain $chains {
                if {![dict exists $parity [lindex $chain 0]]} {
                    set seed [lindex $chain 0]
                    break
                }
            }
            if {$seed eq ""} break
            dict set parity $seed [list [incr tree] 0]
        }
        # depth of each net below the tree's top
        set depth {}
        dict for {name bit} $parity {
            if {[lsearch -exact -index 1 $chains $name] < 0} {
                dict set depth $name 0
            }
        }
        set changed 1
        while {$changed} {
            set changed 0
            foreach chain $chains {
                lassign $chain in_name out_name
                if {[dict exists $depth $in_name] && ![dict exists $depth $out_name]} {
                    dict set depth $out_name [expr {[dict get $depth $in_name] + 1}]
                    set changed 1
                }
            }
        }
        # shadow selects on the tree's nets, by polarity; each branch reads
        # the net of its polarity nearest the tree's top
        set branch_loads {}
        set branch_source {}
        dict for {name bit} $parity {
            set net [$block findNet $name]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $held_names [$inst getName]]} continue
                set shadow 0
                foreach pin [$inst getITerms] {
                    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
                    foreach sink [[$pin getNet] getITerms] {
                        if {[string match $flow(observer_shadow_registers) [[$sink getInst] getName]]} {
                            set shadow 1
                        }
                    }
                }
                if {$shadow} {
                    dict lappend branch_loads $bit $iterm
                }
            }
            if {![dict exists $depth $name]} continue
            if {![dict exists $branch_source $bit]
                || [dict get $depth $name] < [dict get $depth [[dict get $branch_source $bit] getName]]} {
                dict set branch_source $bit $net
            }
        }
        set master [[ord::get_db] findMaster $flow(observer_branch_buffer)]
        set branches 0
        dict for {bit loads} $branch_loads {
            set name observer_branch_$branches
            incr branches
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType SIGNAL
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect [dict get $branch_source $bit]
                }
            }
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $net
            }
            # Kept from the repairs, which otherwise take the buffer out
            # again and hang the selects back on the tree.
            $buffer setDoNotTouch 1
            puts "place: [llength $loads] shadow register selects on branch $name from [[dict get $branch_source $bit] getName]"
        }
    }
}

# global placement
set_placement_padding -masters [get_lib_cells */[lindex $::setup(tie) 0]] -left 1 -right 1
global_placement -timing_driven -routability_driven -density $flow(place_density) \
    -timing_driven_net_weight_max $flow(place_net_weight_max) \
    -timing_driven_nets_percentage $flow(place_timing_nets_pct)

# input buffers by their pins
# A block's pin carries the wire from the pin to its first gate into the
# level above as antenna area. The placer left the lane's port buffers up to
# 65 um from their west pins on met3, which broke the top's ratio on three
# nets into the lanes (build I10). Each input's first cell, the port buffer
# or the inverter that timing-driven placement put in its place, moves to
# its pin when it lies further than input_buffer_reach_um from it, and the
# legalization below finds it a site there. The pin's net is kept from later
# repairs, whose rebuffering put a new first cell 250 um in (build I11).
if {$flow(input_buffer_reach_um) > 0} {
    set core [$block getCoreArea]
    set reach [expr {$flow(input_buffer_reach_um) * $dbu}]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
        set inst [[lindex [$net getITerms] 0] getInst]
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {[$inst isFixed] || $cell eq ""} continue
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} continue
        $net setDoNotTouch 1
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set box [$inst getBBox]
        if {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter]) <= $reach} continue
        set x [expr {min(max([$pin xCenter] - [$box getDX] / 2, [$core xMin]), [$core xMax] - [$box getDX])}]
        set y [expr {min(max([$pin yCenter] - [$box getDY] / 2, [$core yMin]), [$core yMax] - [$box getDY])}]
        $inst setLocation $x $y
        incr moved
    }
    puts "placement: $moved input buffers moved to their pins"
}

# scan chains
source $flow_dir/scan_stitch.tcl

# buffer_ports saw the scan inputs before the chains were stitched, so a
# scan input that now drives a flop gets its port buffer here.
foreach port [get_ports -quiet scan_in*] {
    set name [get_full_name $port]
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {__(clk)?buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    if {[llength $loads] == 0} continue
    set base [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -net [$net getName] -buffer_cell $flow(scan_out_buffer) -buffer_name input_$base -net_name ${base}_buffered
}

# SRAM input buffers
# Every SRAM input but the clocks is driven from a buffer one row outside the
# halo, opposite its pin. The SRAM's own views carry no real gate area, and
# long met4 wires from pin to pin across a channel broke the antenna ratio at
# sign-off while the router's check passed them. The long wire now ends on a
# cell gate, which the antenna repair sees, and the SRAM pin hangs on a few
# microns. Both buffer and pin net are kept from later repairs, which would
# otherwise take the buffer out again or pad the net with hold cells.
proc outside_pin {macro pin offset} {
    set distances [list \
        [expr {[$pin xMin] - [$macro xMin]}] [expr {[$macro xMax] - [$pin xMax]}] \
        [expr {[$pin yMin] - [$macro yMin]}] [expr {[$macro yMax] - [$pin yMax]}]]
    set edge [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    switch $edge {
        0 { set x [expr {[$macro xMin] - $offset}] }
        1 { set x [expr {[$macro xMax] + $offset}] }
        2 { set y [expr {[$macro yMin] - $offset}] }
        3 { set y [expr {[$macro yMax] + $offset}] }
    }
    list $x $y
}

set sram_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::setup(sram)} continue
    set offset [expr {round(($flow(sram_halo_um) + $flow(row_height_um)) * $dbu)}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin_name [$inst getName]/[[$iterm getMTerm] getName]
        set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
        if {[get_property $pin is_clock]} continue
        set location [lmap value [outside_pin [$inst getBBox] [$iterm getBBox] $offset] {
            expr {double($value) / $dbu}
        }]
        set base [regsub -all {[^A-Za-z0-9_]} $pin_name _]
        set buffer [insert_buffer -load_pins $pin -buffer_cell $flow(sram_pin_buffer) \
            -buffer_name sram_input_$base -net_name ${base}_pin -location $location]
        if {[catch {$buffer getName} name]} {
            set name [get_full_name $buffer]
        }
        set_dont_touch [get_cells $name]
        set_dont_touch [get_nets -of_objects $pin]
        incr sram_buffers
    }
}
if {$sram_buffers} {
    puts "place: $sram_buffers SRAM inputs get a buffer at the pin"
}

# repair
estimate_parasitics -placement
# The functional SDC holds scan_en by case analysis, and repair leaves such a
# net alone, so the case is lifted while repair gives scan_en its tree.
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $flow(max_wire_length_um)
set_case_analysis 0 [get_ports scan_en]

# legalization
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

write_db $out/4_place.odb
write_def $out/4_place.def

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 3 > $reports/4_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/4_place_limits.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set summary [open $reports/4_place_summary.txt w]
puts $summary [format "setup wns %.3f ns, tns %.3f ns, floor %.2f ns" $wns $tns $flow(place_wns_floor_ns)]
puts $summary [format "core %.0f um2, cells %.0f um2 (%.1f%%), macros %.0f um2 (%.1f%%)" \
    $core_area $cell_area [expr {100.0 * $cell_area / $core_area}] \
    $macro_area [expr {100.0 * $macro_area / $core_area}]]
close $summary

# Congestion estimate only: the routes are not kept with the stage.
foreach {layer adjustment} $flow(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/4_place_congestion.rpt
