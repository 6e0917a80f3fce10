# ============================================================================
# floorplan.tcl  Lane outline, banks, rows, taps, pins, scan, grid
# ============================================================================

source flow/lane/read_views.tcl

read_verilog $level/1_synth.v
link_design ifm_lane
read_sdc constraints/ifm_lane_flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds the synthesized cells and the eight banks at 54%. Its width
# is kept at 207.84 um, so that four lanes, the spine and the service band
# give a die of about 1.5 to 1, and its height is the whole number of rows
# that first reaches that area. The core keeps four rows (1.08 um) from each
# edge.
set block        [ord::get_db_block]
set dbu          [$block getDefUnits]
set cell_area    0.0
set bank_area    0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set bank_area [expr {$bank_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# Spare cells join at placement and count toward the outline
source flow/spares.tcl
set spare_area   [spare_area lane 12]
set cell_area    [expr {$cell_area + $spare_area}]
set utilization  0.54
set row_height   0.27
set die_width    210.0
set core_width   [expr {$die_width - 2 * 1.08}]
set core_rows    [expr {int(ceil(($cell_area + $bank_area) / $utilization / $core_width / $row_height - 1e-6))}]
set die_height   [expr {$core_rows * $row_height + 2 * 1.08}]
puts [format "outline %.2f x %.2f um, %d rows, cells %.1f um2 with %.1f um2 of spares, banks %.1f um2" \
          $die_width $die_height $core_rows $cell_area $spare_area $bank_area]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set dbu        [$block getDbUnitsPerMicron]
set core_left  [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top   [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Eight banks in a row on the north edge, in pairs whose pin edges (west edge
# in R0) face each other across a 10 um channel. Pairs stand 2 um apart back
# to back. The row is centred on the core.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
    error "expected 8 banks, found [llength $banks]"
}

set bank_width   16.72
set bank_height  42.0
set channel      10.0
set gap          2.0
set row_width    [expr {8 * $bank_width + 4 * $channel + 3 * $gap}]
set x            [expr {($core_left + $core_right - $row_width) / 2.0}]

# Bank pins sit 0.06 um above a multiple of 0.048 um, so a bank bottom on
# that grid puts every pin on an M4 track.
set bank_y [expr {floor(($core_top - $bank_height) / 0.048) * 0.048}]

foreach {west east} $banks {
    place_macro -macro_name $west -location [list $x $bank_y] -orientation MY -exact
    set x [expr {$x + $bank_width + $channel}]
    place_macro -macro_name $east -location [list $x $bank_y] -orientation R0 -exact
    set x [expr {$x + $bank_width + $gap}]
}
foreach name $banks {
    [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Logic stays in the south band. Rows that reach within 1.08 um of the banks
# are removed, which leaves the channels to the router.
set halo 1.08
set band_top [expr {round(($bank_y - $halo) * $dbu)}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $band_top} {
        odb::dbRow_destroy $row
    }
}

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Lane in R0: the spine is to the west. Tile lanes and configuration enter on
# the west half of the south edge, the clock at its middle, the stream, chain,
# reset and scan on the west edge beside the logic band.
set die_middle [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $die_middle 0] -pin_size {0.024 0.4} -force_to_die_boundary

proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_full_name $port}
}
set south_end [expr {$die_middle - 4.0}]
set west_end  [expr {$bank_y - $halo}]
set_io_pin_constraint -pin_names [port_names {tin_* tout_* cfg_*}] -region bottom:2-$south_end
set_io_pin_constraint -pin_names [port_names {rf_* chain_* rst_n scan_*}] -region left:2-$west_end

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# ----------------------------------------------------------------------------
# Scan flops and power grid
# ----------------------------------------------------------------------------
source flow/lane/scan_swap.tcl
source flow/lane/power_grid.tcl

set_routing_layers -signal M2-M5 -clock M2-M5

report_design_area

write_db  $level/2_floorplan.odb
write_def $level/2_floorplan.def
