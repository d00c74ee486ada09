# Core ring and grid on TopMetal1 and TopMetal2, Metal5 straps over the SRAMs
source [file join [file dirname [file normalize [info script]]] common.tcl]

read_stage 3_scan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The ring takes the pads' vdd and vss pins on its way round.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
    -offset $stripe_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $stripe_width -pitch $stripe_pitch \
    -offset $stripe_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# Their VDD!, VDDARRAY! and VSS! pins run upright on Metal4 over the full
# height, so Metal5 straps cross them and meet the TopMetal1 stripes above.
define_pdn_grid -macro -name sram -cells $sram_masters -grid_over_boundary \
    -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 2.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Pad straps
# The ring's pad connection reaches only some of the supply pads' vdd and vss
# rails, and says nothing of the rest, so each rail that it missed gets a
# strap of its own to the ring. From the core out the order is VSS ring,
# VDD ring, vss rail, vdd rail, so a strap crosses the other net on one layer
# and has to run on the other: VDD on TopMetal2, VSS on TopMetal1 where the
# ring is TopMetal2 (north and south) and on TopMetal2 where it is TopMetal1.
set tech [[ord::get_db] getTech]
set layer_tm1 [$tech findLayer TopMetal1]
set layer_tm2 [$tech findLayer TopMetal2]

proc boxes_of_net {net layer {shape ""}} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            if {$shape ne "" && [$box getWireShapeType] ne $shape} continue
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $found
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc grow {box by} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}

# The rail of a pad pin on a layer nearest the core
proc core_rail {inst pin layer} {
    set core [[block] getCoreArea]
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set best {}
    set best_distance {}
    foreach mpin [[[$inst findITerm $pin] getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $layer} continue
            set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            [$inst getTransform] apply $rect
            set distance [expr {abs(([$rect xMin] + [$rect xMax]) / 2 - $centre_x) + abs(([$rect yMin] + [$rect yMax]) / 2 - $centre_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "pdn: [$inst getName] has no $pin rail on [$layer getName]" }
    return $best
}

# One via array over the overlap of two boxes, unless the net has cuts there
# already: the router adds its own where a new wire crosses one of the same
# net. The arrays follow the technology's TopVia2 rule and are defined in the
# design, as the grid's own are.
proc add_cuts {swire area} {
    global tech
    foreach other [[$swire getNet] getSWires] {
        foreach box [$other getWires] {
            if {[$box isVia] && [overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $area]} return
        }
    }
    lassign $area x0 y0 x1 y1
    set cut [dbu 0.9]
    set space [dbu 1.06]
    set enclosure [dbu 0.55]
    set cols [expr {($x1 - $x0 - 2 * $enclosure + $space) / ($cut + $space)}]
    set rows [expr {($y1 - $y0 - 2 * $enclosure + $space) / ($cut + $space)}]
    if {$cols < 1 || $rows < 1} { error "pdn: no room for a cut in [lmap v $area { um $v }]" }
    set name pad_strap_via_${rows}_${cols}
    set via [[block] findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create [block] $name]
        $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
        set params [$via getViaParams]
        $params setBottomLayer [$tech findLayer TopMetal1]
        $params setCutLayer [$tech findLayer TopVia2]
        $params setTopLayer [$tech findLayer TopMetal2]
        $params setXCutSize $cut
        $params setYCutSize $cut
        $params setXCutSpacing $space
        $params setYCutSpacing $space
        $params setXBottomEnclosure $enclosure
        $params setYBottomEnclosure $enclosure
        $params setXTopEnclosure $enclosure
        $params setYTopEnclosure $enclosure
        $params setNumCutRows $rows
        $params setNumCutCols $cols
        $via setViaParams $params
    }
    odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

# The pad's own shapes of a pin on a layer, placed
proc pad_pin_boxes {inst pin layer} {
    set found {}
    foreach mpin [[[$inst findITerm $pin] getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $layer} continue
            set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            [$inst getTransform] apply $rect
            lappend found [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $found
}

proc intersection {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]
}

set strap_width [dbu $pad_strap_width]
set clearance [dbu $pad_strap_clearance]
set straps 0
foreach side {north south east west} {
    set vertical [expr {$side in {north south}}]
    set ring_layer [expr {$vertical ? $layer_tm2 : $layer_tm1}]
    foreach name $pads($side) {
        if {![regexp {^u_pad_(vdd|vss)_} $name]} continue
        set inst [inst_by_name $name]
        set pad_box [$inst getBBox]
        foreach net_name {VDD VSS} pin {vdd vss} {
            set net [[block] findNet $net_name]
            set strap_layer [expr {$net_name eq "VDD" || !$vertical ? $layer_tm2 : $layer_tm1}]
            set rail [core_rail $inst $pin $layer_tm1]

            # Some pads the ring's own pad connection does reach.
            set joined ""
            foreach layer [list $layer_tm1 $layer_tm2] {
                foreach box [boxes_of_net $net $layer STRIPE] {
                    if {$joined eq "" && [overlaps $box $rail]} { set joined [list $layer $box] }
                }
            }
            if {$joined ne ""} {
                lassign $joined layer box
                lassign [intersection $box $rail] x0 y0 x1 y1
                puts [format "pdn: feed %s %s %.2f %.2f" $net_name [$layer getName] \
                    [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]]
                continue
            }

            # The ring segment of this net on the pad's side
            set ring {}
            foreach box [boxes_of_net $net $ring_layer RING] {
                lassign $box x0 y0 x1 y1
                if {$vertical && $x0 <= [$pad_box xMin] && $x1 >= [$pad_box xMax]} {
                    if {$ring eq "" || abs($y0 - [lindex $rail 1]) < abs([lindex $ring 1] - [lindex $rail 1])} { set ring $box }
                }
                if {!$vertical && $y0 <= [$pad_box yMin] && $y1 >= [$pad_box yMax]} {
                    if {$ring eq "" || abs($x0 - [lindex $rail 0]) < abs([lindex $ring 0] - [lindex $rail 0])} { set ring $box }
                }
            }
            if {$ring eq ""} { error "pdn: no $net_name ring segment faces $name" }

            # Other nets' wires on the strap's layer
            set obstacles {}
            foreach other [[block] getNets] {
                if {![$other isSpecial] || $other eq $net} continue
                lappend obstacles {*}[boxes_of_net $other $strap_layer]
            }

            # First free window across the pad, from its middle out
            set span [expr {$vertical ? [$pad_box xMax] - [$pad_box xMin] : [$pad_box yMax] - [$pad_box yMin]}]
            set low [expr {$vertical ? [$pad_box xMin] : [$pad_box yMin]}]
            set placed ""
            for {set step 0} {$step < $span / 2 && $placed eq ""} {incr step [dbu 1.0]} {
                foreach sign {1 -1} {
                    set start [expr {$low + ($span - $strap_width) / 2 + $sign * $step}]
                    if {$start < $low || $start + $strap_width > $low + $span} continue
                    # The strap stops at the middle of the rail: beyond the
                    # rail's own pin shapes the pad is obstructed.
                    if {$vertical} {
                        set middle [expr {([lindex $rail 1] + [lindex $rail 3]) / 2}]
                        set strap [list $start [expr {min([lindex $ring 1], $middle)}] \
                                       [expr {$start + $strap_width}] [expr {max([lindex $ring 3], $middle)}]]
                    } else {
                        set middle [expr {([lindex $rail 0] + [lindex $rail 2]) / 2}]
                        set strap [list [expr {min([lindex $ring 0], $middle)}] $start \
                                       [expr {max([lindex $ring 2], $middle)}] [expr {$start + $strap_width}]]
                    }
                    set free 1
                    foreach box $obstacles {
                        if {[overlaps [grow $strap $clearance] $box]} { set free 0; break }
                    }
                    if {$free} { set placed $strap; break }
                }
            }
            if {$placed eq ""} { error "pdn: no room for a $net_name strap at $name" }

            set swire [odb::dbSWire_create $net ROUTED]
            odb::dbSBox_create $swire $strap_layer {*}$placed STRIPE
            if {$strap_layer ne $ring_layer} { add_cuts $swire [intersection $placed $ring] }
            if {$strap_layer ne $layer_tm1} {
                # Where the pad's own TopMetal2 of this pin lies over the rail,
                # the pad's own TopVia2 array joins the two under it, and the
                # strap joins that TopMetal2 by overlap. Cuts of ours there
                # would fall on the pad's and break the kit's TopVia2 width
                # and space rules (TV2.a, TV2.b).
                set end [intersection $placed $rail]
                set on_pad 0
                foreach box [pad_pin_boxes $inst $pin $layer_tm2] {
                    if {[overlaps $box $end]} { set on_pad 1 }
                }
                if {$on_pad} {
                    puts "pdn: $name $net_name strap joins the pad's own TopMetal2"
                } else {
                    add_cuts $swire $end
                }
            }
            incr straps

            # Feed point for the IR analysis: the strap over the pad's rail
            lassign [intersection $placed $rail] x0 y0 x1 y1
            puts [format "pdn: feed %s %s %.2f %.2f" $net_name [$strap_layer getName] \
                [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]]
        }
    }
}
puts "pdn: $straps pad straps"

write_stage 3_pdn
