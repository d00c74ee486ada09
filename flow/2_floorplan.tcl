# Die, core, pad ring and SRAM placement
source [file join [file dirname [file normalize [info script]]] common.tcl]

read_lefs
read_libraries slow
read_verilog $build_dir/1_synth.v
link_design $design_top

# Scan-inserted area against the frozen core
set twin [dict create {*}$scan_masters]
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isPad] || [$master isCover]} continue
    if {[dict exists $twin $name]} {
        set master [[ord::get_db] findMaster [dict get $twin $name]]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# The frozen core must still hold the south row and its corridor.
set row_width(north) 0.0
set row_width(south) 0.0
set row_count(north) 0
set row_count(south) 0
foreach entry $macro_plan {
    lassign $entry pattern row order orientation
    if {$row eq "east"} continue
    set inst [sta::sta_to_db_inst [get_cells $pattern]]
    set row_width($row) [expr {$row_width($row) + [um [[$inst getMaster] getWidth]]}]
    incr row_count($row)
}
set least_width [expr {$row_width(south) + ($row_count(south) - 1) * $macro_side_gap + $southwest_corridor}]
if {$core_width < $least_width} {
    error "floorplan: the frozen core ($core_width um) is narrower than the south row and corridor ($least_width um)"
}
set core_x [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_side [expr {ceil(max($core_width + 2 * $core_x, $core_height + 2 * $core_y))}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.2f%%), die %.0f um" \
          $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}] $die_side]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad ring
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site \
    -corner_site pad_corner_site -offset [expr {$sealring_offset + $bondpad_size}]
place_pads -row IO_NORTH $pads(north)
place_pads -row IO_EAST $pads(east)
place_pads -row IO_SOUTH $pads(south)
place_pads -row IO_WEST $pads(west)
place_corners $pad_corner_master
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$pad_filler_masters
}

# Pad supplies join the core and I/O nets before the ring is closed, so that
# abutment adds no ring nets of its own.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment
place_bondpad -bond $bondpad_master u_pad_* -offset [list 5.0 [expr {-$bondpad_size}]]
place_io_terminals */pad
remove_io_rows

# Terminals move down to Metal5 over their bond pads, since no signal may
# leave Metal1 to Metal5. The shapes over the bond pad and over the pad's own
# pin go into one pin, because sign-off's router check refuses a terminal
# with several (DRT-0302).
set port_layer [[[ord::get_db] getTech] findLayer $signal_layer_top]
foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes { odb::dbBox_create $bpin $port_layer {*}$box }
    $bpin setPlacementStatus FIRM
}

# SRAMs along the core edges
# The east column is centred on the core; each row starts at its own end.
set core [[block] getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set east_height [expr {-$macro_channel}]
foreach entry $macro_plan {
    lassign $entry pattern row order orientation
    set inst [sta::sta_to_db_inst [get_cells $pattern]]
    if {![[$inst getMaster] isBlock]} { error "$pattern is no macro" }
    if {$row eq "east"} {
        set east_height [expr {$east_height + [um [[$inst getMaster] getHeight]] + $macro_channel}]
    }
}
set north_x $core_lx
set south_x [expr {$core_ux - $row_width(south) - ($row_count(south) - 1) * $macro_side_gap}]
set east_y [expr {($core_ly + $core_uy + $east_height) / 2.0}]
foreach entry [lsort -integer -index 2 $macro_plan] {
    lassign $entry pattern row order orientation
    set inst [sta::sta_to_db_inst [get_cells $pattern]]
    set width [um [[$inst getMaster] getWidth]]
    set height [um [[$inst getMaster] getHeight]]
    switch $row {
        north {
            set x $north_x
            set y [expr {$core_uy - $height}]
            set north_x [expr {$x + $width + $macro_side_gap}]
        }
        south {
            set x $south_x
            set y $core_ly
            set south_x [expr {$x + $width + $macro_side_gap}]
        }
        east {
            set x [expr {$core_ux - $width}]
            set y [expr {$east_y - $height}]
            set east_y [expr {$y - $macro_channel}]
        }
    }
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-26s %s at %.2f %.2f" $pattern $orientation $x $y]
}
set corridor [expr {$core_ux - $row_width(south) - ($row_count(south) - 1) * $macro_side_gap - $core_lx}]
if {$corridor < $southwest_corridor - 0.001} { error "south row leaves a corridor of $corridor um" }

# Rows stop short of every macro by its halo, and the placer keeps out of it.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    create_blockage -region [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
                                  [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}

# Channels between stacked SRAMs get buffers only, not logic.
set stacked {}
foreach entry $macro_plan {
    lassign $entry pattern row order orientation
    if {$row eq "east"} { lappend stacked [sta::sta_to_db_inst [get_cells $pattern]] }
}
set stacked [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $stacked]
for {set index 1} {$index < [llength $stacked]} {incr index} {
    set upper [[lindex $stacked [expr {$index - 1}]] getBBox]
    set lower [[lindex $stacked $index] getBBox]
    create_blockage -soft -region [list [um [$lower xMin]] [um [$lower yMax]] [um [$lower xMax]] [um [$upper yMin]]]
}

write_stage 2_floorplan
