source flow/load.tcl
load_design [result 1_synth.v]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc area_um2 {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# NETLIST
# Each tie cell gets one load, which also gives every scan output its own tie for the stitching step.
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# CORE AND DIE
# Flip-flops count at the area of their scan twins, which the scan step swaps in before placement.
proc placed_area {inst} {
  set master [$inst getMaster]
  set scan_twin [[ord::get_db] findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]
  if {$scan_twin ne "NULL" && [$master isSequential]} {
    set master $scan_twin
  }
  return [area_um2 $master]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + [placed_area $inst]}]
  }
}

# The outline is locked at what 56% of the placed netlist with scan flops gave at RTL freeze: a
# 1,734.24 x 1,735.02 um core in a 2,426 um die. The utilization that the netlist gives in it is
# printed, and area that later stages add is held down at its causes, not by a larger die.
set site_width 0.48
set row_height 3.78
set core_width [snap $::env(CORE_WIDTH) $site_width]
set core_height [snap $::env(CORE_HEIGHT) $row_height]
set die_size $::env(DIE_SIZE)
set core_x0 [snap [expr {($die_size - $core_width) / 2}] $site_width]
set core_y0 [snap [expr {($die_size - $core_height) / 2}] $row_height]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "Core %.2f x %.2f um, die %.0f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_width $core_height $die_size $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area "0 0 $die_size $die_size" \
  -core_area "$core_x0 $core_y0 $core_x1 $core_y1" \
  -site CoreSite

# TRACKS
# The kit's own track file misses the cells' pin grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PAD ROWS
# Bond pad and seal ring take the outer 140 um, the pads the next 180 um.
set pad_depth 180.0
set pad_width 80.0
set pad_site_offset [expr {$::env(PAD_RING_DEPTH) - $pad_depth - 25.0}]
set row_start [expr {$pad_site_offset + $pad_depth}]
set row_end [expr {$die_size - $pad_site_offset - $pad_depth}]

# MACROS
proc find_macro {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]] \
        && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "Expected one macro $master_pattern named $name_pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [um [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [um [[$inst getMaster] getHeight]]
}

# Locations fall on the site grid, rounded towards the core's lower left, and are kept exactly.
# The location is the lower left corner of the turned outline. place_macro is not used, because it
# checks a turned macro's outline as if it were upright.
proc place {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round(floor($x / 0.48 + 1e-6) * 0.48 * $dbu)}]
  set y [expr {round(floor($y / 0.42 + 1e-6) * 0.42 * $dbu)}]
  $inst setOrient $orientation
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

set halo $::env(MACRO_HALO)
set ring_channel $::env(RING_CHANNEL)
set stack_channel $::env(STACK_CHANNEL)

set ring_gps [find_macro RM_IHPSG13_2P_512x16* *u_ring_gps/*]
set ring_bds [find_macro RM_IHPSG13_2P_512x16* *u_ring_bds/*]
set ring_glo [find_macro RM_IHPSG13_2P_512x16* *u_ring_glo/*]
set state_ram [find_macro RM_IHPSG13_1P_512x64* *]
set filter_ram [find_macro RM_IHPSG13_1P_64x64* *]
set fifo_ram [find_macro RM_IHPSG13_1P_512x32* *]
set range_ram [find_macro RM_IHPSG13_1P_256x64* *u_range_ram/*]
set measure_ram [find_macro RM_IHPSG13_1P_256x64* *u_measure_ram/*]

# Macros sit flush with the core's edge where they meet it, so that no sliver of rows is left there.
# Rings in the west column beside the front-end pads, turned so that their pins face east into the core.
set ring_width [macro_height $ring_gps]
set ring_length [macro_width $ring_gps]
set column_height [expr {3 * $ring_length + 2 * $ring_channel}]
set ring_x $core_x0
set ring_y [expr {($core_y0 + $core_y1 - $column_height) / 2}]
foreach ring [list $ring_glo $ring_bds $ring_gps] {
  place $ring $ring_x $ring_y R90
  set ring_y [expr {$ring_y + $ring_length + $ring_channel}]
}
set ring_right [expr {$ring_x + $ring_width}]

# The memories keep to the core's edges with their pins towards the middle, because a macro blocks
# Metal1 to Metal4 and so every vertical wire that meets one must go round it. (Stacked in the
# north-west with the pins of each facing the back of the next, global routing overflowed over the
# stack, the more so the wider the channels between them.)
# North edge: the loop-filter RAM in the corner above the rings and the range table beside it, pins
# down.
set north_y [expr {$core_y1 - [macro_height $filter_ram]}]
if {$north_y < $ring_y - $ring_channel + $halo} {
  error "The loop-filter RAM meets the ring column"
}
place $filter_ram $core_x0 $north_y R0
set range_x [expr {$core_x0 + [macro_width $filter_ram] + $stack_channel}]
set range_right [expr {$range_x + [macro_width $range_ram]}]
if {$range_right > $core_x1} {
  error "The range table does not fit beside the loop-filter RAM: the core is too narrow"
}
place $range_ram $range_x [expr {$core_y1 - [macro_height $range_ram]}] R0
set north_bottom [expr {$core_y1 - [macro_height $range_ram]}]

# East edge: the dump FIFO under the range table's corner and the measurement store below it, both
# turned so that their pins face west, the FIFO towards the APB block and the store towards the
# solver.
set east_x [expr {$core_x1 - [macro_height $fifo_ram]}]
set fifo_y [expr {$north_bottom - $stack_channel - [macro_width $fifo_ram]}]
place $fifo_ram $east_x $fifo_y R270
set measure_x [expr {$core_x1 - [macro_height $measure_ram]}]
set measure_y [expr {$fifo_y - $stack_channel - [macro_width $measure_ram]}]
place $measure_ram $measure_x $measure_y R270

# State RAM in the south centre, mirrored so that its pins face up into the lanes. Five south pads
# must fit east of it, so it moves west where the centre leaves them too little room.
set state_width [macro_width $state_ram]
set east_pads 5
set state_right [expr {min(($core_x0 + $core_x1 + $state_width) / 2, \
  $row_end - $east_pads * $pad_width - $halo)}]
set state_x [snap [expr {$state_right - $state_width}] $site_width]
set state_y $core_y0
place $state_ram $state_x $state_y MX
set state_top [expr {$state_y + [macro_height $state_ram]}]
set state_right [expr {$state_x + $state_width}]

# Rows are cut under each macro and its halo.
cut_rows -halo_width_x $halo -halo_width_y $halo

# LANE REGIONS
# One fence a lane, in rows of two on either side of a vertical spine above the state RAM for the
# swap bus, with a horizontal spine for the sample bus between two rows. A fence is sized for the
# largest lane, and the rows fill the height between the state RAM's pin channel and the solver
# below the range table.
set lane_area [dict create]
set lane_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    dict lappend lane_cells $lane $inst
    dict lappend lane_area $lane [placed_area $inst]
  }
}
if {[dict size $lane_area] == 0} {
  error "No lane instances found"
}
set lane_area [dict map {lane areas} $lane_area {tcl::mathop::+ {*}$areas}]
set lanes [lsort -integer [dict keys $lane_area]]
set lane_rows [expr {([llength $lanes] + 1) / 2}]
set largest_lane [tcl::mathfunc::max {*}[dict values $lane_area]]
set fence_area [expr {$largest_lane / $::env(LANE_DENSITY)}]

set solver_area 0.0
foreach inst [$block getInsts] {
  if {[string match *u_solver/* [$inst getName]] && [[$inst getMaster] isCore]} {
    set solver_area [expr {$solver_area + [placed_area $inst]}]
  }
}
set solver_depth [expr {$solver_area / $::env(LANE_DENSITY) / [macro_width $range_ram]}]

set spine $::env(SPINE_WIDTH)
set zone_bottom [expr {$state_top + $ring_channel}]
set zone_top [expr {$north_bottom - $ring_channel - $solver_depth}]
set fence_height [snap [expr {($zone_top - $zone_bottom - $spine) / $lane_rows}] $row_height]
set fence_width [snap [expr {$fence_area / $fence_height}] $site_width]

# The sample spine takes the row boundary nearest the middle ring, where the sample bus enters.
set ring_middle [expr {($core_y0 + $core_y1) / 2}]
set sample_row 1
for {set row 2} {$row < $lane_rows} {incr row} {
  if {abs($zone_bottom + $row * $fence_height - $ring_middle) \
      < abs($zone_bottom + $sample_row * $fence_height - $ring_middle)} {
    set sample_row $row
  }
}

# The vertical spine runs up from the middle of the state RAM, or as near to it as the ring channel allows.
set spine_x [expr {max($state_x + $state_width / 2, $ring_right + $ring_channel + $fence_width + $spine / 2)}]
set west_edge [expr {$spine_x - $spine / 2 - $fence_width}]
set east_edge [expr {$spine_x + $spine / 2 + $fence_width}]
if {$west_edge < $ring_right + $ring_channel - 0.01 || $east_edge > $measure_x - $ring_channel} {
  error [format "Lane fences of %.0f x %.0f um do not fit beside the spines" $fence_width $fence_height]
}

foreach lane $lanes {
  set column [expr {$lane % 2}]
  set row [expr {$lane / 2}]
  set x0 [expr {$column == 0 ? $west_edge : $spine_x + $spine / 2}]
  set y0 [expr {$zone_bottom + $row * $fence_height + ($row >= $sample_row ? $spine : 0)}]
  set x0 [snap $x0 $site_width]
  set y0 [snap $y0 $row_height]
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($x0 + $fence_width) * $dbu)}] [expr {round(($y0 + $fence_height) * $dbu)}]
  set group [odb::dbGroup_create $region lane_$lane]
  foreach inst [dict get $lane_cells $lane] {
    $group addInst $inst
  }
  puts [format "Lane %d fence %.0f %.0f %.0f x %.0f um, %.0f um2 of cells" \
    $lane $x0 $y0 $fence_width $fence_height [dict get $lane_area $lane]]
}

# PAD RING
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $pad_site_offset

# Pads are spread evenly over a stretch of their row, in order from the lower or left end.
proc spread_pads {row from to names} {
  set pitch [expr {($to - $from) / [llength $names]}]
  if {$pitch < 80.0} {
    error "[llength $names] pads do not fit in [expr {$to - $from}] um of $row"
  }
  set index 0
  foreach name $names {
    place_pad -row $row -location [expr {round($from + ($index + 0.5) * $pitch - 40.0)}] $name
    incr index
  }
}

spread_pads IO_WEST $row_start $row_end {
  u_pad_fe_glo_q_1 u_pad_fe_glo_q_0 u_pad_fe_glo_i_1 u_pad_fe_glo_i_0
  u_pad_iovdd_west u_pad_vdd_west
  u_pad_fe_bds_q_1 u_pad_fe_bds_q_0 u_pad_fe_clk u_pad_fe_bds_i_1 u_pad_fe_bds_i_0
  u_pad_vss_west u_pad_iovss_west
  u_pad_fe_gps_q_1 u_pad_fe_gps_q_0 u_pad_fe_gps_i_1 u_pad_fe_gps_i_0
}

spread_pads IO_EAST $row_start $row_end {
  u_pad_apb_paddr_9 u_pad_apb_paddr_8 u_pad_apb_paddr_7 u_pad_apb_paddr_6 u_pad_apb_paddr_5
  u_pad_apb_paddr_4 u_pad_apb_paddr_3 u_pad_apb_paddr_2 u_pad_apb_paddr_1 u_pad_apb_paddr_0
  u_pad_vdd_east u_pad_vss_east
  u_pad_apb_presetn u_pad_apb_pclk u_pad_apb_psel u_pad_apb_penable u_pad_apb_pwrite
  u_pad_apb_pready u_pad_apb_pslverr
}

spread_pads IO_NORTH $row_start $row_end {
  u_pad_apb_pwdata_0 u_pad_apb_pwdata_1 u_pad_apb_pwdata_2 u_pad_apb_pwdata_3
  u_pad_apb_pwdata_4 u_pad_apb_pwdata_5 u_pad_apb_pwdata_6 u_pad_apb_pwdata_7
  u_pad_vdd_north u_pad_vss_north
  u_pad_apb_prdata_0 u_pad_apb_prdata_1 u_pad_apb_prdata_2 u_pad_apb_prdata_3
  u_pad_apb_prdata_4 u_pad_apb_prdata_5 u_pad_apb_prdata_6 u_pad_apb_prdata_7
  u_pad_irq
}

# The clock, reset and time pulse pads sit east of the state RAM, so that the core_clk trunk and the
# pps_out net enter the core beside it. The I/O supply pairs, which never reach the core, take the
# places in front of the RAM.
set south_split [expr {$state_right + $halo}]
spread_pads IO_SOUTH $row_start $south_split {
  u_pad_scan_en u_pad_test_mode u_pad_vdd_south0 u_pad_vss_south0
  u_pad_iovdd_south0 u_pad_iovss_south0 u_pad_iovdd_south1 u_pad_iovss_south1
}
spread_pads IO_SOUTH $south_split $row_end {
  u_pad_vdd_south1 u_pad_vss_south1 u_pad_core_rst_n u_pad_core_clk u_pad_pps_out
}

place_corners sg13g2_Corner

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}
remove_io_rows

# PORT PINS
# place_bondpad puts each port's pin on its bond pad, on TopMetal2, above the routing's top layer. The
# pin moves to the Metal5 shape of the pad cell's own pad pin, and the bond pad, which abuts that pin
# on every metal, stays joined to it by its own shapes. The port keeps exactly one pin, since the
# detailed router takes no more (DRT-0302).
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set pad_terms [lmap term [[$bterm getNet] getITerms] {
    expr {[[[$term getInst] getMaster] isPad] && [[$term getMTerm] getName] eq "pad" ? $term : [continue]}
  }]
  if {[llength $pad_terms] != 1} {
    continue
  }
  set pad_term [lindex $pad_terms 0]
  set transform [[$pad_term getInst] getTransform]
  set shapes {}
  foreach mpin [[$pad_term getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $metal5} {
        continue
      }
      set corners {}
      foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        set point [odb::new_Point $x $y]
        $transform apply $point
        lappend corners [$point getX] [$point getY]
      }
      lassign $corners x0 y0 x1 y1
      lappend shapes [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
    }
  }
  if {[llength $shapes] != 1} {
    error "Pad pin [[$pad_term getInst] getName]/pad has [llength $shapes] Metal5 shapes, not one"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $metal5 {*}[lindex $shapes 0]
  $bpin setPlacementStatus FIRM
  incr moved
}
set signal_pads [llength [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isPad] && [[$inst getMaster] findMTerm pad] ne "NULL" ? $inst : [continue]}
}]]
if {$moved != $signal_pads} {
  error "$moved port pins moved onto pad pins, for $signal_pads signal pads"
}
puts "$moved port pins on their pad cells' pad pins at Metal5"

# Tie cells come out of their repair placed near the origin, so they are released for global placement.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    $inst setPlacementStatus NONE
  }
}

# CHECKS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && ![$inst isPlaced]} {
    error "Pad [$inst getName] is not placed"
  }
}

write_db [result 2_floorplan.odb]
