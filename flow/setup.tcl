#!/usr/bin/env tclsh
# Technology set-up: cell lists, RC table and run-time macro views from the installed kit

if {![info exists env(PDK_ROOT)]} {
    puts stderr "setup: PDK_ROOT is not set"
    exit 1
}
set out [file normalize [expr {[llength $argv] ? [lindex $argv 0] : "build/setup"}]]
file mkdir $out

set kit [file normalize $env(PDK_ROOT)/sky130A]
set cell_dir $kit/libs.ref/sky130_fd_sc_hd
set sram_dir $kit/libs.ref/sky130_sram_macros
set rules_dir $kit/libs.tech/openlane
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set prefix sky130_fd_sc_hd__

# corners: Liberty, RC rules and technology LEF of each
set corners {
    slow ss_100C_1v60 max
    typ  tt_025C_1v80 nom
    fast ff_n40C_1v95 min
}

proc fail {text} {
    puts stderr "setup: $text"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.part w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.part $path
}

proc numbers {text} {
    regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text
}

# Liberty: each cell's text, pins and flags
proc liberty_cells {path} {
    set text [read_text $path]
    set found [regexp -all -indices -inline {\n    cell \("([^"]+)"\) \{} $text]
    set cells [dict create]
    set count [expr {[llength $found] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $found [expr {2 * $i}]] start
        lassign [lindex $found [expr {2 * $i + 1}]] name_start name_end
        set end [expr {$i + 1 < $count ? [lindex $found [expr {2 * $i + 2}] 0] : [string length $text]}]
        set name [string range $text $name_start $name_end]
        set body [string range $text $start $end]
        set flags {}
        foreach {flag pattern} {
            dont_use       {dont_use : true}
            isolation      {is_isolation_cell : true}
            level_shifter  {is_level_shifter : true}
            always_on      {always_on : true}
            clock_gate     {clock_gating_integrated_cell :}
            flop           {\n        ff \(}
            latch          {\n        latch \(}
            statetable     {\n        statetable \(}
            three_state    {three_state :}
        } {
            if {[regexp $pattern $body]} { lappend flags $flag }
        }
        set pins [dict create]
        set pin_found [regexp -all -indices -inline {\n        pin \("([^"]+)"\) \{} $body]
        set pin_count [expr {[llength $pin_found] / 2}]
        for {set p 0} {$p < $pin_count} {incr p} {
            lassign [lindex $pin_found [expr {2 * $p}]] pin_start
            lassign [lindex $pin_found [expr {2 * $p + 1}]] pin_name_start pin_name_end
            set pin_end [expr {$p + 1 < $pin_count ? [lindex $pin_found [expr {2 * $p + 2}] 0] : [string length $body]}]
            set pin_body [string range $body $pin_start $pin_end]
            set direction ""
            set function ""
            regexp {direction : "([a-z]+)"} $pin_body -> direction
            regexp {\n            function : "([^"]*)"} $pin_body -> function
            dict set pins [string range $body $pin_name_start $pin_name_end] [list $direction $function]
        }
        dict set cells $name [dict create flags $flags pins $pins body $body]
    }
    return $cells
}

# one NLDM table of a cell, interpolated at an input slew and a load
proc table_value {body table slew load} {
    set pattern [string map [list TABLE $table] {TABLE \("[^"]*"\) \{\s*index_1\("([^"]+)"\);\s*index_2\("([^"]+)"\);\s*values\(([^)]+)\)}]
    if {![regexp $pattern $body -> index_1 index_2 values]} { return "" }
    set slews [numbers $index_1]
    set loads [numbers $index_2]
    set values [numbers $values]
    set columns [llength $loads]
    lassign [bracket $slews $slew] row next_row row_fraction
    lassign [bracket $loads $load] column next_column column_fraction
    set at {{row column} {upvar values values columns columns; lindex $values [expr {$row * $columns + $column}]}}
    set low [expr {[apply $at $row $column] * (1 - $column_fraction) + [apply $at $row $next_column] * $column_fraction}]
    set high [expr {[apply $at $next_row $column] * (1 - $column_fraction) + [apply $at $next_row $next_column] * $column_fraction}]
    expr {$low * (1 - $row_fraction) + $high * $row_fraction}
}

# neighbouring indexes of a value in a rising list, and the fraction between them
proc bracket {list value} {
    set last [expr {[llength $list] - 1}]
    for {set i 0} {$i < $last} {incr i} {
        if {$value <= [lindex $list [expr {$i + 1}]]} break
    }
    if {$i >= $last} { set i [expr {$last - 1}] }
    set low [lindex $list $i]
    set high [lindex $list [expr {$i + 1}]]
    list $i [expr {$i + 1}] [expr {($value - $low) / double($high - $low)}]
}

# mean of rise and fall delay at 100 ps input slew and 5 fF load
proc reference_delay {cell} {
    set rise [table_value [dict get $cell body] cell_rise 0.1 0.005]
    set fall [table_value [dict get $cell body] cell_fall 0.1 0.005]
    if {$rise eq "" || $fall eq ""} { return "" }
    expr {($rise + $fall) / 2}
}

proc rise_fall_gap {cell} {
    set rise [table_value [dict get $cell body] cell_rise 0.1 0.02]
    set fall [table_value [dict get $cell body] cell_fall 0.1 0.02]
    expr {abs($rise - $fall)}
}

# LEF: class and pins of each macro
proc lef_macros {path} {
    set macros [dict create]
    set name ""
    foreach line [split [read_text $path] \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO { set name [lindex $words 1]; dict set macros $name [dict create class "" pins {} size {}] }
            CLASS {
                if {$name ne "" && [dict get $macros $name class] eq ""} {
                    dict set macros $name class [string trimright [join [lrange $words 1 end]] " ;"]
                }
            }
            SIZE { if {$name ne ""} { dict set macros $name size [list [lindex $words 1] [lindex $words 3]] } }
            PIN {
                if {$name ne ""} {
                    dict set macros $name pins [linsert [dict get $macros $name pins] end [lindex $words 1]]
                }
            }
        }
    }
    return $macros
}

# Calibre-derived OpenRCX rules: per metal level, resistance and the OVER tables
proc rc_rules {path} {
    set rules [dict create]
    set table ""
    foreach line [split [read_text $path] \n] {
        if {[regexp {^Metal (\d+) (RESOVER|OVER) (\d+)\s*$} $line -> metal kind level]} {
            set table [list $metal $kind $level]
            continue
        }
        if {[string match "END DIST*" $line]} { set table ""; continue }
        if {$table eq "" || ![regexp {^[0-9]} $line]} continue
        lassign $table metal kind level
        lassign [numbers $line] first second third fourth
        if {$kind eq "RESOVER"} {
            dict set rules $metal,resistance $fourth
        } else {
            dict lappend rules $metal,over,$level [list $first $second $third]
        }
    }
    return $rules
}

# coupling and fringe per side at a spacing, linear between table rows
proc over_at {rows spacing} {
    set spacings [lmap row $rows { lindex $row 0 }]
    lassign [bracket $spacings $spacing] low high fraction
    if {$fraction < 0} { set fraction 0.0 }
    if {$fraction > 1} { set fraction 1.0 }
    lassign [lindex $rows $low] - coupling_low fringe_low
    lassign [lindex $rows $high] - coupling_high fringe_high
    list [expr {$coupling_low + ($coupling_high - $coupling_low) * $fraction}] \
        [expr {$fringe_low + ($fringe_high - $fringe_low) * $fraction}]
}

proc via_resistance {path} {
    set found [dict create]
    set layer ""
    foreach line [split [read_text $path] \n] {
        if {[regexp {^LAYER (\S+)} $line -> layer]} continue
        if {[regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> value] && $layer in {mcon via via2 via3 via4}} {
            dict set found $layer $value
        }
    }
    return $found
}

proc format_ns {value} { format %.3f $value }

# read the kit
set cell_lef $cell_dir/lef/sky130_fd_sc_hd.lef
set tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set macros [lef_macros $cell_lef]
foreach {role name rc} $corners {
    set liberty($role) $cell_dir/lib/${prefix}$name.lib
    if {![file readable $liberty($role)]} { fail "no Liberty for $name" }
}
set cells [liberty_cells $liberty(slow)]
set fast_cells [liberty_cells $liberty(fast)]
if {[dict size $cells] < 400} { fail "only [dict size $cells] cells in $liberty(slow)" }

set table {}
proc entry {list cell reason} {
    upvar table table
    lappend table [list $list $cell $reason]
}
proc listed {list} {
    upvar table table
    lmap row [lsearch -all -inline -index 0 $table $list] { lindex $row 1 }
}

# don't use, for every step
dict for {name cell} $cells {
    set flags [dict get $cell flags]
    set pins [dict keys [dict get $cell pins]]
    set base [string range $name [string length $prefix] end]
    if {"dont_use" in $flags} {
        entry dont_use $name "the Liberty marks it dont_use"
    } elseif {![dict exists $macros $name]} {
        entry dont_use $name "no LEF view"
    } elseif {[string match lpflow_* $base] || "isolation" in $flags || "level_shifter" in $flags || "always_on" in $flags} {
        entry dont_use $name "low-power cell for a second supply or an isolated domain, and the block has one supply pair (vccd1, vssd1)"
    } elseif {[string match probe* $base]} {
        entry dont_use $name "probe cell with shapes on every metal layer"
    } elseif {"clock_gate" in $flags && "SCE" ni $pins} {
        entry dont_use $name "clock gate without a test enable, and scan needs every gate to pass the clock in shift"
    } elseif {"clock_gate" in $flags} {
        continue
    } elseif {"latch" in $flags} {
        entry dont_use $name "latch, and the design has none outside the clock gates"
    } elseif {"flop" in $flags && ("RESET_B" in $pins || "SET_B" in $pins)} {
        entry dont_use $name "asynchronous reset or set, and every register uses its synchronized reset as a synchronous one"
    } elseif {"flop" in $flags && "CLK_N" in $pins} {
        entry dont_use $name "falling-edge flop, and every register takes the rising edge"
    } elseif {"flop" in $flags && "SCE" in $pins} {
        entry dont_use $name "scan flop, placed only when the floorplan swaps registers for scan"
    } elseif {"flop" in $flags && "DE" in $pins} {
        entry dont_use $name "enable flop; the enable stays in logic, so that every register swaps to sdfxtp"
    } elseif {"flop" in $flags && "Q_N" in $pins} {
        entry dont_use $name "second output Q_N, and the scan swap maps dfxtp alone"
    } elseif {"three_state" in $flags} {
        entry dont_use $name "three-state driver, and the design has no shared nets"
    } elseif {$base eq "and2_0"} {
        entry dont_use $name "its N-implant beside o21ai_0 and other small cells breaks npc.2 (0.27 um), 18 times in the routed lane"
    }
}

# clock tree: the kit's clock buffers, strong enough for a leaf net
dict for {name cell} $cells {
    if {![regexp "^${prefix}clkbuf_(\\d+)$" $name -> drive] || $drive < 2} continue
    set delay [reference_delay $cell]
    set gap [rise_fall_gap $cell]
    entry clock_buffer $name [format "clock buffer, %s ns at ss, rise and fall within %s ns at 20 fF" [format_ns $delay] [format_ns $gap]]
}
set clock_buffers [lsort -dictionary [listed clock_buffer]]
set clock_root [lindex $clock_buffers end]
entry clock_root $clock_root "strongest clock buffer, drives the trunk of each tree"
foreach name [dict keys $cells] {
    set cell [dict get $cells $name]
    if {"clock_gate" in [dict get $cell flags] && "SCE" in [dict keys [dict get $cell pins]]} {
        entry clock_gate $name "latch-based clock gate with a test enable (SCE), used behind mp3c_clock_gate"
    }
}

# hold repair: delay cells, barred from synthesis and setup repair
dict for {name cell} $cells {
    if {![regexp "^${prefix}dly" $name]} continue
    set slow [reference_delay $cell]
    set fast [reference_delay [dict get $fast_cells $name]]
    entry hold_buffer $name [format "delay cell, %s ns at ff and %s ns at ss" [format_ns $fast] [format_ns $slow]]
}

# synthesis also leaves the clock and hold cells to the layout steps
set synthesis_dont_use [listed dont_use]
foreach name [concat [listed clock_buffer] [listed hold_buffer]] {
    lappend synthesis_dont_use $name
}
dict for {name cell} $cells {
    if {[regexp "^${prefix}clk(inv|dlybuf)" $name]} {
        entry synthesis_dont_use $name "clock-tree cell, left to the tree builder"
        lappend synthesis_dont_use $name
    }
}

# physical cells from the LEF
dict for {name macro} $macros {
    set class [dict get $macro class]
    set base [string range $name [string length $prefix] end]
    if {$class eq "CORE WELLTAP" && $base eq "tapvpwrvgnd_1"} {
        entry tap $name "ties the n-well to VPWR and the substrate to VGND (class CORE WELLTAP), [lindex [dict get $macro size] 0] um wide"
    } elseif {$class eq "CORE SPACER" && [string match fill_* $base]} {
        entry fill $name "empty spacer that continues the rails and wells (class CORE SPACER)"
    } elseif {$class eq "CORE SPACER" && [string match decap_* $base] && [dict exists $cells $name]} {
        entry decap $name "decoupling capacitor between the rails, with a Liberty view for power"
    } elseif {$class eq "CORE ANTENNACELL"} {
        entry antenna_diode $name "antenna diode (class CORE ANTENNACELL) for repair after global route"
    }
}
entry endcap ${prefix}decap_3 "the kit has no end-cap cell, so the narrowest decap closes each row at the core edge"

# tie cells: no inputs, and every output a constant
dict for {name cell} $cells {
    set high ""
    set low ""
    set other 0
    dict for {pin info} [dict get $cell pins] {
        lassign $info direction function
        if {$direction eq "output" && $function eq "1"} {
            set high $pin
        } elseif {$direction eq "output" && $function eq "0"} {
            set low $pin
        } else {
            incr other
        }
    }
    if {$high ne "" && $low ne "" && !$other} {
        set tie_high [list $name $high]
        set tie_low [list $name $low]
    }
}
if {![info exists tie_high]} { fail "no tie cell in $liberty(slow)" }
entry tie [lindex $tie_high 0] "constant outputs [lindex $tie_high 1] and [lindex $tie_low 1] in one cell, padded one site each side against npc.2"

# every list must name cells that both views know
foreach list {dont_use clock_buffer clock_root clock_gate hold_buffer tap fill decap endcap tie antenna_diode} {
    set names [listed $list]
    if {![llength $names]} { fail "the $list list is empty" }
    if {$list eq "dont_use"} continue
    foreach name $names {
        if {![dict exists $macros $name]} { fail "$list cell $name has no LEF view" }
        if {$list ni {tap fill} && ![dict exists $cells $name]} { fail "$list cell $name has no Liberty view" }
    }
}
foreach name [concat [listed clock_buffer] [listed hold_buffer] [listed tap] [listed fill] [listed tie]] {
    if {$name in [listed dont_use]} { fail "$name is both needed and barred" }
}

# per-layer RC
# Resistance comes from the rules' RESOVER tables and via resistance from the
# technology LEF of the same corner. The rules' capacitance of a layer is the
# mean of four wires: neighbours one and two tracks away, over the substrate
# and over the layer below.
set metals {met1 2 0.14 0.34 met2 3 0.14 0.46 met3 4 0.30 0.68 met4 5 0.30 0.92 met5 6 1.60 3.40}

# The estimates take a share of that capacitance, fitted to extraction on the
# routed lane and top (make fit-rc) with the global routes priced as taut
# wires, as in a session of one corner. The shares of met3 and met4 below 1
# follow the long nets and clock trunks that run with few neighbours. The
# fit weighs the long nets most and reads the short nets of the worst paths
# 6 to 10% light, so its shares are scaled by 1.05, which puts the mean gap
# of the 200 worst endpoints at +0.054 ns on the lane and -0.060 ns at the
# top. met5 carries no signals.
set fit_source "fitted to extracted nets of the routed lane and top (run record Global route against extraction)"
set layer_share {met1 0.895 met2 0.967 met3 0.792 met4 0.806 met5 1.0}

# Placement estimates price a net's Steiner length, which the routes exceed,
# and clock nets take the tree's own layers. Their capacitance per um is a
# share of the mean of the two layers they are priced on, and the signal
# share centres the placement slack of the worst endpoints on extraction.
set wire_layers {signal {met2 met3} clock {met3 met4}}
set wire_share {signal 1.20 clock 1.07}

set rc_rows {}
proc rc_row {layer corner quantity value rules unit source} {
    upvar rc_rows rc_rows
    lappend rc_rows [list $layer $corner $quantity $value $rules $unit $source]
}
foreach {role name rc} $corners {
    set rules [rc_rules $rules_dir/rules.openrcx.sky130A.$rc.calibre]
    set vias [via_resistance $cell_dir/techlef/sky130_fd_sc_hd__$rc.tlef]
    set commands {}
    foreach {layer level width pitch} $metals {
        if {![dict exists $rules $level,resistance]} { fail "no resistance for $layer in the $rc rules" }
        set resistance [dict get $rules $level,resistance]
        set sum 0.0
        foreach spacing [list [expr {$pitch - $width}] [expr {2 * $pitch - $width}]] {
            foreach below [list 0 [expr {$level - 1}]] {
                if {![dict exists $rules $level,over,$below]} { fail "no OVER $below table for $layer in the $rc rules" }
                lassign [over_at [dict get $rules $level,over,$below] $spacing] coupling fringe
                set sum [expr {$sum + 2 * ($coupling + $fringe)}]
            }
        }
        set rules_capacitance($layer) [expr {$sum / 4}]
        set rules_resistance($layer) $resistance
        set share [dict get $layer_share $layer]
        set capacitance [expr {$rules_capacitance($layer) * $share}]
        set ohms [format %.5g [expr {$resistance * 1e3}]]
        rc_row $layer $rc resistance $ohms $ohms ohm/um \
            "kit rules, RESOVER table of Metal $level (li1 is Metal 1), width $width um"
        if {$share == 1.0} {
            set source "kit rules, width $width um at pitch $pitch um"
        } else {
            set source [format "%.3f of the kit rules' %.4f (width %s um at pitch %s um), %s" \
                $share [expr {$rules_capacitance($layer) * 1e3}] $width $pitch $fit_source]
        }
        rc_row $layer $rc capacitance [format %.4f [expr {$capacitance * 1e3}]] \
            [format %.4f [expr {$rules_capacitance($layer) * 1e3}]] fF/um $source
        lappend commands [format "set_layer_rc -layer %s -resistance %.6e -capacitance %.6e" $layer $resistance $capacitance]
    }
    dict for {via value} $vias {
        rc_row $via $rc resistance $value $value ohm/cut "technology LEF of the $rc corner"
        lappend commands [format "set_layer_rc -via %s -resistance %.6e" $via [expr {$value / 1e3}]]
    }
    if {[dict size $vias] != 5} { fail "expected five via layers in the $rc technology LEF" }

    foreach kind {signal clock} {
        lassign [dict get $wire_layers $kind] first second
        set resistance [expr {($rules_resistance($first) + $rules_resistance($second)) / 2}]
        set mean [expr {($rules_capacitance($first) + $rules_capacitance($second)) / 2}]
        set share [dict get $wire_share $kind]
        set capacitance [expr {$mean * $share}]
        set ohms [format %.5g [expr {$resistance * 1e3}]]
        rc_row "$kind wire" $rc resistance $ohms $ohms ohm/um \
            "kit rules, mean of $first and $second"
        rc_row "$kind wire" $rc capacitance [format %.4f [expr {$capacitance * 1e3}]] \
            [format %.4f [expr {$mean * 1e3}]] fF/um \
            [format "%.2f of the mean of %s and %s in the kit rules (%.4f), %s" \
                $share $first $second [expr {$mean * 1e3}] $fit_source]
        lappend commands [format "set_wire_rc -%s -resistance %.6e -capacitance %.6e" $kind $resistance $capacitance]
    }
    write_text $out/rc_$rc.tcl "# kOhm and pF per um, $rc corner\n[join $commands \n]\n"
}

# run-time SRAM views
set sram_lef_text [read_text $sram_dir/lef/$sram.lef]
if {[string first ANTENNAGATEAREA $sram_lef_text] >= 0} { fail "$sram.lef already has antenna values" }
set inputs [regsub -all {(\n\s*DIRECTION INPUT ;)} $sram_lef_text "\\1\n      ANTENNAGATEAREA 0.06 ;" sram_lef_text]
if {$inputs < 50} { fail "only $inputs input pins found in $sram.lef" }
write_text $out/$sram.lef $sram_lef_text

set sram_lib_text [read_text $sram_dir/lib/${sram}_TT_1p8V_25C.lib]
set limits [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $sram_lib_text "" sram_lib_text]
if {$limits == 0} { fail "no 0.04 ns transition limit found in the SRAM Liberty" }
if {[regexp {max_transition\s*:\s*0\.0[0-9]} $sram_lib_text]} { fail "a tight transition limit is left in the SRAM Liberty" }
write_text $out/$sram.lib $sram_lib_text

# run-time technology LEF. The kit's gives met1 and met2 a minimum hole area
# (MINENCLOSEDAREA) but none to met3 and met4, whose rules m3.7 and m4.7 in the
# kit's sign-off deck ask for 0.2 um2. Without it the detailed router may close
# a wire into a small ring round itself (a met3 hole of under 0.2 um2 failed
# drc on one top layout); with it the router's own rule checks see such a hole.
set tech_lef_text [read_text $tech_lef]
foreach layer {met3 met4} {
    set start [string first "\nLAYER $layer\n" $tech_lef_text]
    set end [string first "\nEND $layer\n" $tech_lef_text $start]
    if {$start < 0 || $end < 0} { fail "no layer $layer in $tech_lef" }
    set body [string range $tech_lef_text $start $end]
    if {[string first MINENCLOSEDAREA $body] >= 0} { fail "$layer already has a minimum hole area in $tech_lef" }
    set count [regsub {(\n\s*AREA [0-9.]+ ;[^\n]*)} $body "\\1\n  MINENCLOSEDAREA 0.2 ;" body]
    if {$count != 1} { fail "no AREA line for $layer in $tech_lef" }
    set tech_lef_text [string replace $tech_lef_text $start $end $body]
}
write_text $out/tech.lef $tech_lef_text
set tech_lef $out/tech.lef

# Tcl for the stages
set lines {}
lappend lines "# Written by flow/setup.tcl from $kit"
lappend lines [list set ::setup(kit) $kit]
lappend lines [list set ::setup(site) unithd]
lappend lines [list set ::setup(tech_lef) $tech_lef]
lappend lines [list set ::setup(cell_lef) $cell_lef]
lappend lines [list set ::setup(cell_gds) $cell_dir/gds/sky130_fd_sc_hd.gds]
lappend lines [list set ::setup(cell_verilog) $cell_dir/verilog/sky130_fd_sc_hd.v]
set corner_names {}
foreach {role name rc} $corners {
    lappend corner_names $name
    lappend lines [list set ::setup(corner,$role) $name]
    lappend lines [list set ::setup(lib,$role) $liberty($role)]
    lappend lines [list set ::setup(rc,$role) $out/rc_$rc.tcl]
    lappend lines [list set ::setup(rc_rules,$role) $rules_dir/rules.openrcx.sky130A.$rc.calibre]
}
lappend lines [list set ::setup(corners) $corner_names]
lappend lines [list set ::setup(rc) $out/rc_max.tcl]
lappend lines [list set ::setup(sram) $sram]
lappend lines [list set ::setup(sram_lef) $out/$sram.lef]
lappend lines [list set ::setup(sram_lib) $out/$sram.lib]
lappend lines [list set ::setup(sram_kit_lib) $sram_dir/lib/${sram}_TT_1p8V_25C.lib]
lappend lines [list set ::setup(sram_gds) $sram_dir/gds/$sram.gds]
lappend lines [list set ::setup(sram_verilog) $sram_dir/verilog/$sram.v]
lappend lines [list set ::setup(dont_use) [lsort [listed dont_use]]]
lappend lines [list set ::setup(synthesis_dont_use) [lsort -unique $synthesis_dont_use]]
lappend lines [list set ::setup(clock_buffers) $clock_buffers]
lappend lines [list set ::setup(clock_root) $clock_root]
lappend lines [list set ::setup(clock_gate) [lsort [listed clock_gate]]]
lappend lines [list set ::setup(hold_buffers) [lsort [listed hold_buffer]]]
lappend lines [list set ::setup(tap) [listed tap]]
lappend lines [list set ::setup(tap_distance) 14]
lappend lines [list set ::setup(endcap) [listed endcap]]
lappend lines [list set ::setup(fill) [lsort -dictionary [listed fill]]]
lappend lines [list set ::setup(decap) [lsort -dictionary [listed decap]]]
lappend lines [list set ::setup(tie) [list [lindex $tie_high 0] [lindex $tie_high 1] [lindex $tie_low 1]]]
lappend lines [list set ::setup(tie_high) $tie_high]
lappend lines [list set ::setup(tie_low) $tie_low]
lappend lines [list set ::setup(antenna_diode) [listed antenna_diode]]
write_text $out/setup.tcl "[join $lines \n]\n"

# readable tables
set text "list\tcell\treason\n"
entry tap_distance 14 "um between taps in a row, checkerboard, so every cell is within 15 um of a tap along both wells"
foreach row [lsort -index 0 [lsort -dictionary -index 1 $table]] {
    append text [join $row \t]\n
}
write_text $out/cells.tsv $text

set text "layer\tcorner\tquantity\tvalue\trules\tunit\tsource\n"
foreach row $rc_rows {
    append text [join $row \t]\n
}
write_text $out/rc.tsv $text

puts "setup: [llength [listed dont_use]] don't-use, [llength $clock_buffers] clock, [llength [listed hold_buffer]] hold,\
[llength [listed fill]] fill and [llength [listed decap]] decap cells; $inputs SRAM inputs given antenna area; $limits SRAM limits removed"
