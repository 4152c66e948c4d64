# the records of two revisions, level by level, on what the second revision must keep
# partition pins may move, so the bank's pins are left out

set checked [dict create $::env(TOP) {die core pin edge partition sram} $::env(BANK) {die core sram}]
set names {die outline core outline pin pins edge edges partition partitions sram SRAMs}

proc item {dictionary key} {
    if {[dict exists $dictionary $key]} { return [dict get $dictionary $key] }
    return {}
}

proc read_record {file} {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "FAIL revisions: cannot read $file"
        exit 1
    }
    set handle [open $file]
    set record [dict create units 0]
    while {[gets $handle line] >= 0} {
        if {[lindex $line 0] in {database units}} {
            dict set record [lindex $line 0] [lindex $line 1]
        } else {
            dict set record [lindex $line 0] [lindex $line 1] [lrange $line 2 end]
        }
    }
    close $handle
    if {![dict get $record units]} {
        puts "FAIL revisions: $file has no units"
        exit 1
    }
    return $record
}

# an item as it reads in microns
proc microns {units args} {
    lmap number $args { format %.3f [expr {double($number) / $units}] }
}

proc describe {kind value units} {
    switch $kind {
        die - core { return [join [microns $units {*}$value]] }
        pin {
            lassign $value direction type shapes
            set text [list $direction $type]
            foreach shape $shapes { lappend text "[lindex $shape 0] [join [microns $units {*}[lrange $shape 1 end]]]" }
            return [join $text ", "]
        }
        partition {
            lassign $value master width height x y orientation
            return "$master [join [microns $units $width $height] { x }] at [join [microns $units $x $y]] $orientation"
        }
        sram {
            lassign $value master x y orientation
            return "$master at [join [microns $units $x $y]] $orientation"
        }
    }
}

set differences 0
proc difference {text} {
    puts "difference $text"
    incr ::differences
}

foreach level [list $::env(TOP) $::env(BANK)] {
    set base [read_record [file join $::env(BASE) $level.txt]]
    set revision [read_record [file join $::env(REVISION) $level.txt]]
    set units [dict get $base units]
    if {$units != [dict get $revision units]} {
        difference "$level units: base $units, revision [dict get $revision units] to the micron"
    }

    set counts {}
    foreach kind [dict get $checked $level] {
        set before [item $base $kind]
        set after [item $revision $kind]
        if {![dict size $before]} { difference "$level: the base revision has no [dict get $names $kind] to compare" }

        # the order along each edge, with the first place where it departs
        if {$kind eq "edge"} {
            set pins 0
            foreach edge [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
                set order [item $before $edge]
                set other [item $after $edge]
                incr pins [llength $order]
                if {$order eq $other} continue
                set position 0
                while {[lindex $order $position] eq [lindex $other $position]} { incr position }
                difference [format "%s %s edge: %d pins in the base, %d in the revision, first apart at position %d (%s against %s)" \
                    $level $edge [llength $order] [llength $other] [expr {$position + 1}] \
                    [lindex $order $position] [lindex $other $position]]
            }
            lappend counts "[dict size $before] edges with $pins pins in order"
            continue
        }

        foreach name [lsort -unique -dictionary [concat [dict keys $before] [dict keys $after]]] {
            if {![dict exists $after $name]} {
                difference "$level $kind $name: missing from the revision"
            } elseif {![dict exists $before $name]} {
                difference "$level $kind $name: only in the revision"
            } elseif {[dict get $before $name] ne [dict get $after $name]} {
                difference "$level $kind $name: base [describe $kind [dict get $before $name] $units],\
                    revision [describe $kind [dict get $after $name] $units]"
            }
        }
        if {$kind in {die core}} continue
        lappend counts "[dict size $before] [dict get $names $kind]"
    }
    puts "$level: die and core outlines, [join $counts {, }] compared"
    lappend databases [item $base database] [item $revision database]
}

lassign $databases top_base top_revision bank_base bank_revision
if {$differences} {
    puts "FAIL revisions: $differences [expr {$differences == 1 ? "difference" : "differences"}], top $top_base against $top_revision, bank $bank_base against $bank_revision"
    exit 1
}
puts "PASS revisions: top pins, outlines, partitions and SRAM placement identical, top $top_base against $top_revision,\
    bank $bank_base against $bank_revision"
