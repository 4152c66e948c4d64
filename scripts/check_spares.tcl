# run in the layout tool: IN (database), SETTINGS (the level's flow settings), and for the tracker's
# one-gate fix ENTRIES (a pattern of one register in every entry) and ENTRY_CELL (the spare it takes)
source $::env(SETTINGS)
read_db $::env(IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set checked 0
set faults 0
proc expect {condition text} {
    incr ::checked
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::faults
    }
}

# the plan of one group
set plan {}
foreach {master count} $spare_group { dict incr plan $master $count }
dict incr plan $spare_tie $spare_ties

# spares by group
set groups {}
set level_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr level_cells
    if {![regexp "^${spare_prefix}(\[0-9\]+)_" [$inst getName] -> group]} continue
    dict lappend groups $group $inst
}
set spare_cells 0
dict for {group members} $groups { incr spare_cells [llength $members] }

# a group is whole while it has every planned cell, each input on one of its ties and no output in use
proc unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} { return 0 }
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [[$other getInst] getMaster] eq [[ord::get_db] findMaster $::spare_tie]} { set tied 1 }
            }
            if {!$tied} { return 0 }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[string match TIE* [[$inst getMaster] getName]] && [string match *_tie* [$net getName]]} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { return 0 }
        }
    }
    return 1
}

set whole {}
set counts {}
dict for {group members} $groups {
    set found {}
    set free 1
    foreach inst $members {
        set master [[$inst getMaster] getName]
        dict incr found $master
        dict incr counts $master
        if {![unused $inst]} { set free 0 }
    }
    set match [expr {$free && [dict size $found] == [dict size $plan]}]
    dict for {master count} $plan {
        if {![dict exists $found $master] || [dict get $found $master] != $count} { set match 0 }
    }
    if {$match} { dict set whole $group $members }
}

# counts of each function against the plan
set group_count [dict size $groups]
puts "spares: $spare_cells cells in $group_count groups, [dict size $whole] of them whole, among $level_cells cells of the level"
dict for {master count} $plan {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    expect {$found == $count * $spare_groups} [format "%-22s %4d spares, as planned (%d groups of %d)" $master $found $spare_groups $count]
}
expect {[dict size $whole] == $spare_groups} "[dict size $whole] whole groups, as planned ($spare_groups)"
set share [expr {100.0 * $spare_cells / $level_cells}]
expect {$share >= 1.0 && $share <= 2.0} [format "spares are %.2f%% of the level's cells, within 1%% to 2%%" $share]

# the largest distance from a row position to the farthest cell of its nearest whole group
# each group is taken as its bounding box, which can only overstate the distance
set boxes {}
dict for {group members} $whole {
    set x0 {}; set y0 {}; set x1 {}; set y1 {}
    foreach inst $members {
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x0 eq "" || $cx < $x0} { set x0 $cx }
        if {$x1 eq "" || $cx > $x1} { set x1 $cx }
        if {$y0 eq "" || $cy < $y0} { set y0 $cy }
        if {$y1 eq "" || $cy > $y1} { set y1 $cy }
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
}
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# row positions: each row at its middle height, less macros and hard blockages, where a cell fits
set step [expr {round($spare_sample * $dbu)}]
set worst 0
set worst_at {}
set samples 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    set free [list [list [$row_box xMin] [$row_box xMax]]]
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$y < $ky0 || $y > $ky1} continue
        set cut {}
        foreach span $free {
            lassign $span x0 x1
            if {$kx0 > $x0} { lappend cut [list $x0 [expr {min($x1, $kx0)}]] }
            if {$kx1 < $x1} { lappend cut [list [expr {max($x0, $kx1)}] $x1] }
        }
        set free $cut
    }
    foreach span $free {
        lassign $span x0 x1
        if {$x1 - $x0 < $dbu} continue
        for {set x $x0} {$x <= $x1} {incr x $step} {
            incr samples
            set nearest {}
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                set distance [expr {max(abs($x - $bx0), abs($x - $bx1)) + max(abs($y - $by0), abs($y - $by1))}]
                if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            }
            if {$nearest eq ""} continue
            if {$nearest > $worst} { set worst $nearest; set worst_at [list $x $y] }
        }
    }
}
set worst_um [expr {double($worst) / $dbu}]
expect {$samples > 0 && [llength $boxes] > 0 && $worst_um <= $spare_reach} \
    [format "every row position within %.1f um of a whole group (largest %.1f um at %s, %d positions)" \
        $spare_reach $worst_um [lmap v $worst_at {format %.1f [expr {double($v) / $dbu}]}] $samples]

# one free spare of the fix's kind within reach of every entry, each taken once
if {[info exists ::env(ENTRIES)] && $::env(ENTRIES) ne ""} {
    set candidates {}
    dict for {group members} $whole {
        foreach inst $members {
            if {[[$inst getMaster] getName] eq $::env(ENTRY_CELL)} { lappend candidates $inst }
        }
    }
    set entries {}
    foreach inst [$block getInsts] {
        if {[string match $::env(ENTRIES) [$inst getName]]} { lappend entries $inst }
    }
    set reach [expr {round($spare_reach * $dbu)}]
    set pairs {}
    foreach entry $entries {
        set ex [expr {([[$entry getBBox] xMin] + [[$entry getBBox] xMax]) / 2}]
        set ey [expr {([[$entry getBBox] yMin] + [[$entry getBBox] yMax]) / 2}]
        foreach spare $candidates {
            set sx [expr {([[$spare getBBox] xMin] + [[$spare getBBox] xMax]) / 2}]
            set sy [expr {([[$spare getBBox] yMin] + [[$spare getBBox] yMax]) / 2}]
            set distance [expr {abs($sx - $ex) + abs($sy - $ey)}]
            if {$distance <= $reach} { lappend pairs [list $distance [$entry getName] [$spare getName]] }
        }
    }

    # nearest pairs first; an entry left over takes any spare in reach by augmenting paths
    set taken {}
    set assigned {}
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance entry spare
        if {[dict exists $assigned $entry] || [dict exists $taken $spare]} continue
        dict set assigned $entry [list $spare $distance]
        dict set taken $spare $entry
    }
    set options {}
    foreach pair $pairs { dict lappend options [lindex $pair 1] [list [lindex $pair 2] [lindex $pair 0]] }
    proc augment {entry seen_name} {
        upvar $seen_name seen
        if {![dict exists $::options $entry]} { return 0 }
        foreach option [dict get $::options $entry] {
            lassign $option spare distance
            if {[dict exists $seen $spare]} continue
            dict set seen $spare 1
            if {![dict exists $::taken $spare] || [augment [dict get $::taken $spare] seen]} {
                dict set ::taken $spare $entry
                dict set ::assigned $entry [list $spare $distance]
                return 1
            }
        }
        return 0
    }
    foreach entry [lmap inst $entries {$inst getName}] {
        if {[dict exists $assigned $entry]} continue
        set seen {}
        augment $entry seen
    }
    set farthest 0
    dict for {entry choice} $assigned { set farthest [expr {max($farthest, [lindex $choice 1])}] }
    expect {[llength $entries] == $::env(ENTRY_COUNT)} "[llength $entries] entries match $::env(ENTRIES) ($::env(ENTRY_COUNT) expected)"
    expect {[llength $entries] > 0 && [dict size $assigned] == [llength $entries]} \
        [format "a free %s within %.1f um of each of %d entries (%d matched, farthest %.1f um, %d free in whole groups)" \
            $::env(ENTRY_CELL) $spare_reach [llength $entries] [dict size $assigned] [expr {double($farthest) / $dbu}] [llength $candidates]]
}

puts "$checked checks, $faults failed"
if {$faults} { error "spare check failed" }
