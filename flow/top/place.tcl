# ============================================================================
# place.tcl  Top global placement and scan chains
# ============================================================================

set db_in 2_floorplan.odb
source flow/top/read_views.tcl

# ----------------------------------------------------------------------------
# Tile lane stages beside their pairs
# ----------------------------------------------------------------------------

# Each stage stands in the channel below its pair's pins, 40 um either side
# of the spine, so that it splits the lane between the dealer and both
# partitions of the pair. Left to the placer, both went beside the dealer
# (run 208).
set block [ord::get_db_block]
proc lane_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
lassign [lane_box u_lane0] upper_west_x0 upper_y0 upper_west_x1
lassign [lane_box u_lane1] upper_east_x0
lassign [lane_box u_lane2] lower_x0 lower_y0 lower_x1 lower_y1
set spine      [expr {($upper_west_x1 + $upper_east_x0) / 2}]
set half_width [expr {round(40 * [$block getDbUnitsPerMicron])}]
set channel    [expr {$upper_y0 - $lower_y1}]

foreach {stage y0 y1} [list u_tile_stage_upper $lower_y1 $upper_y0 \
                            u_tile_stage_lower [expr {$lower_y0 - $channel}] $lower_y0] {
  set region [odb::dbRegion_create $block $stage]
  odb::dbBox_create $region [expr {$spine - $half_width}] $y0 [expr {$spine + $half_width}] $y1
  set group [odb::dbGroup_create $region $stage]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "$stage.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "$stage: $members cells in [expr {2 * $half_width / 1000.0}] x [expr {($y1 - $y0) / 1000.0}] um below its pair"
}

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

# Chains are ordered by where the flops land, then placement is redone with
# the chains in the netlist
global_placement -skip_io -density 0.55

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Heavy clusters stand at the centres of the units where control changes
# land, thin ones along the spine, the middle channel and the band. The
# dealer's centre leaves out its four 256-bit beat and flag registers, which
# pulled it 60 um from the lane register and the hand-over state that an
# ECO there touches (run 233). The
# channel's clusters stand at the outer quarter of the upper partitions,
# clear of the tap buffers that the H-tree puts below each clock pin. A
# thin cluster at the collector's output registers covers the repaired
# output pins along the notch, which stood 161 um from the nearest spare
# with one in the lower spine instead (run 233). They are made before the
# chains, which take their flops.
source flow/spares.tcl
lassign [lane_box u_lane0] upper_west_x0 upper_y0 upper_west_x1 upper_y1
lassign [lane_box u_lane1] upper_east_x0 - upper_east_x1
set core         [$block getCoreArea]
set channel_y    [expr {($lower_y1 + $upper_y0) / 2}]
set band_y       [expr {([$core yMin] + $lower_y0) / 2}]
set upper_pair_y [expr {($upper_y0 + $upper_y1) / 2}]
set clusters [list \
  regs         heavy [placed_centre u_reg*] \
  dealer       heavy [placed_centre u_tile_dealer.* {*_data* u_tile_dealer.g_flag*}] \
  combiner     heavy [placed_centre u_flag_combiner.*] \
  collector    heavy [placed_centre u_collector.*] \
  rfft         thin  [placed_centre u_rfft_input.*] \
  stage_upper  thin  [placed_centre u_tile_stage_upper.*] \
  stage_lower  thin  [placed_centre u_tile_stage_lower.*] \
  spine_upper  thin  [list $spine $upper_pair_y] \
  notch        thin  [placed_centre u_collector.output_*] \
  channel_west thin  [list [expr {(3 * $upper_west_x0 + $upper_west_x1) / 4}] $channel_y] \
  channel_east thin  [list [expr {($upper_east_x0 + 3 * $upper_east_x1) / 4}] $channel_y] \
  band_west    thin  [list [expr {($lower_x0 + $lower_x1) / 2}] $band_y]]
set rows  [spare_rows]
set clock [[$block findBTerm clk] getNet]
foreach {name kind centre} $clusters {
  spare_cluster rows $name $kind {*}$centre $clock
}
spare_summary

# The spares join the supply nets now, since the grid's global connection
# ran before they existed
global_connect

source flow/top/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

# The top's cells fill under a tenth of its rows. A local density of 0.55
# keeps each unit gathered near its pins rather than spread over the band.
source flow/scan_enable_hold.tcl
hold_scan_enable 1
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

estimate_parasitics -placement
set stage 3_place
source flow/top/reports.tcl

write_db  $level/3_place.odb
write_def $level/3_place.def
