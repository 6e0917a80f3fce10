# ============================================================================
# layout_shares.tcl  Hold buffer, SLVT and utilization shares
# ============================================================================

set hold_limit_pct     10.0
set slvt_limit_pct     28.0
set start_utilization  54.0

if {![info exists ::env(SHARES_DB)] || ![file exists $::env(SHARES_DB)]} {
    puts "FAIL  layout_shares no database: [expr {[info exists ::env(SHARES_DB)] ? $::env(SHARES_DB) : {SHARES_DB unset}}]"
    exit 1
}
read_db $::env(SHARES_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell census
# ----------------------------------------------------------------------------
# Hold buffers are the instances that the timing repair names hold*, which it
# does only when it repairs hold. Physical cells (taps, fill) and macros are
# left out of the cell count and the cell area.
set cells       0
set cell_area   0.0
set macro_area  0.0
set hold_cells  0
set hold_area   0.0
set slvt_cells  0
set slvt_area   0.0
set vt_cells    [dict create RVT 0 LVT 0 SLVT 0]
set vt_area     [dict create RVT 0.0 LVT 0.0 SLVT 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE CORE_ANTENNACELL}
        || [string match {FILLER*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
        set slvt_area [expr {$slvt_area + $area}]
    }
    foreach {suffix vt} {_SL SLVT _L LVT _R RVT} {
        if {[string match *$suffix [$master getName]]} {
            dict incr vt_cells $vt
            dict set vt_area $vt [expr {[dict get $vt_area $vt] + $area}]
            break
        }
    }
}
if {$cells == 0} {
    puts "FAIL  layout_shares no standard cells in [$block getName]"
    exit 1
}

set core      [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
set hold_pct    [expr {100.0 * $hold_area / $cell_area}]
set slvt_pct    [expr {100.0 * $slvt_cells / $cells}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set failed      0

puts "design        [$block getName] from $::env(SHARES_DB)"
puts [format "cells         %8d   %10.1f um2" $cells $cell_area]
puts [format "macros                   %10.1f um2" $macro_area]
puts [format "core                     %10.1f um2" $core_area]

set passed [expr {$hold_pct < $hold_limit_pct}]
incr failed [expr {!$passed}]
puts [format "%-4s  hold_share    %5.2f%% of cell area (%d cells named hold*, %.1f um2), limit below %.0f%%" \
    [expr {$passed ? "PASS" : "FAIL"}] $hold_pct $hold_cells $hold_area $hold_limit_pct]

set passed [expr {$slvt_pct <= $slvt_limit_pct}]
incr failed [expr {!$passed}]
puts [format "%-4s  slvt_share    %5.2f%% of cells (%d of %d, %.2f%% of cell area), limit %.0f%%" \
    [expr {$passed ? "PASS" : "FAIL"}] $slvt_pct $slvt_cells $cells [expr {100.0 * $slvt_area / $cell_area}] $slvt_limit_pct]

foreach vt {RVT LVT SLVT} {
    puts [format "INFO  vt_mix        %-4s %6d cells (%5.1f%%), %8.1f um2 (%5.1f%%)" $vt [dict get $vt_cells $vt] \
        [expr {100.0 * [dict get $vt_cells $vt] / $cells}] [dict get $vt_area $vt] \
        [expr {100.0 * [dict get $vt_area $vt] / $cell_area}]]
}
set other [expr {$cells - [dict get $vt_cells RVT] - [dict get $vt_cells LVT] - [dict get $vt_cells SLVT]}]
puts [format "INFO  vt_mix        other %5d cells without a Vt suffix" $other]
if {[info exists ::env(SHARES_COUNTS)]} {
    set file [open $::env(SHARES_COUNTS) w]
    puts $file "[$block getName] $cells $slvt_cells"
    close $file
}

puts [format "INFO  utilization %5.1f%% of the core (cells and macros), starting utilization %.0f%%" \
    $utilization $start_utilization]

if {$failed} {
    exit 1
}
