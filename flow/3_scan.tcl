# Flops become muxed scan flops, in place, before the grid is built
source [file join [file dirname [file normalize [info script]]] common.tcl]

read_stage 2_floorplan

set twin [dict create {*}$scan_masters]
lassign $scan_enable_driver scan_enable_cell scan_enable_pin
set scan_enable [[[inst_by_name $scan_enable_cell] findITerm $scan_enable_pin] getNet]
if {$scan_enable eq "NULL"} { error "$scan_enable_cell drives no net" }

# Each flop is rebuilt under its own name with the scan master. SCE takes
# the qualified scan enable and SCD its own Q until the chains are stitched
# after placement.
set swapped 0
foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twin $master_name]} continue
    set scan_master [[ord::get_db] findMaster [dict get $twin $master_name]]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create [block] $scan_master $name]
    foreach {pin net} $pins { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SCE] connect $scan_enable
    set q [[$scan_flop findITerm Q] getNet]
    if {$q eq "NULL"} {
        set q [odb::dbNet_create [block] "${name}_scan_q"]
        [$scan_flop findITerm Q] connect $q
    }
    [$scan_flop findITerm SCD] connect $q
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

set left 0
foreach inst [[block] getInsts] {
    if {[dict exists $twin [[$inst getMaster] getName]]} { incr left }
}
if {$left} { error "scan: $left flops kept their plain master" }

write_stage 3_scan
