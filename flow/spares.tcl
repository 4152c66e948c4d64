# spare cells in groups across the core, placed after global placement and legalized with the rest
# inputs are tied low, outputs stay open, and every spare but the flops is kept from optimization;
# the flops stay free because the tree builder stops on a dont_touch register

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# sites on which a group can stand: the rows, less macros and hard blockages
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

# free spans of each row at its middle height; a span too short for a cell is dropped
set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set free [list [list [$box xMin] [$box xMax]]]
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
        if {$x1 - $x0 >= $dbu} { lappend spans [list $x0 $x1 $y] }
    }
}

# nearest point of a free span, kept off the span's ends by half a group where the span is wide enough
proc nearest_site {x y} {
    set best ""
    set best_distance 0
    foreach span $::spans {
        lassign $span x0 x1 sy
        set margin [expr {min($::site_margin, ($x1 - $x0) / 2)}]
        set sx [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $sx $sy $margin]
            set best_distance $distance
        }
    }
    return $best
}

# the group needs room for about half its width on either side of its site
set site_margin [expr {round(4.0 * $dbu)}]
set pitch [expr {round($spare_pitch * $dbu)}]
set core [$block getCoreArea]

# a site on every grid point that has free rows within half a pitch
set sites {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set site [nearest_site $x $y]
        if {$site eq ""} continue
        lassign $site sx sy
        if {abs($sx - $x) + abs($sy - $y) > $pitch / 2} continue
        if {$site in $sites} continue
        lappend sites $site
    }
}

# row positions left out of reach get a site of their own, so channels and edges are covered too
# a group spreads about 4 um from its site, which the reach leaves room for
set cover [expr {round(($spare_reach - 4.0) * $dbu)}]
set step [expr {round($spare_sample * $dbu)}]
foreach span $spans {
    lassign $span x0 x1 y
    for {set x $x0} {$x <= $x1} {incr x $step} {
        set covered 0
        foreach site $sites {
            if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) <= $cover} { set covered 1; break }
        }
        if {$covered} continue
        set site [nearest_site $x $y]
        if {$site ne "" && $site ni $sites} { lappend sites $site }
    }
}

# the groups
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set members {}
foreach {master count} $spare_group {
    for {set i 0} {$i < $count} {incr i} { lappend members $master }
}
set group 0
foreach site $sites {
    lassign $site sx sy margin
    set prefix ${spare_prefix}${group}_
    set ties {}
    for {set i 0} {$i < $spare_ties} {incr i} {
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}tie$i]
        set net [odb::dbNet_create $block ${prefix}tied$i]
        [$tie findITerm $spare_tie_pin] connect $net
        lappend ties $tie $net
    }

    # cells side by side in two rows around the site, which legalization then spreads
    set cells {}
    set index 0
    foreach master $members {
        set name ${prefix}[string tolower [regsub {x[0-9].*} $master {}]]$index
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        lappend cells $inst
        incr index
    }
    # in a narrow span the group stands in more lines
    set x [expr {$sx - $margin}]
    set line 0
    foreach inst [concat $cells [dict keys $ties]] {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $sx + $margin && $x > $sx - $margin} {
            set x [expr {$sx - $margin}]
            incr line
        }
        set offset [expr {$line % 2 ? ($line + 1) / 2 : -$line / 2}]
        $inst setLocation $x [expr {$sy - $row_height / 2 + $offset * $row_height}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width}]
    }

    # every input on a tie, filled one tie at a time
    set nets [dict values $ties]
    set loads 0
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm connect [lindex $nets [expr {$loads / $spare_tie_fanout}]]
            incr loads
        }
    }
    if {$loads > $spare_ties * $spare_tie_fanout} { error "spare group $group has $loads inputs for $spare_ties ties" }

    foreach inst [concat $cells [dict keys $ties]] {
        if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    foreach net $nets { $net setDoNotTouch 1 }
    incr group
}
if {$group != $spare_groups} { error "the spare plan has $spare_groups groups, and the core has sites for $group" }
puts "spares: $group groups of [llength $members] cells and $spare_ties ties, on a pitch of $spare_pitch um"
