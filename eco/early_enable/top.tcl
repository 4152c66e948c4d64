source flow/$::env(LEVEL).tcl
source flow/checks.tcl
source $::env(LAYOUT_HOOKS)
source flow/figures.tcl

# the routed top, read from its DEF with the new bank abstract, so that the banks keep their names and places
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_64x256.lef
foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
read_def $::env(IN)
source flow/corners.tcl
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
source eco/early_enable/edit.tcl
global_route -start_incremental

# the register that a net comes from, through buffers and inverters, with the number of inversions
proc source_register {net} {
    set inversions 0
    while {1} {
        if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] $inversions] }
        lassign [driver $net] inst pin
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [pin_net $inst A]
        } elseif {[regexp {^INV} $master]} {
            set net [pin_net $inst A]
            incr inversions
        } else {
            return [list [$inst getName] $inversions]
        }
    }
}

# the driver of a register's data pin, through buffers
proc data_gate {register} {
    set net [pin_net $register D]
    while {1} {
        lassign [driver $net] inst pin
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $inst }
        set net [pin_net $inst A]
    }
}

proc expect_gate {inst pattern} {
    if {![string match $pattern [[$inst getMaster] getName]]} { error "[$inst getName] is [[$inst getMaster] getName], not $pattern" }
}

# registers of the change, found by name
set write_data0 [find_register {u_ahb.access_write_data[0]}]
set hold0 [find_register {u_core_registers.cfg_hold[0]}]
set read_data4 [find_register {u_core_registers.access_read_data[4]}]
set index {}
foreach bit {0 1 2 3} { lappend index [find_register "u_ahb.access_index\[$bit\]"] }

# capture enable of the write data, from bit 0's gate: A1 the enable's inverse, A2 and A3 the register, B1 the enable, B2 the bus
set gate [data_gate $write_data0]
expect_gate $gate AO32*
set capture [pin_net $gate B1]
set capture_n [pin_net $gate A1]
if {[lindex [source_register [pin_net $gate B2]] 0] ne "hwdata\[0\]"} { error "[$gate getName]/B2 is not on hwdata\[0\]" }
if {[lindex [source_register [pin_net $gate A2]] 0] ne [$write_data0 getName]} { error "[$gate getName]/A2 is not on its register" }

# reset and write enable of CONTROL, from hold bit 0's gate: reset on A1 and B1, the register and the write disable
# on the other A pins, the write data and the write enable on the other B pins
set gate [data_gate $hold0]
expect_gate $gate AO33*
set pins {}
foreach pin {A1 A2 A3 B1 B2 B3} { dict set pins $pin [pin_net $gate $pin] }
set reset_n ""
foreach a {A1 A2 A3} {
    foreach b {B1 B2 B3} {
        if {[dict get $pins $a] eq [dict get $pins $b]} { set reset_n [dict get $pins $a]; set reset_pins [list $a $b] }
    }
}
if {$reset_n eq ""} { error "[$gate getName] has no input common to both terms" }
set write_n ""; set write ""
foreach pin {A1 A2 A3 B1 B2 B3} {
    if {$pin in $reset_pins} continue
    set from [lindex [source_register [dict get $pins $pin]] 0]
    if {$from eq [$hold0 getName] || $from eq [$write_data0 getName]} continue
    if {[string index $pin 0] eq "A"} { set write_n [dict get $pins $pin] } else { set write [dict get $pins $pin] }
}
if {$write eq "" || $write_n eq ""} { error "[$gate getName]: the write enable was not found" }

# serve strobe of the read data, from bit 4's gate: A1 the read value, A2 and A3 the strobe, B1 the register, B2 its inverse
set read_gate [data_gate $read_data4]
expect_gate $read_gate AO32*
set serve [pin_net $read_gate A2]
if {[pin_net $read_gate A3] ne $serve} { error "[$read_gate getName]: A2 and A3 differ" }

# the write data bit from hwdata[4] on hclk, held by a spare register beside bit 0
set port [$block findBTerm {hwdata[4]}]
set hwdata [$port getNet]
if {$hwdata eq "NULL"} {
    set hwdata [new_net {hwdata[4]}]
    $port connect $hwdata
}
touch $hwdata
set port_box [$port getBBox]
set port_buffer [take_spare BUFx8_ASAP7_75t_L [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set hwdata_buffered [new_net hwdata4_buffered]
connect $port_buffer A $hwdata
connect $port_buffer Y $hwdata_buffered

lassign [center $write_data0] x y
set write_data4 [take_spare SDFHx1_ASAP7_75t_R $x $y]
set write_data4_n [new_net access_write_data4_n]
set write_data4_q [new_net access_write_data4]
connect $write_data4 CLK [clock_of $write_data0]
connect $write_data4 QN $write_data4_n
set inverter [take_spare INVx2_ASAP7_75t_L $x $y]
connect $inverter A $write_data4_n
connect $inverter Y $write_data4_q
set select [take_spare AO22x1_ASAP7_75t_L $x $y]
set write_data4_d [new_net access_write_data4_next]
connect $select A1 $capture_n
connect $select A2 $write_data4_q
connect $select B1 $capture
connect $select B2 $hwdata_buffered
connect $select Y $write_data4_d
connect $write_data4 D $write_data4_d

# CONTROL bit 4 on clk, cleared by the core reset and written with the hold bits
lassign [center $hold0] x y
set early [take_spare SDFHx1_ASAP7_75t_R $x $y]
set early_n [new_net cfg_early_n]
set early_q [new_net cfg_early]
connect $early CLK [clock_of $hold0]
connect $early QN $early_n
set inverter [take_spare INVx2_ASAP7_75t_L $x $y]
connect $inverter A $early_n
connect $inverter Y $early_q
set select [take_spare AO22x1_ASAP7_75t_L $x $y]
set early_selected [new_net cfg_early_selected]
connect $select A1 $write_n
connect $select A2 $early_q
connect $select B1 $write
connect $select B2 $write_data4_q
connect $select Y $early_selected
set reset [take_spare AO21x1_ASAP7_75t_L $x $y]
set early_d [new_net cfg_early_next]
connect $reset A1 $early_selected
connect $reset A2 $reset_n
connect $reset Y $early_d
connect $early D $early_d

# read value of bit 4: the old next state, or the bit on a served read of CONTROL (index 2)
# with QN on the index registers, index 2 is QN3 & QN2 & !QN1 & QN0
lassign [center $read_data4] x y
set index_n {}
foreach register $index { lappend index_n [pin_net $register QN] }
set high [take_spare NAND2x1_ASAP7_75t_L $x $y]
set high_n [new_net control_index_high_n]
connect $high A [lindex $index_n 3]
connect $high B [lindex $index_n 2]
connect $high Y $high_n
set low [take_spare NAND2x1_ASAP7_75t_L $x $y]
set low_n [new_net control_index_low_n]
connect $low A [lindex $index_n 0]
connect $low B $serve
connect $low Y $low_n
set served [take_spare NOR2x1_ASAP7_75t_L $x $y]
set served_net [new_net control_served]
connect $served A $high_n
connect $served B $low_n
connect $served Y $served_net
set value [take_spare NOR2x1_ASAP7_75t_L $x $y]
set value_net [new_net control_early_value]
connect $value A [lindex $index_n 1]
connect $value B $early_n
connect $value Y $value_net
set gate [take_spare AO21x1_ASAP7_75t_L $x $y]
set read_next [new_net access_read_data4_next]
connect $gate A1 $served_net
connect $gate A2 $value_net
connect $gate B [pin_net $read_data4 D]
connect $gate Y $read_next
connect $read_data4 D $read_next

# cfg_early to the four banks: a spare buffer by the register, one halfway to each bank's pin and one by the pin
# with the buffers by the pins alone on the trunk, the far pin's buffer saw a 0.34 ns slew on one layout
set trunk [take_spare BUFx8_ASAP7_75t_L {*}[center $early]]
set trunk_net [new_net cfg_early_trunk]
connect $trunk A $early_q
connect $trunk Y $trunk_net
lassign [center $trunk] trunk_x trunk_y
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set pin [[$block findInst $bank] findITerm cfg_early]
    if {$pin eq "NULL"} { error "$bank has no cfg_early pin: the bank abstract is not the ECO's" }
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set repeater [take_spare BUFx8_ASAP7_75t_L [expr {($trunk_x + $pin_x) / 2}] [expr {($trunk_y + $pin_y) / 2}]]
    set branch [new_net cfg_early_${bank}_branch]
    connect $repeater A $trunk_net
    connect $repeater Y $branch
    set buffer [take_spare BUFx8_ASAP7_75t_L $pin_x $pin_y]
    set net [new_net cfg_early_$bank]
    connect $buffer A $branch
    connect $buffer Y $net
    connect [$block findInst $bank] cfg_early $net
}

# only the touched nets are routed again; cells and fill stay where they are
route_touched
global_route -end_incremental
set violations [file rootname $::env(OUT)]_drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_placement -verbose
global_connect
check_supplies
write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def

# routed timing
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_extraction [file rootname $::env(OUT)].spef
report_figures eco
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
foreach register [list $write_data4 $early $read_data4] {
    report_checks -to [get_pins [$register getName]/D] -path_delay min_max -format full_clock_expanded
}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    report_checks -to [get_pins $bank/cfg_early] -path_delay min_max -format full_clock_expanded
}
set markers [marker_count $violations]
puts "detailed route violations: $markers"
if {$markers} { error "the ECO's route leaves $markers violations, see $violations" }
