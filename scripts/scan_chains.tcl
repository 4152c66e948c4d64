# length, inversions and clock of every scan chain, traced in a database from scan_in to scan_out
# the top reads its banks' chains from BLOCK_CHAINS, as written by this script on the bank

read_db $::env(IN)
set block [ord::get_db_block]

set block_chains {}
if {[info exists ::env(BLOCK_CHAINS)] && $::env(BLOCK_CHAINS) ne ""} {
    set file [open $::env(BLOCK_CHAINS)]
    while {[gets $file line] >= 0} {
        lassign $line bit length inversions clock
        dict set block_chains $bit [list $length $inversions $clock]
    }
    close $file
}

# the next element of a chain on a net: a scan input, a bank's chain input or the level's scan output,
# straight or through buffers and inverters, with the inversions on the way
proc next_element {net bit depth} {
    if {$net eq "NULL" || $depth > 16} { return {} }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$bit\]"} { return [list port $bterm 0] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set master [[$iterm getInst] getMaster]
        if {[string match SDFH* [$master getName]] && $pin eq "SI"} { return [list flop $iterm 0] }
        if {[$master isBlock] && [string match scan_in* $pin]} { return [list block $iterm 0] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} continue
        set found [next_element [[[$iterm getInst] findITerm Y] getNet] $bit [expr {$depth + 1}]]
        if {$found ne {}} {
            if {[regexp {^(INV|CKINV)} $master]} { lset found 2 [expr {[lindex $found 2] + 1}] }
            return $found
        }
    }
    return {}
}

# the port behind a register's clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            if {[$inst findITerm $pin] ne "NULL"} { set iterm [$inst findITerm $pin]; break }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

set out [open $::env(OUT) w]
set broken 0
set bits {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} { lappend bits $bit }
}
if {$bits eq {}} { error "no scan_in ports in [$block getName]" }
foreach bit [lsort -integer $bits] {
    set net [[$block findBTerm scan_in\[$bit\]] getNet]
    set length 0
    set inversions 0
    set clock ""
    set seen {}
    while {1} {
        set element [next_element $net $bit 0]
        if {$element eq {}} {
            puts "chain $bit: broken after $length flops"
            incr broken
            break
        }
        lassign $element kind term turns
        incr inversions $turns
        if {$kind eq "port"} break
        set inst [$term getInst]
        if {[dict exists $seen [$inst getName]] && $kind eq "flop"} {
            puts "chain $bit: loops at [$inst getName]"
            incr broken
            break
        }
        dict set seen [$inst getName] 1
        if {$kind eq "flop"} {
            incr length
            incr inversions
            if {$clock eq ""} { set clock [clock_port [$inst findITerm CLK]] }
            set net [[$inst findITerm QN] getNet]
        } else {
            regexp {\[(\d+)\]} [[$term getMTerm] getName] -> inner
            if {![dict exists $block_chains $inner]} { error "no chain $inner of [[$inst getMaster] getName] in BLOCK_CHAINS" }
            lassign [dict get $block_chains $inner] inner_length inner_inversions
            incr length $inner_length
            incr inversions $inner_inversions
            if {$clock eq ""} { set clock [clock_port [$inst findITerm clk]]/[$inst getName] }
            set net [[$inst findITerm scan_out\[$inner\]] getNet]
        }
    }
    puts $out "$bit $length [expr {$inversions % 2}] $clock"
    puts "chain $bit on $clock: $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
}
close $out
if {$broken} { error "$broken chains broken in the database" }
