# placement-estimated parasitics of one level, and the shape of its clock networks

read_db $::env(IN)
source flow/libraries.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(OUT)

# the clock network from each clock port, through buffers, inverters and clock gates
# a level has a clock tree once every register is clocked through a buffer and no net of the
# network drives more than TREE_FANOUT pins
set block [ord::get_db_block]
set report [open $::env(CLOCKS) w]
foreach port $::env(CLOCK_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no clock port $port" }
    set nets [list [list [$bterm getNet] 0]]
    set widest 0
    set registers 0
    set unbuffered 0
    while {[llength $nets]} {
        lassign [lindex $nets 0] net buffered
        set nets [lrange $nets 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr sinks
            set name [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|INV|HB|ICG)} $name]} {
                set through [expr {$buffered || ![string match ICG* $name]}]
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [list [$output getNet] $through] }
                }
            } else {
                incr registers
                if {!$buffered} { incr unbuffered }
            }
        }
        if {$sinks > $widest} { set widest $sinks }
    }
    set tree [expr {$unbuffered == 0 && $widest <= $::env(TREE_FANOUT)}]
    puts $report "$port $tree $widest $registers $unbuffered"
    puts "clock $port: [expr {$tree ? "tree" : "no clock tree"}], widest net $widest pins, $registers sinks, $unbuffered without a buffer"
}
close $report
