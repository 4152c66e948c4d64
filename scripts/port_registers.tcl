# registers on the port paths between the top and its banks, found by query of one level's database
# a bank lists those behind its own ports, and the top those that face each bank copy

read_db $::env(IN)
set block [ord::get_db_block]
set skipped {clk rst_n scan_en scan_in* scan_out*}

proc skipped {name} {
    foreach pattern $::skipped { if {[string match $pattern $name]} { return 1 } }
    return 0
}

proc register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# registers whose data input a net reaches through at most two gates, such as a reset or enable gate
proc capturing {net depth} {
    if {$net eq "NULL"} { return {} }
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[register $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} { lappend found [$inst getName] }
        } elseif {$depth < 2} {
            lappend found {*}[capturing [output_net $inst] [expr {$depth + 1}]]
        }
    }
    return $found
}

# the register that drives a net through buffers and inverters
proc launching {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || [[$driver getMaster] isBlock]} { return {} }
        if {[register $driver]} { return [list [$driver getName]] }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return {} }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

set registers {}
if {$::env(ROLE) eq "bank"} {
    foreach bterm [$block getBTerms] {
        if {[skipped [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getIoType] eq "INPUT"} {
            foreach name [capturing [$bterm getNet] 0] { dict set registers [list - $name] 1 }
        } else {
            foreach name [launching [$bterm getNet]] { dict set registers [list - $name] 1 }
        }
    }
} else {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(BANK)} continue
        foreach iterm [$inst getITerms] {
            if {[skipped [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            if {[$iterm isInputSignal]} {
                set names [launching [$iterm getNet]]
            } elseif {[$iterm isOutputSignal]} {
                set names [capturing [$iterm getNet] 0]
            } else {
                continue
            }
            foreach name $names { dict set registers [list [$inst getName] $name] 1 }
        }
    }
}
if {[dict size $registers] == 0} { error "no port registers found in [$block getName]" }

set out [open $::env(OUT) w]
foreach pair [dict keys $registers] { puts $out $pair }
close $out
puts "[dict size $registers] port registers in [$block getName]"
