# ==============================================================================
# bad_layout.tcl: faulty copy of a database for the layout checks
# ==============================================================================

# INPUT=DB OUTPUT=DB openroad -exit -no_init scripts/bad_layout.tcl
#
# The copy breaks what the layout checks, the M7 report, the unit report and
# the spare check guard. Every RVT cell becomes SLVT, the die grows by one
# site, a supply wire covers reserved and free M7 tracks across one region of
# 10 um, the slicer's cells take a name that no unit has, one spare moves a
# site east and one spare input leaves its tie net for a design net.

read_db $::env(INPUT)
set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# Threshold voltage
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)R$} $name -> stem]} {
        set twin [$db findMaster ${stem}SL]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
            incr swapped
        }
    }
}
puts "RVT cells made SLVT: $swapped"

# Outline
set die  [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$site getWidth]}] [$die yMax]]

# M7 over the reserve
set m7    [$tech findLayer M7]
set core  [$block getCoreArea]
set x1    [expr {[$core xMin] + round(20.0 * $dbu)}]
set y1    [expr {[$core yMin] + round(20.0 * $dbu)}]
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire $m7 $x1 $y1 [expr {$x1 + round(10.0 * $dbu)}] [expr {$y1 + round(2.0 * $dbu)}] STRIPE
puts "M7 supply wire added at ([expr {$x1 / double($dbu)}], [expr {$y1 / double($dbu)}]) um"

# Unit names
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_slicer.* $name]} {
        $inst rename [string replace $name 0 7 u_slicr]
        incr renamed
    }
}
puts "Slicer cells renamed: $renamed"

# Spare cells
# dont_touch and FIRM block the edits, so they are lifted on the two spares
# and the tie net first, and the moved spare is FIRM again afterwards.
set spare_nands {}
set flip_flop ""
foreach inst [$block getInsts] {
    if {[string match spare_*_nand2 [$inst getName]]} {
        lappend spare_nands [$inst getName]
    } elseif {$flip_flop eq "" && [string match SDFH* [[$inst getMaster] getName]]} {
        set flip_flop $inst
    }
}
if {![llength $spare_nands] || $flip_flop eq ""} {
    error "bad layout: no spare group or no scan flip-flop to break"
}
set spare_group [string range [lindex [lsort $spare_nands] 0] 0 end-6]
set moved      [$block findInst ${spare_group}_nand2]
set tapped     [$block findInst ${spare_group}_inv_a]
set tie        [$block findNet ${spare_group}_tie_low]
set design_net [[$flip_flop findITerm QN] getNet]

foreach object [list $moved $tapped $tie] {
    $object setDoNotTouch 0
}
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + [$site getWidth]}] $y
$moved setPlacementStatus FIRM
[$tapped findITerm A] disconnect
[$tapped findITerm A] connect $design_net
puts "Spare [$moved getName] moved one site east, [$tapped getName]/A on [$design_net getName]"

write_db $::env(OUTPUT)
