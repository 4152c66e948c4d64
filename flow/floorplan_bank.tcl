source flow/$::env(LEVEL).tcl
source flow/checks.tcl

# design
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_64x256.lef
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_constraints $::env(SDC)

# outline from the base netlist
# utilization counts standard cells over the core less the SRAMs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        lappend srams $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_width 0.054
set row_height 0.270
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
# rows between the two SRAMs carry the rails that join the straps over them to the rest of the grid
set side [expr {max(sqrt($cell_area / $utilization + $sram_area), 2 * ($sram_height + $sram_halo) + $sram_gap)}]
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um" $cell_area $sram_area $core_width $core_height]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SRAMs
# both sit against the west edge, one in each corner, mirrored so that their pins face east into the logic
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
# the pins land on M4 tracks, so the rows are kept on the 48 nm pitch inside the core
set pitch 0.048
set x $core_margin
set rows [list [expr {ceil($core_margin / $pitch) * $pitch}] \
    [expr {floor(($core_margin + $core_height - $sram_height) / $pitch) * $pitch}]]
foreach inst $srams y $rows {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
    $inst setPlacementStatus FIRM
}
check_macros

# rows and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# rows beside the SRAMs
# the rows between and around the SRAMs carry rails alone, because a cell placed there could be
# wired only through the SRAMs' pin edge, which the SRAM buses already fill
# the blockages stop at the taps, which must stay clear of them
set sram_edge [[[lindex $srams 0] getBBox] xMax]
set taps {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [$box xMin] < $sram_edge} {
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $sram_edge} continue
    set spans [expr {[dict exists $taps [$box yMin]] ? [lsort -integer -index 0 [dict get $taps [$box yMin]]] : {}}]
    set x [$box xMin]
    foreach span [concat $spans [list [list $sram_edge $sram_edge]]] {
        lassign $span left right
        if {$left > $x} { odb::dbBlockage_create $block $x [$box yMin] [expr {min($left, $sram_edge)}] [$box yMax] }
        set x [expr {max($x, $right)}]
    }
}

# room at the SRAM pins
# a strip along each pin edge is kept free of the first placement for the hold buffers that the SRAM inputs need
foreach inst $srams {
    set box [$inst getBBox]
    set strip [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
        [expr {[$box xMax] + int($sram_pin_strip * $dbu)}] [$box yMax]]
    $strip setSoft
}

# pins
# every pin sits on the east edge, which faces the spine, with the clock at its middle
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
# the clock pin sits on an M4 track, since the router draws its wider wire on tracks alone
set clock_y [expr {0.012 + round(($die_height / 2 - 0.012) / $pitch) * $pitch}]
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$die_width - 0.048}] $clock_y] -pin_size {0.096 0.024}
set_io_pin_constraint -region right:* -pin_names [get_ports *]
place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance 1 -min_distance_in_tracks

write_db $::env(OUT)
