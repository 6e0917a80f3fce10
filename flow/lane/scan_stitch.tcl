# ============================================================================
# scan_stitch.tcl  Four scan chains ordered by placement
# ============================================================================

# Flops are taken in a serpentine over 5.4 um bands of the logic area, and
# the walk is cut into four chains of nearly equal length. Synchronizer flops
# are plain flops and so are in no chain. The RTL ties scan_out low; each
# port is taken off its tie and given the last flop of its chain.

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set band       [expr {round(5.4 * $dbu)}]
set chains     4

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $key $inst]
    }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

set count  [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]

for {set chain 0} {$chain < $chains} {incr chain} {
    set port_in  [$block findBTerm "scan_in\[$chain\]"]
    set port_out [$block findBTerm "scan_out\[$chain\]"]

    # Scan input: a port that drives nothing yet may have no net
    set net [$port_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port_in connect $net
    }

    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    foreach member $members {
        set flop [lindex $member 2]
        set si   [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
            [$flop findITerm QN] connect $net
        }
    }

    # Scan output: off the tie, onto the last flop
    $port_out disconnect
    $port_out connect $net
    puts "scan chain $chain: [llength $members] flops"
}

# Ties that lost their last load
foreach inst [$block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm L] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            odb::dbInst_destroy $inst
        }
    }
}
