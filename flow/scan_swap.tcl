source flow/$::env(LEVEL).tcl
source flow/checks.tcl
read_db $::env(IN)

# scan flops
# each DFFHQN becomes the SDFH of the same drive and threshold, whose QN keeps the polarity,
# so the chains invert from flop to flop
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        if {[string match DFF* $name]} { lappend kept "[$inst getName] ($name)" }
        continue
    }
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan eq "NULL"} { error "no scan twin for $name" }
    # the masters differ in pins, so the flop is made anew under its own name
    set flop [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $flop]
    foreach {pin net} $nets { if {$net ne "NULL"} { [$inst findITerm $pin] connect $net } }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops swapped"
foreach name $kept { puts "scan swap: not swapped $name" }

# supplies of the new flops
global_connect
check_supplies

write_db $::env(OUT)
