source flow/$::env(LEVEL).tcl
source flow/checks.tcl

# design
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_64x256.lef
foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_constraints $::env(SDC)

# frozen floorplan of the base revision
source $::env(FROZEN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$frozen_dbu != $dbu} { error "the frozen floorplan has another database unit" }

# outline
set to_microns [list apply {{box} { lmap value $box { expr {$value / double($::dbu)} } }}]
initialize_floorplan -site asap7sc7p5t -die_area [{*}$to_microns $frozen_die] -core_area [{*}$to_microns $frozen_core]
source $platform/openRoad/make_tracks.tcl

# macros where the base revision placed them
foreach place $frozen_macros {
    lassign $place name x y orientation status
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "macro $name of the frozen floorplan is not in the netlist" }
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} { error "macro [$inst getName] has no place in the frozen floorplan" }
}
puts "macros placed as frozen: [llength $frozen_macros]"

# rows and taps
# the base revision's tap command on the same rows and macros, checked cell by cell below
set halo [expr {[info exists sram_halo] ? $sram_halo : $bank_halo}]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo
foreach place $frozen_taps {
    lassign $place name x y orientation
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orientation} {
        error "tap $name differs from the frozen floorplan"
    }
}
set taps 0
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} { incr taps }
}
if {$taps != [llength $frozen_taps]} { error "$taps taps against [llength $frozen_taps] in the frozen floorplan" }
if {[llength [$block getRows]] != $frozen_rows} { error "the rows differ from the frozen floorplan" }
puts "taps as frozen: $taps"

# placement blockages
foreach box $frozen_blockages {
    lassign $box x0 y0 x1 y1 soft
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    if {$soft} { $blockage setSoft }
}

# pins
# every pin of the base revision is locked with its frozen layer and shape, and a new pin goes to the edge of the frozen clock pin
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set tech [ord::get_db_tech]
set new_pins {}
foreach pin $frozen_pins {
    lassign $pin name shapes
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pin $name of the frozen floorplan is not in the netlist" }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
    $bpin setPlacementStatus LOCKED
}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { lappend new_pins [$bterm getName] }
}
if {[llength $new_pins] > 0} {
    lassign [lindex [lsearch -index 0 -inline $frozen_pins clk] 1 0] layer x0 y0 x1 y1
    lassign $frozen_die die_x0 die_y0 die_x1 die_y1
    set edges [list left [expr {$x0 - $die_x0}] right [expr {$die_x1 - $x1}] bottom [expr {$y0 - $die_y0}] top [expr {$die_y1 - $y1}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
    set_io_pin_constraint -region $edge:* -pin_names $new_pins
    place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance 1 -min_distance_in_tracks
}
foreach pin $frozen_pins {
    lassign $pin name shapes
    set boxes {}
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] { lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    if {$boxes ne $shapes} { error "pin $name moved from its frozen place: $boxes, frozen $shapes" }
}
puts "pins as frozen: [llength $frozen_pins], new: [llength $new_pins]"

write_db $::env(OUT)
