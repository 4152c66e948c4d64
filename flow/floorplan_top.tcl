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

# macros by kind
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[string match fakeram* [$master getName]]} { lappend srams $inst } else { lappend banks $inst }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set banks [lsort -command $by_name $banks]
set srams [lsort -command $by_name $srams]
if {[llength $banks] != 4 || [llength $srams] != 2} { error "expected four banks and two SRAMs" }
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]

# outline
# two banks and their channel set the height, and the ratio of 1.5 sets the width
set site_width 0.054
set row_height 0.270
set die_height [expr {ceil((2 * $bank_height + $bank_channel + 2 * $die_margin) / $row_height) * $row_height}]
set die_width [expr {ceil($aspect * $die_height / $site_width) * $site_width}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "outline: %.3f x %.3f um, banks %.3f x %.3f um" $die_width $die_height $bank_width $bank_height]

# banks
# the west column faces east and the east column is mirrored to face west
# macro pins land on the 48 nm track pitch, so the north row is rounded down to keep the channel within its width
set pitch 0.048
set west $die_margin
set east [expr {$die_width - $die_margin - $bank_width}]
set south [expr {ceil($die_margin / $pitch) * $pitch}]
set north [expr {floor(($south + $bank_height + $bank_channel) / $pitch) * $pitch}]
foreach inst $banks place [list [list $west $north R0] [list $west $south R0] [list $east $north MY] [list $east $south MY]] {
    lassign $place x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# flit buffer
# both SRAMs sit at the south end of the spine, one on each side, with their pins facing the packer between them
set spine_west [expr {$west + $bank_width + $sram_bank_gap}]
set spine_east [expr {$east - $sram_bank_gap - $sram_width}]
foreach inst $srams place [list [list $spine_west MY] [list $spine_east R0]] {
    lassign $place x orientation
    place_macro -macro_name [$inst getName] -location [list $x $die_margin] -orientation $orientation
    $inst setPlacementStatus FIRM
}
check_macros

# rows and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $bank_halo -halo_width_y $bank_halo

# room at the SRAM pins
# a strip along each pin edge is kept free of the first placement for the hold buffers that the SRAM inputs need
foreach inst $srams {
    set box [$inst getBBox]
    set reach [expr {int($sram_pin_strip * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set strip [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    } else {
        set strip [odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
    }
    $strip setSoft
}

# pins
# the spine's ports sit over the spine on the north and south edges, and the pass-through
# crosses at mid-height on the west and east edges
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set spine_from [expr {$west + $bank_width + 2}]
set spine_to [expr {$east - 2}]
set middle [expr {$die_height / 2}]
set band_from [expr {$middle - $pass_band / 2}]
set band_to [expr {$middle + $pass_band / 2}]
# the clock pin sits on an M5 track, since the router draws its wider wire on tracks alone
set clock_x [expr {0.012 + round((($spine_from + $spine_to) / 2 - 0.012) / $pitch) * $pitch}]
place_pin -pin_name clk -layer $spine_layer -location [list $clock_x [expr {$die_height - 0.048}]] -pin_size {0.024 0.096}
set_io_pin_constraint -region top:$spine_from-$spine_to -pin_names [get_ports $north_ports]
set_io_pin_constraint -region bottom:$spine_from-$spine_to -pin_names [get_ports $south_ports]
set_io_pin_constraint -region left:$band_from-$band_to -pin_names [get_ports $west_ports]
set_io_pin_constraint -region right:$band_from-$band_to -pin_names [get_ports $east_ports]
place_pins -hor_layers $edge_layer -ver_layers $spine_layer -min_distance 1 -min_distance_in_tracks

write_db $::env(OUT)
