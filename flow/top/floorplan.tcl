# ============================================================================
# floorplan.tcl  Top die, partitions, scan flops, pins and grid
# ============================================================================

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(LANE_LEF)] {
  read_lef $lef
}
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS) $::env(LANE_LIB_SS)] {
  read_liberty $lib
}
read_verilog $::env(LEVEL_DIR)/1_synth.v
link_design ifm_top
read_sdc constraints/ifm_top.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# The kit gives M8 and M9 no resistance, which stops the grid analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -fitted
set_layer_rc -layer M9 -resistance 8.9e-3 -fitted

set block [ord::get_db_block]
proc micron {value} { return [expr {round($value * 1000)}] }
proc snap   {value pitch} { return [expr {floor($value / $pitch + 1e-9) * $pitch}] }

# ----------------------------------------------------------------------------
# Die and notch
# ----------------------------------------------------------------------------

# The die follows from the partition: two partitions side by side about the
# spine channel, and two rows of them above the notch, which takes a quarter
# of the die height. With 210 x 94.5 um partitions this gives 436 x 287 um.
set lane_master    [[ord::get_db] findMaster ifm_lane]
set lane_width     [expr {[$lane_master getWidth]  / 1000.0}]
set lane_height    [expr {[$lane_master getHeight] / 1000.0}]

set channel        12.0
set edge_margin     2.0
set core_margin     1.08
set die_width      [expr {2 * $lane_width + $channel + 2 * $edge_margin}]
set die_height     [expr {ceil((2 * $lane_height + 2 * $channel + $edge_margin) / 0.75)}]
set notch_width    [expr {$die_width / 5}]
set notch_height   [expr {$die_height / 4}]
set notch_x        [expr {$die_width - $notch_width}]
set spine_x        [expr {$die_width / 2}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Rows stop at the notch, which belongs to the cube-memory controller
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [micron $notch_height] || [$box xMax] <= [micron $notch_x]} continue
  set site        [$row getSite]
  set name        [$row getName]
  set orient      [$row getOrient]
  set origin      [$row getOrigin]
  set site_width  [$site getWidth]
  set sites       [expr {([micron $notch_x] - [lindex $origin 0]) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] \
    $orient HORIZONTAL $sites $site_width
}

# The routing blockages stand 0.1 um back from the notch edges, so that the
# pins that end on those edges keep their spacing to them
set notch_clearance 0.1
create_blockage -region [list $notch_x 0 $die_width $notch_height]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  create_obstruction -layer $layer -region [list [expr {$notch_x + $notch_clearance}] 0 \
                                                 $die_width [expr {$notch_height - $notch_clearance}]]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Mirrored pairs about the spine. Lane pins are on M4 and M5, whose tracks
# repeat every 48 nm from 12 nm, so R0 origins sit on that pitch and MY
# copies put their east edge there (pins mirror about the cell's middle).
set track_pitch    0.048

set west_edge  [expr {[snap [expr {$spine_x - $channel / 2}] $track_pitch] + $track_pitch / 2}]
set west_x     [expr {$west_edge - $lane_width}]
set east_x     [snap [expr {$west_edge + $channel}] $track_pitch]
set lower_y    [snap [expr {$notch_height + $channel}] $track_pitch]
set upper_y    [snap [expr {$lower_y + $lane_height + $channel}] $track_pitch]

place_macro -macro_name u_lane0 -location [list $west_x $upper_y] -orientation MY -exact
place_macro -macro_name u_lane1 -location [list $east_x $upper_y] -orientation R0 -exact
place_macro -macro_name u_lane2 -location [list $west_x $lower_y] -orientation MY -exact
place_macro -macro_name u_lane3 -location [list $east_x $lower_y] -orientation R0 -exact

puts [format "die %.2f x %.2f um, notch %.2f x %.2f um\n" $die_width $die_height $notch_width $notch_height]
puts [format "spine channel %.3f um, middle channel %.3f um, notch gap %.3f um" \
  [expr {$east_x - $west_edge}] [expr {$upper_y - $lower_y - $lane_height}] \
  [expr {$lower_y - $notch_height}]]

set lane_halo 1.0
foreach lane [get_cells u_lane*] {
  [sta::sta_to_db_inst $lane] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Flag memories
# ----------------------------------------------------------------------------

# At the south end of the spine, pins facing each other across it. Their
# pins sit 60 nm above a multiple of 48 nm, so a bottom edge on the track
# pitch puts every pin on an M4 track.
set memory_master [[ord::get_db] findMaster fakeram7_128x64]
set memory_width  [expr {[$memory_master getWidth]  / 1000.0}]
set memory_height [expr {[$memory_master getHeight] / 1000.0}]
set memory_gap    16.0
set memory_y      [snap [expr {$lower_y - 8.0 - $memory_height}] $track_pitch]

set memory_west [get_cells -filter "ref_name == fakeram7_128x64" *u_flag_ram0*]
set memory_east [get_cells -filter "ref_name == fakeram7_128x64" *u_flag_ram1*]
place_macro -macro_name [get_full_name $memory_west] -orientation MY \
  -location [list [snap [expr {$spine_x - $memory_gap / 2 - $memory_width}] $track_pitch] $memory_y]
place_macro -macro_name [get_full_name $memory_east] -orientation R0 \
  -location [list [snap [expr {$spine_x + $memory_gap / 2}] $track_pitch] $memory_y]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/top/scan_swap.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $lane_halo -halo_width_y $lane_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Spreads a bus evenly along an edge, alternating over the layers given and
# snapping each pin to its layer's track. Each pin is 0.2 um long and ends on
# the boundary, on the side given by inward (+1 or -1).
proc place_edge_pins {ports layers direction boundary inward start end} {
  set tech   [ord::get_db_tech]
  set block  [ord::get_db_block]
  set length 0.2
  set centre [expr {$boundary + $inward * $length / 2}]
  set step   [expr {($end - $start) / [llength $ports]}]
  set index  0
  foreach port $ports {
    set layer  [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set width  [expr {[$layer getWidth] / 1000.0}]
    set grid   [$block findTrackGrid $layer]
    if {$direction eq "vertical"} {
      set pattern [$grid getGridPatternX 0]
      set size    [list $width $length]
    } else {
      set pattern [$grid getGridPatternY 0]
      set size    [list $length $width]
    }
    set origin [expr {[lindex $pattern 0] / 1000.0}]
    set pitch  [expr {[lindex $pattern 2] / 1000.0}]
    set along  [expr {$start + ($index + 0.5) * $step}]
    set along  [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    if {$direction eq "vertical"} {
      set location [list $along $centre]
    } else {
      set location [list $centre $along]
    }
    place_pin -pin_name [get_name $port] -layer [$layer getName] -location $location -pin_size $size
    incr index
  }
}

# Tile input on the notch's west-facing edge, repaired output on its
# north-facing edge. Neither is a die edge, so the pins stand inside the die
# and end on the notch boundary.
set tile_ports [get_ports {tile_data[*] tile_valid tile_last tile_frame_start tile_bin[*] tile_ready}]
set rep_ports  [get_ports {rep_data[*] rep_valid rep_last rep_bin[*] rep_ready}]
place_edge_pins $tile_ports {M4 M6} horizontal $notch_x      -1 2.0 [expr {$notch_height - 2.0}]
place_edge_pins $rep_ports  {M5 M7} vertical   $notch_height +1 [expr {$notch_x + 2.0}] [expr {$die_width - 2.0}]

# The clock enters at the foot of the spine, where its trunk starts
place_pin -pin_name clk -layer M7 -location [list $spine_x 0] -force_to_die_boundary

# Die-edge pins on M7, which may cross the partitions, so that the
# range-FFT pins beside the spine need no jog in the narrow north margin.
# The chains of the upper partitions (0 to 7) leave at the north edge, 60 um
# from their scan pins. Taken to the south edge, u_lane0's scan outputs used
# 15 ps more of the cycle than the partition's output budget leaves the top.
set upper_chains {0 1 2 3 4 5 6 7}
set lower_chains {8 9 10 11 12 13 14 15 16 17 18 19}
set upper_scan  [get_ports [concat [lmap chain $upper_chains {string cat scan_in\[$chain\]}] \
                                   [lmap chain $upper_chains {string cat scan_out\[$chain\]}]]]
set lower_scan  [get_ports [concat [lmap chain $lower_chains {string cat scan_in\[$chain\]}] \
                                   [lmap chain $lower_chains {string cat scan_out\[$chain\]}]]]
set north_ports [concat [get_ports {rfft_*}] $upper_scan]
set south_ports [concat [get_ports {reg_* rst_n scan_en}] $lower_scan]
set_io_pin_constraint -pin_names $north_ports -region top:[expr {$spine_x - 16}]-[expr {$spine_x + 16}]
set_io_pin_constraint -pin_names $south_ports -region bottom:[expr {$spine_x - 30}]-[expr {$spine_x + 30}]
place_pins -hor_layers {M4 M6} -ver_layers {M7}

source flow/top/power.tcl

# ----------------------------------------------------------------------------
# Routing blockages over partitions
# ----------------------------------------------------------------------------

# The top routes only M6 and M7 over a partition. The abstract blocks M1 to
# M5 as well, but these blockages keep the rule whatever abstract is read.
# They stop 1 um short of the edges so that the boundary pins stay
# reachable, and they come after the grid, whose via stacks they would block.
foreach lane [get_cells u_lane*] {
  set box [[sta::sta_to_db_inst $lane] getBBox]
  set x0  [expr {[$box xMin] / 1000.0 + 1}]
  set y0  [expr {[$box yMin] / 1000.0 + 1}]
  set x1  [expr {[$box xMax] / 1000.0 - 1}]
  set y1  [expr {[$box yMax] / 1000.0 - 1}]
  foreach layer {M1 M2 M3 M4 M5} {
    create_obstruction -layer $layer -region [list $x0 $y0 $x1 $y1]
  }
}

write_db  $::env(LEVEL_DIR)/2_floorplan.odb
write_def $::env(LEVEL_DIR)/2_floorplan.def
