# Cell area of one level at one stage, by what added it, from the stage's
# saved database: build/LEVEL/reports/area_ledger_STAGE.tsv (one database a
# run). Fill and decap cells are left out; every other cell counts with its
# footprint.

set level $::env(FLOW_LEVEL)
set out $::env(FLOW_DIR)
set stage $::env(LEDGER_STAGE)

# What added a cell, by its instance name. Synthesis names its gates _N_ and
# its registers after the RTL (with a dot or a dollar sign); every later step
# names what it inserts.
proc origin {name} {
    switch -regexp -- $name {
        {^FILLER_} { return "" }
        {^_[0-9]+_$} { return "synthesis logic" }
        {[.$]} { return "synthesis registers (scan flops from the floorplan on)" }
        {^TAP_} { return "taps" }
        {^(clkbuf_|clock_|ctl_clk_delay)} { return "clock tree and its balance" }
        {^hold} { return "hold repair" }
        {^(ANTENNA_|antbuf|antload)} { return "antenna repair" }
        {^(input|output)} { return "port buffers" }
        {^sram_input_} { return "buffers at the SRAM pins" }
        {^observer_branch_} { return "observer input branches" }
        {^rebuffer} { return "setup repair: buffers" }
        {^remap} { return "setup repair: rebuilt logic" }
        {^(load_slew|max_cap|max_length|split)} { return "slew, load and length repair" }
    }
    return "other: [regsub {[0-9]+.*$} $name {}]"
}

set channel [open $out/reports/area_ledger_$stage.tsv w]
puts $channel "stage\torigin\tcells\tarea_um2\tcore_pct"
set path $out/$stage.odb
if {![file exists $path]} {
    error "area ledger: $path is missing"
}
read_db $path
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / 1e6}]
array unset area
array unset count
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set kind [origin [$inst getName]]
    if {$kind eq ""} {
        continue
    }
    if {![info exists area($kind)]} {
        set area($kind) 0.0
        set count($kind) 0
    }
    set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / 1e6}]
    incr count($kind)
}
set total 0.0
set cells 0
foreach kind [lsort [array names area]] {
    set total [expr {$total + $area($kind)}]
    incr cells $count($kind)
    puts $channel [format "%s\t%s\t%d\t%.1f\t%.2f" $stage $kind $count($kind) $area($kind) \
                       [expr {100.0 * $area($kind) / $core_um2}]]
}
puts $channel [format "%s\t%s\t%d\t%.1f\t%.2f" $stage total $cells $total \
                   [expr {100.0 * $total / $core_um2}]]
close $channel
puts "area ledger: $out/reports/area_ledger_$stage.tsv"
