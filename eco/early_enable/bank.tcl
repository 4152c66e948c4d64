source flow/$::env(LEVEL).tcl
source flow/checks.tcl
source $::env(LAYOUT_HOOKS)
source flow/figures.tcl
read_db $::env(IN)
source flow/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
source eco/early_enable/edit.tcl
global_route -start_incremental

# cfg_early pin beside cfg_hold, slid along the edge to the first free tracks
set hold_pin [lindex [[$block findBTerm cfg_hold] getBPins] 0]
set hold_box [lindex [$hold_pin getBoxes] 0]
set layer [$hold_box getTechLayer]
set pitch [$layer getPitch]
set boxes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
    }
}
set vertical [expr {[$hold_box getDY] > [$hold_box getDX] ? 0 : 1}]
set x0 [$hold_box xMin]; set y0 [$hold_box yMin]; set x1 [$hold_box xMax]; set y1 [$hold_box yMax]
set place ""
for {set step 2} {$step < 400 && $place eq ""} {incr step} {
    foreach sign {1 -1} {
        set shift [expr {$sign * $step * $pitch}]
        if {$vertical} {
            set candidate [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
        } else {
            set candidate [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
        }
        lassign $candidate cx0 cy0 cx1 cy1
        set clear 1
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$cx0 < $bx1 + $pitch && $cx1 > $bx0 - $pitch && $cy0 < $by1 + $pitch && $cy1 > $by0 - $pitch} { set clear 0; break }
        }
        if {$clear} { set place $candidate; break }
    }
}
if {$place eq ""} { error "no free place for cfg_early on the pin edge" }
set pin_net [new_net cfg_early]
set bterm [odb::dbBTerm_create $pin_net cfg_early]
$bterm setIoType INPUT
$bterm setSigType SIGNAL
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$place
$bpin setPlacementStatus PLACED
puts "eco: pin cfg_early at $place on [$layer getName]"

# port buffer and port register beside the hold bit's
set hold_register [find_register u_ports.hold]
lassign [center $hold_register] hx hy
# the port register's leaf of the tree is late on the mean arrival that the input's hold counts from,
# so the port buffer is followed by two more spare buffers for delay
lassign $place px0 py0 px1 py1
set x [expr {($px0 + $px1) / 2}]
set y [expr {($py0 + $py1) / 2}]
set buffered $pin_net
foreach stage {0 1 2} {
    set buffer [take_spare BUFx8_ASAP7_75t_L $x $y]
    set net [new_net cfg_early_delayed$stage]
    connect $buffer A $buffered
    connect $buffer Y $net
    set buffered $net
    lassign [center $buffer] x y
}
set port_register [take_spare SDFHx1_ASAP7_75t_R $hx $hy]
set enable_n [new_net early_enable_n]
connect $port_register D $buffered
connect $port_register CLK [clock_of $hold_register]
connect $port_register QN $enable_n
set inverter [take_spare INVx2_ASAP7_75t_L {*}[center $port_register]]
set enable [new_net early_enable]
connect $inverter A $enable_n
connect $inverter Y $enable

# the entries' early-eligible registers, in four clusters, each behind a spare buffer
set entries {}
foreach inst [$block getInsts] {
    if {[string match {u_tracker.g_entry*.u_entry.early_ready$*} [$inst getName]]} { lappend entries $inst }
}
if {[llength $entries] != 48} { error "[llength $entries] early-eligible registers, 48 expected" }
set by_x {}
foreach inst $entries { lappend by_x [list [lindex [center $inst] 0] $inst] }
set by_x [lsort -integer -index 0 $by_x]
set centers {}
foreach k {0 1 2 3} { lappend centers [center [lindex $by_x [expr {$k * 12 + 6}] 1]] }
for {set round 0} {$round < 20} {incr round} {
    set members {}
    foreach inst $entries {
        lassign [center $inst] x y
        set best 0; set best_distance ""
        for {set k 0} {$k < 4} {incr k} {
            lassign [lindex $centers $k] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} { set best $k; set best_distance $distance }
        }
        dict lappend members $best $inst
    }
    set centers {}
    for {set k 0} {$k < 4} {incr k} {
        if {![dict exists $members $k]} { lappend centers {0 0}; continue }
        set sx 0; set sy 0
        foreach inst [dict get $members $k] { lassign [center $inst] x y; incr sx $x; incr sy $y }
        set n [llength [dict get $members $k]]
        lappend centers [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
}
set branch {}
dict for {k group} $members {
    set buffer [take_spare BUFx8_ASAP7_75t_L {*}[lindex $centers $k]]
    set net [new_net early_enable_$k]
    connect $buffer A $enable
    connect $buffer Y $net
    foreach inst $group { dict set branch [$inst getName] $net }
}

# one AND-OR spare in front of each early-eligible register, its OR input left on the tie
# a spare within the plan's reach of every entry, each taken once: nearest pairs first, then augmenting paths
set reach [expr {round($spare_reach * [$block getDbUnitsPerMicron])}]
set candidates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "AO21x1_ASAP7_75t_L" && [free_spare $inst]} { lappend candidates $inst }
}
set pairs {}
foreach entry $entries {
    lassign [center $entry] ex ey
    foreach spare $candidates {
        lassign [center $spare] sx sy
        set distance [expr {abs($sx - $ex) + abs($sy - $ey)}]
        if {$distance <= $reach} { lappend pairs [list $distance [$entry getName] [$spare getName]] }
    }
}
set pairs [lsort -integer -index 0 $pairs]
set assigned {}
set taken {}
foreach pair $pairs {
    lassign $pair distance entry spare
    if {[dict exists $assigned $entry] || [dict exists $taken $spare]} continue
    dict set assigned $entry $spare
    dict set taken $spare $entry
}
set options {}
foreach pair $pairs { dict lappend options [lindex $pair 1] [lindex $pair 2] }
proc augment {entry seen_name} {
    upvar $seen_name seen
    if {![dict exists $::options $entry]} { return 0 }
    foreach spare [dict get $::options $entry] {
        if {[dict exists $seen $spare]} continue
        dict set seen $spare 1
        if {![dict exists $::taken $spare] || [augment [dict get $::taken $spare] seen]} {
            dict set ::taken $spare $entry
            dict set ::assigned $entry $spare
            return 1
        }
    }
    return 0
}
foreach entry $entries {
    if {[dict exists $assigned [$entry getName]]} continue
    set seen {}
    if {![augment [$entry getName] seen]} { error "no free AND-OR spare within reach of [$entry getName]" }
}

set index 0
foreach entry $entries {
    set spare [$block findInst [dict get $assigned [$entry getName]]]
    lassign [center $entry] ex ey
    lassign [center $spare] sx sy
    dict set used [$spare getName] [list AO21x1_ASAP7_75t_L [expr {abs($sx - $ex) + abs($sy - $ey)}]]
    $spare setDoNotTouch 0
    set gated [new_net early_ready_gated_$index]
    connect $spare A1 [pin_net $entry D]
    connect $spare A2 [dict get $branch [$entry getName]]
    connect $spare Y $gated
    connect $entry D $gated
    puts [format "eco: %s before %s, %.1f um away" [$spare getName] [$entry getName] \
        [expr {double(abs($sx - $ex) + abs($sy - $ey)) / [$block getDbUnitsPerMicron]}]]
    incr index
}

# only the touched nets are routed again; cells and fill stay where they are
route_touched
global_route -end_incremental
set violations [file rootname $::env(OUT)]_drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_placement -verbose
global_connect
check_supplies
write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def

# routed timing
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_extraction [file rootname $::env(OUT)].spef
report_figures eco
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_checks -through [get_nets early_enable] -path_delay max -format full_clock_expanded
report_checks -to [get_pins [$port_register getName]/D] -path_delay min -format full_clock_expanded
set markers [marker_count $violations]
puts "detailed route violations: $markers"
if {$markers} { error "the ECO's route leaves $markers violations, see $violations" }
