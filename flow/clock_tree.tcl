source flow/$::env(LEVEL).tcl
source flow/grade_steps.tcl
if {[info exists ::env(GRADE_SETTINGS)]} { source $::env(GRADE_SETTINGS) }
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
tool_settings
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

# SRAM clock pins on the register tree
# each SRAM gets a buffer of its own beside its clock pin, driven from the same net as the nearest leaf
# buffer, so that it is clocked one level down like the flops; a leaf that only buffers separate from the
# clock port qualifies, since the SRAMs are not gated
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
    if {$flops} { lappend leaves $inst }
}
foreach {iterm root} $sram_clocks {
    set sram [$iterm getInst]
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    foreach inst $leaves {
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
        if {$best eq "" || $distance < $best} { set best $distance; set nearest $inst }
    }
    set name [string map {. _} [$sram getName]]
    set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_$name]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts "clock of [$sram getName] from [[[$nearest findITerm A] getNet] getName], beside [$nearest getName]"
}
global_connect
detailed_placement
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
repair_setup $setup_margin
repair_hold $hold_margin
repair_design
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement
report_figures clock_tree

write_db $::env(OUT)
