read_db $::env(IN)
set corners $::env(CORNERS)
if {[llength $corners] > 1} {
    source flow/corners.tcl
    foreach corner $corners { read_spef -corner $corner $::env(SPEF) }
} else {
    set ::env(CORNER) [dict get {slow SS fast FF} $corners]
    set ::env(BLOCK_LIBS) [string map [list _slow.lib _$corners.lib] $::env(BLOCK_LIBS)]
    source flow/libraries.tcl
    read_spef $::env(SPEF)
}

# the mode's constraints as sign-off reads them, behind the built tree
set ::clock_tree_built 1
set text ""
foreach file $::env(SDC) {
    set handle [open $file]
    append text [read $handle]
    close $handle
    read_sdc $file
}
set_propagated_clock [all_clocks]

# each clock's arrival at a register is midway between its early and late arrival
proc arrival {clock pin corner} {
    set scene [expr {[llength $::corners] > 1 ? [list -scene $corner] : {}}]
    sta::with_output_to_variable report [list report_arrival {*}$scene -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $report -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc offset {clock pin corner} {
    set mean [expr {[llength $::corners] > 1 ? [mean_clock_arrival $clock $corner] : [mean_clock_arrival $clock]}]
    format %.3f [expr {abs([arrival $clock $pin $corner] - $mean)}]
}

# reference pin of every port budget, with its distance from the mean at each corner
set references {}
foreach line [split $text "\n"] {
    if {![string match *at_mean_arrival* $line]} continue
    if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        error "cannot resolve '$line': only 'set NAME \[at_mean_arrival CLOCK\]' is taken"
    }
    set words [set ::$name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { error "$clock has no reference pin in '$words': is its tree built?" }
    set pin [lindex $words $at+1]
    set offsets [lmap corner $corners { list $corner [offset $clock $pin $corner] }]
    dict set references $name [list $clock [get_full_name $pin] [join $offsets]]
}

set handle [open $::env(RECORD) w]
dict for {name reference} $references { puts $handle [list $name {*}$reference] }
close $handle
if {![info exists ::env(OUT)]} { exit }

# picks of the sessions that loaded one corner each, as sign-off does
set alone {}
foreach record $::env(ALONE) {
    set handle [open $record]
    foreach line [split [string trim [read $handle]] "\n"] {
        lassign $line name clock pin offsets
        dict lappend alone $name [list {*}$offsets $pin]
    }
    close $handle
}

# the constraints with each reference written out and the source of the sign-off procedures left out
set lines {}
foreach line [split [string trimright $text "\n"] "\n"] {
    if {[regexp {^\s*source\s+(\S+)} $line -> file]} {
        if {[string match [pwd]/* [file normalize $file]]} { error "$file is the project's own, so it cannot be left out" }
        continue
    }
    if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]} $line -> name]} {
        lappend lines $line
        continue
    }
    lassign [dict get $references $name] clock pin offsets
    set distances [join [lmap {corner value} $offsets { string cat "$value ps at $corner" }] " and "]
    lappend lines "# $clock reference: the register nearest the mean clock arrival of the signed-off layout with both corners loaded, off the mean by $distances"
    set picks [lmap pick [dict get $alone $name] { lindex $pick 2 }]
    if {[lsort -unique [list $pin {*}$picks]] ne [list $pin]} {
        set each [lmap pick [dict get $alone $name] {
            lassign $pick corner value other
            string cat "$corner picks $other ($value ps)"
        }]
        lappend lines "# with one corner loaded, [join $each { and }]"
    }
    lappend lines "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
}
set handle [open $::env(OUT) w]
puts $handle [join $lines "\n"]
close $handle
