# ============================================================================
# buffer_causes.tcl  Cells added by layout, sorted by cause
# ============================================================================

set large_slack_ps 100.0
set top_nets       10

proc fail {message} {
    puts "FAIL  buffer_causes $message"
    exit 1
}

foreach variable {BUFFER_DB BUFFER_NETLIST BUFFER_SDC BUFFER_REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable unset"
    }
}
foreach variable {BUFFER_DB BUFFER_NETLIST BUFFER_SDC} {
    if {![file exists $::env($variable)]} {
        fail "no file $::env($variable)"
    }
}

# ----------------------------------------------------------------------------
# Views and timing on extracted wires
# ----------------------------------------------------------------------------
# Both corners with the flow's SDC, as the repairs saw them. BUFFER_LIBS_SS
# and BUFFER_LIBS_FF add the partition's views at the top.
set_thread_count $::env(THREADS)
set corners {ss ff}
define_corners {*}$corners
foreach corner $corners {
    set upper     [string toupper $corner]
    set libraries [concat $::env(LIBS_$upper) $::env(MACRO_LIBS)]
    if {[info exists ::env(BUFFER_LIBS_$upper)]} {
        lappend libraries {*}$::env(BUFFER_LIBS_$upper)
    }
    foreach lib $libraries {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(BUFFER_DB)

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(BUFFER_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells that synthesis made
# ----------------------------------------------------------------------------
# Names are compared without escapes. The scan flops keep the names of the
# flops they replace, so they count as synthesized.
proc plain {name} {
    string map {\\ {}} $name
}

set synthesized [dict create]
set file [open $::env(BUFFER_NETLIST)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*([A-Za-z_]\w*)\s+(\S+)\s*\($} $line -> cell name] && $cell ne "module"} {
        dict set synthesized [plain $name] 1
    }
}
close $file

# Cells of the placement stage's DEF, if given, were made by the repair
# within timing-driven placement. The repairs number their cells on from the
# highest number in use, so a name is never reused by a later stage.
set placed [dict create]
if {[info exists ::env(BUFFER_PLACED)] && $::env(BUFFER_PLACED) ne ""} {
    if {![file exists $::env(BUFFER_PLACED)]} {
        fail "no file $::env(BUFFER_PLACED)"
    }
    set file [open $::env(BUFFER_PLACED)]
    set inside 0
    while {[gets $file line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set inside 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+(\S+)} $line -> name]} {
            dict set placed [plain $name] 1
        }
    }
    close $file
    if {[dict size $placed] == 0} {
        fail "no components in $::env(BUFFER_PLACED)"
    }
}

# ----------------------------------------------------------------------------
# Trees of buffers and inverters
# ----------------------------------------------------------------------------
proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc pin_net {inst direction} {
    foreach pin [$inst getITerms] {
        if {($direction eq "in" && [$pin isInputSignal]) || ($direction eq "out" && [$pin isOutputSignal])} {
            return [$pin getNet]
        }
    }
    return NULL
}

# Source of a net, traced back through buffers and inverters of either
# origin: {port NAME} or {pin INSTANCE/PIN}, and the net it drives
proc source_of {net} {
    set passed {}
    while {![info exists ::sources([$net getName])]} {
        lappend passed [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set found [list none [$net getName] $net]
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "INPUT"} {
                    set found [list port [$port getName] $net]
                }
            }
            set ::sources([$net getName]) $found
            break
        }
        set inst  [$driver getInst]
        set input [pin_net $inst in]
        if {![is_buffer $inst] || $input eq "NULL" || [llength $passed] > 500} {
            set ::sources([$net getName]) [list pin [plain [$inst getName]]/[[$driver getMTerm] getName] $net]
            break
        }
        set net $input
    }
    set found $::sources([$net getName])
    foreach name $passed {
        set ::sources($name) $found
    }
    return $found
}

# Bus of a port or partition pin name
proc bus_of {name} {
    switch -regexp -- $name {
        {^(tin_|tout_|tile_|rep_)} { return tile }
        {^(rf_|rfft_)}             { return spine }
        {^chain_}                  { return chain }
    }
    return port
}

# Labels of what a net reaches through buffers and inverters: the bus of
# each port or partition pin, and the kind of each other load pin
proc reach {net} {
    set name [$net getName]
    if {[info exists ::reaches($name)]} {
        return $::reaches($name)
    }
    set ::reaches($name) {}
    set labels {}
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
            lappend labels [bus_of [$port getName]] output_port
        }
    }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst   [$pin getInst]
        set master [$inst getMaster]
        set mterm  [[$pin getMTerm] getName]
        if {[$master getType] eq "BLOCK" && [string match fakeram* [$master getName]]} {
            lappend labels data
        } elseif {[$master isBlock]} {
            lappend labels [bus_of $mterm] partition
        } elseif {[is_buffer $inst] && [pin_net $inst out] ne "NULL"} {
            lappend labels {*}[reach [pin_net $inst out]]
        } elseif {$mterm eq "SI"} {
            lappend labels shift
        } elseif {$mterm eq "SE"} {
            lappend labels scan_enable
        } else {
            lappend labels data
        }
    }
    set ::reaches($name) [lsort -unique $labels]
}

# ----------------------------------------------------------------------------
# Causes
# ----------------------------------------------------------------------------
# Names of the flow's commands decide first. Buffers with the repair's
# general names go by the source of their tree: the clock, scan_en, a reset
# synchronizer or a bus between units, else by the command that made them.
set reset_registers {u_reset.* u_core_reset_sync.* u_reg_reset_sync.* core_reset_n* lane_reset_n*}

proc is_reset_register {source} {
    lassign $source kind name
    if {$kind ne "pin"} {
        return 0
    }
    foreach pattern $::reset_registers {
        if {[string match $pattern [file dirname $name]]} {
            return 1
        }
    }
    return 0
}

# A reset synchronizer's output is its register, or the gate that joins the
# register and scan_en
proc is_reset {source} {
    if {[is_reset_register $source]} {
        return 1
    }
    lassign $source kind name
    if {$kind ne "pin"} {
        return 0
    }
    set inst [$::block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
        return 0
    }
    set inputs {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend inputs [lrange [source_of [$pin getNet]] 0 1]
        }
    }
    set from_register 0
    foreach input $inputs {
        incr from_register [is_reset_register $input]
    }
    expr {$from_register > 0 && [list port scan_en] in $inputs}
}

set causes {
    clock       "clock tree and H-tree"
    hold        "hold repair"
    setup       "setup repair, rebuffering"
    electrical  "slew, cap and fanout repair"
    wire_tile   "long wires, tile lanes"
    wire_spine  "long wires, range-FFT spine"
    wire_chain  "long wires, flag chain"
    wire_other  "long wires, other nets"
    scan_en     "scan_en fanout"
    reset       "reset fanout"
    port        "port buffers"
    tie         "tie cells"
    other       "other"
}
set makers {clkbuf clock_ bank_clock hold rebuffer remap load_slew max_length wire split input output port_buffer}

proc made_by {name master} {
    if {[string match TIE* $master]} {
        return tie_copy
    }
    foreach prefix $::makers {
        if {[string match ${prefix}* $name]} {
            if {$prefix in {rebuffer load_slew max_length wire split} && [dict exists $::placed $name]} {
                return placement
            }
            return [string trimright $prefix _]
        }
    }
    return unnamed
}

proc cause_of {inst maker} {
    set output [pin_net $inst out]
    switch -- $maker {
        tie_copy                           { return tie }
        clkbuf - clock - bank_clock        { return clock }
        hold                               { return hold }
        input - output - port_buffer       { return port }
        remap                              { return setup }
    }
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
        return clock
    }
    if {![is_buffer $inst] || [pin_net $inst in] eq "NULL"} {
        return other
    }

    set source [source_of [pin_net $inst in]]
    lassign $source kind source_name source_net
    if {[$source_net getSigType] eq "CLOCK" || ($kind eq "port" && $source_name in {clk reg_clk})
        || [string match */GCLK $source_name]} {
        return clock
    }
    if {$kind eq "port" && $source_name eq "scan_en"} {
        return scan_en
    }
    if {[is_reset $source]} {
        return reset
    }

    set labels [reach $source_net]
    if {$kind eq "port"} {
        lappend labels [bus_of $source_name]
    } elseif {$kind eq "pin" && [string match u_lane* $source_name]} {
        lappend labels [bus_of [file tail $source_name]]
    }
    foreach bus {tile spine chain} {
        if {$bus in $labels} {
            return wire_$bus
        }
    }
    switch -- $maker {
        max_length - wire                  { return wire_other }
        load_slew - split - placement      { return electrical }
        rebuffer                           { return setup }
    }
    return other
}

# Hold buffers by the loads they protect
proc hold_kind {inst} {
    set labels [reach [pin_net $inst out]]
    set kinds  [lsort -unique [lmap label $labels {
        expr {$label in {shift scan_enable} ? $label : ($label in {output_port partition} ? "boundary" : "data")}
    }]]
    expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}
}

# First hold buffer of the series that holds this one
proc series_head {inst} {
    while {[pin_net $inst in] ne "NULL"} {
        set driver [[pin_net $inst in] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set above [$driver getInst]
        if {![string match hold* [$above getName]] || [dict exists $::synthesized [plain [$above getName]]]} {
            break
        }
        set inst $above
    }
    plain [$inst getName]
}

# Setup and hold slack and the least delay of a cell with output Y, empty
# where nothing is timed
proc timing {inst} {
    set name   [plain [$inst getName]]
    set output [get_pins -quiet $name/Y]
    set input  [get_pins -quiet $name/A]
    set values {}
    foreach {pin property} [list $output slack_max $output slack_min $output arrival_min $input arrival_min] {
        set value ""
        if {[llength $pin] == 1} {
            set value [get_property $pin $property]
            if {![string is double -strict $value] || abs($value) > 1e6} {
                set value ""
            }
        }
        lappend values $value
    }
    lassign $values setup hold arrival_out arrival_in
    set delay [expr {$arrival_out ne "" && $arrival_in ne "" ? $arrival_out - $arrival_in : ""}]
    list $setup $hold $delay
}

# ----------------------------------------------------------------------------
# Census
# ----------------------------------------------------------------------------
foreach {cause title} $causes {
    dict set count $cause 0
    dict set area  $cause 0.0
}
set physical [dict create]
set kept     0
set macros   0
set rows     {}

foreach inst [$block getInsts] {
    set master      [$inst getMaster]
    set master_name [$master getName]
    set name        [plain [$inst getName]]
    set size        [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]

    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[string match FILLER* $master_name] || [$master getType] eq "CORE_SPACER"} {
        dict incr physical filler
        continue
    }
    if {[string match DECAP* $master_name]} {
        dict incr physical decap
        continue
    }
    if {[string match TAPCELL* $master_name] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
        dict incr physical [expr {[string match PHY_EDGE* $name] ? "endcap" : "tap"}]
        continue
    }
    if {[dict exists $synthesized $name]} {
        incr kept
        continue
    }

    set maker [made_by $name $master_name]
    set cause [cause_of $inst $maker]
    if {[pin_net $inst in] ne "NULL"} {
        lassign [source_of [pin_net $inst in]] kind source net
        set net [plain [$net getName]]
    } else {
        set source tie
        set net    [expr {[pin_net $inst out] eq "NULL" ? "-" : [plain [[pin_net $inst out] getName]]}]
    }
    set detail ""
    set head   ""
    if {$cause eq "hold"} {
        set detail [hold_kind $inst]
        set head   [series_head $inst]
    }
    dict incr count $cause
    dict set area $cause [expr {[dict get $area $cause] + $size}]
    lappend rows [list $name $master_name $cause $maker $net [plain $source] $size {*}[timing $inst] $detail $head]
}

set standard [expr {[dict size $synthesized] - $macros}]
if {$kept < 0.9 * $standard} {
    fail "only $kept of the $standard cells of $::env(BUFFER_NETLIST) are in $::env(BUFFER_DB)"
}
set column [dict create name 0 master 1 cause 2 maker 3 net 4 source 5 area 6 setup 7 hold 8 delay 9 load 10 head 11]

# ----------------------------------------------------------------------------
# Hold buffers beyond the margin
# ----------------------------------------------------------------------------
# The buffers of a series share their paths. In each series the buffers of
# least delay are counted spare while their delays sum to no more than the
# series' worst hold slack less the margin. Taking one out also changes the
# loads and wires around it, so the count is an estimate.
set hold_margin [expr {[info exists ::env(BUFFER_HOLD_MARGIN)] ? $::env(BUFFER_HOLD_MARGIN) : 0.0}]
set series [dict create]
foreach row [lsearch -all -inline -index 2 $rows hold] {
    dict lappend series [lindex $row 11] $row
}
set spare [dict create]
dict for {head members} $series {
    set worst ""
    foreach row $members {
        set hold [lindex $row 8]
        if {$hold ne "" && ($worst eq "" || $hold < $worst)} {
            set worst $hold
        }
    }
    if {$worst eq ""} {
        continue
    }
    set room [expr {$worst - $hold_margin}]
    foreach row [lsort -real -index 9 [lsearch -all -inline -not -index 9 $members ""]] {
        set room [expr {$room - [lindex $row 9]}]
        if {$room < 0} {
            break
        }
        dict set spare [lindex $row 0] 1
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set added      [llength $rows]
set added_area 0.0
set cell_area  0.0
foreach row $rows {
    set added_area [expr {$added_area + [lindex $row 6]}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE}
        && ![string match FILLER* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}

proc area_of {rows} {
    set sum 0.0
    foreach row $rows {
        set sum [expr {$sum + [lindex $row 6]}]
    }
    return $sum
}

set report [open $::env(BUFFER_REPORT).txt w]
puts $report "Cells added by layout in [$block getName]"
puts $report "database $::env(BUFFER_DB)"
puts $report "netlist  $::env(BUFFER_NETLIST)"
if {[dict size $placed]} {
    puts $report "placed   $::env(BUFFER_PLACED)"
}
puts $report ""
puts $report [format "%-36s %8d" "synthesized cells" $standard]
puts $report [format "%-36s %8d" "synthesized cells kept" $kept]
puts $report [format "%-36s %8d" "synthesized cells removed" [expr {$standard - $kept}]]
puts $report [format "%-36s %8d   %9.1f um2" "cells added by layout" $added $added_area]
puts $report [format "%-36s %8d   %9.1f um2" "standard cells in the layout" [expr {$kept + $added}] $cell_area]
dict for {kind number} $physical {
    puts $report [format "%-36s %8d" "physical, $kind" $number]
}

# Causes
puts $report ""
puts $report [format "%-30s %7s %9s %6s %8s %9s  %s" cause cells area_um2 area% untimed/ worst_ps "made by"]
puts $report [format "%-30s %7s %9s %6s %8s %9s" "" "" "" "" ">[format %.0f $large_slack_ps]ps" setup]
foreach {cause title} $causes {
    set members [lsearch -all -inline -index 2 $rows $cause]
    set makers_of [dict create]
    set relaxed 0
    set worst ""
    foreach row $members {
        dict incr makers_of [lindex $row 3]
        set setup [lindex $row 7]
        if {$setup eq "" || $setup > $large_slack_ps} {
            incr relaxed
        }
        if {$setup ne "" && ($worst eq "" || $setup < $worst)} {
            set worst $setup
        }
    }
    set made [join [lmap {maker number} [lsort -stride 2 -index 1 -integer -decreasing $makers_of] {
        string cat $maker " " $number
    }] ", "]
    puts $report [format "%-30s %7d %9.1f %6.2f %8d %9s  %s" $title [llength $members] [area_of $members] \
        [expr {100.0 * [area_of $members] / $cell_area}] $relaxed \
        [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $made]
}
puts $report [format "%-30s %7d %9.1f %6.2f" total $added $added_area [expr {100.0 * $added_area / $cell_area}]]

# Hold buffers by their loads
puts $report ""
puts $report [format "%-30s %7s %9s %7s %9s" "hold buffers by load" cells area_um2 "spare" area_um2]
puts $report [format "%-30s %7s %9s %7s" "(spare beyond [format %.0f $hold_margin] ps)" "" "" "estimate"]
set hold_rows [lsearch -all -inline -index 2 $rows hold]
foreach kind {data shift scan_enable boundary mixed all} {
    set members [expr {$kind eq "all" ? $hold_rows : [lsearch -all -inline -index 10 $hold_rows $kind]}]
    set spared  {}
    foreach row $members {
        if {[dict exists $spare [lindex $row 0]]} {
            lappend spared $row
        }
    }
    puts $report [format "%-30s %7d %9.1f %7d %9.1f" $kind [llength $members] [area_of $members] \
        [llength $spared] [area_of $spared]]
}

# Nets with the most cells of each cause
puts $report ""
puts $report "Source nets with the most added cells of each cause, with the worst setup slack of those cells (ps)"
foreach {cause title} $causes {
    set per_net [dict create]
    set worst   [dict create]
    set driver  [dict create]
    foreach row [lsearch -all -inline -index 2 $rows $cause] {
        lassign $row name master cause maker net source
        dict incr per_net $net
        dict set driver $net $source
        set setup [lindex $row 7]
        if {$setup ne "" && (![dict exists $worst $net] || $setup < [dict get $worst $net])} {
            dict set worst $net $setup
        }
    }
    if {[dict size $per_net] == 0} {
        continue
    }
    puts $report ""
    puts $report $title
    foreach {net number} [lrange [lsort -stride 2 -index 1 -integer -decreasing $per_net] 0 [expr {2 * $top_nets - 1}]] {
        set setup [expr {[dict exists $worst $net] ? [format %.1f [dict get $worst $net]] : "-"}]
        puts $report [format "  %-28s %-52s %6d %9s" $net [dict get $driver $net] $number $setup]
    }
}

# Cells of no cause, every one
puts $report ""
puts $report "Cells of no cause: [dict get $count other]"
foreach row [lsearch -all -inline -index 2 $rows other] {
    lassign $row name master cause maker net source
    puts $report [format "  %-48s %-24s %s" $name $master $net]
}
close $report

set table [open $::env(BUFFER_REPORT).tsv w]
puts $table [join [concat [dict keys $column] spare] \t]
foreach row $rows {
    puts $table [join [concat $row [dict exists $spare [lindex $row 0]]] \t]
}
close $table

puts "INFO  buffer_causes [$block getName]: $added cells added ([format %.1f $added_area] um2),\
      [dict get $count other] of no cause, report $::env(BUFFER_REPORT).txt"
