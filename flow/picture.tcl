set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_64x256.lef
foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
read_def $::env(IN)

# area
# a level with banks is drawn across its spine alone, with the banks' inner edges, so that the picture stays small,
# unless the whole die is asked for
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west [$die xMin]
set east [$die xMax]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $middle} { set west [expr {max($west, [$box xMax] - 10 * $dbu)}] }
    if {[$box xMin] > $middle} { set east [expr {min($east, [$box xMin] + 10 * $dbu)}] }
}
if {[info exists ::env(WHOLE)]} {
    set west [$die xMin]
    set east [$die xMax]
}
set area [list [expr {$west / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {$east / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# cells and macros without the supply grid and wires
# a quarter micron to a pixel, at which single cells still show
save_image -area $area -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {{Instances/Physical/Fill cell} false} \
    $::env(OUT)
