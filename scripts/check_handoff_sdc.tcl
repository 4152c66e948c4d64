set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env(SDC)
set label "$level $mode $corner"
set faults {}

# the constraints must source no file and call no sign-off procedure
set handle [open $sdc]
set text [read $handle]
close $handle
set number 0
foreach line [split $text "\n"] {
    incr number
    if {[regexp {^\s*source\s} $line] || [regexp {/opt/|at_mean_arrival|mean_clock_arrival} $line]} {
        lappend faults "line $number needs the sign-off procedures: [string trim $line]"
    }
}

# cells at the corner, one file of each group as sign-off reads them
# the kit's later SIMPLE_RVT_FF file holds 56 cells again, and read after the first it would replace their delays
set platform $::env(PLATFORM_DIR)
set code [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
foreach lib $::env(BLOCK_LIBS) { read_liberty $lib }

# hand-off views of the level
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# from here a source of any file outside the hand-off folder fails the session
set allowed [file normalize [file dirname $sdc]]
rename ::source ::handoff_source
proc ::source {args} {
    set file [file normalize [lindex $args end]]
    if {![string match $::allowed/* $file]} { error "source of $file, outside the hand-off folder $::allowed" }
    uplevel 1 [list ::handoff_source {*}$args]
}

# every command must apply without a warning or an error
sta::redirect_string_begin
set stopped [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR|Error|Warning|not found|matches nothing|does nothing} $line]} { lappend faults [string trim $line] }
}
if {$stopped} {
    set at ""
    if {[regexp {, (\d+) } $error -> number]} { set at " at line $number ([string trim [lindex [split $text "\n"] $number-1]])" }
    lappend faults "read_sdc stopped$at: $error"
}
foreach procedure {at_mean_arrival mean_clock_arrival} {
    if {[info commands $procedure] ne ""} { lappend faults "$procedure is defined in the session" }
}
set_propagated_clock [all_clocks]

# every port delay must keep a reference pin that the constraints name
set named [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]*\}\]} $text]
set written [file join $::env(OUT) [file rootname [file tail $sdc]]_$corner.sdc]
write_sdc -no_timestamp $written
set handle [open $written]
set delays 0
set references {}
foreach line [split [read $handle] "\n"] {
    if {![regexp {^set_(input|output)_delay} $line]} continue
    incr delays
    if {![regexp -- {-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> pin]} {
        lappend faults "port delay without a reference pin: $line"
        continue
    }
    dict incr references $pin
}
close $handle
if {!$delays} { lappend faults "no port delay applied" }
set cited [lmap reference $named { regsub {^-reference_pin \[get_pins \{(.*)\}\]$} $reference {\1} }]
dict for {pin count} $references {
    if {$pin ni $cited} { lappend faults "$count port delays refer to $pin, which the constraints do not name" }
}

# worst slack against the sign-off run of the same mode and corner
sta::redirect_file_begin [file rootname $written]_paths.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
sta::redirect_file_end
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set figures [format "setup %.1f ps, hold %.1f ps" $setup $hold]
set reference ""
if {[file exists $::env(REPORT)]} {
    set handle [open $::env(REPORT)]
    set report [read $handle]
    close $handle
    if {[regexp "\"setup_slack_${mode}_${code}_ns\": (\[-0-9.e]+)" $report -> signoff_setup]
        && [regexp "\"hold_slack_${mode}_${code}_ns\": (\[-0-9.e]+)" $report -> signoff_hold]} {
        set reference [format ", sign-off setup %.1f ps, hold %.1f ps" [expr {$signoff_setup * 1000}] [expr {$signoff_hold * 1000}]]
    }
}
if {$setup < 0 || $hold < 0} { lappend faults "negative slack: $figures" }

set summary "$figures$reference, $delays port delays on [dict size $references] reference pins"
if {[llength $faults]} {
    foreach fault $faults { puts "fault: $fault" }
    puts "FAIL handoff sdc: $label: [llength $faults] faults, first: [lindex $faults 0]"
    exit 1
}
puts "PASS handoff sdc: $label: $summary"
