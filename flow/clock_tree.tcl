source flow/$::env(LEVEL).tcl
source flow/checks.tcl
source flow/figures.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(IN)
source flow/corners.tcl
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use
unset_dont_use $hold_cells
estimate_parasitics -placement

# SRAM clock pins off the tree
# the tree builder would give them a macro tree of their own, clocked far from the flops around them
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match fakeram* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
}

# tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    {*}[tool_options clock_tree_synthesis]

# SRAM clock pins on the nearest leaf of the register tree
# a leaf qualifies when only buffers stand between it and the clock port, since the SRAMs are not gated
proc ungated {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    }
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![ungated $inst]} continue
    set flops 0
    foreach load [$net getITerms] { if {[[$load getMTerm] getName] eq "CLK" && [string match *DF* [[[$load getInst] getMaster] getName]]} { incr flops } }
    if {$flops} { lappend leaves $inst $net }
}
foreach {iterm root} $sram_clocks {
    lassign [[$iterm getInst] getLocation] x y
    set box [[$iterm getInst] getBBox]
    set pin_x [$box xMax]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach {inst net} $leaves {
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
        if {$best eq "" || $distance < $best} { set best $distance; set nearest $net }
    }
    $iterm connect $nearest
    puts "clock of [[$iterm getInst] getName] on [$nearest getName], [expr {$best / 1000.0}] um from its leaf buffer"
}
estimate_parasitics -placement

# port budgets against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement
report_figures clock_tree

write_db $::env(OUT)
