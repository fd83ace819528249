# ==============================================================================
# bad_layout.tcl: faulty copy of a database for the layout checks
# ==============================================================================

# INPUT=DB OUTPUT=DB openroad -exit -no_init scripts/bad_layout.tcl
#
# The copy breaks what the layout checks, the M7 report and the unit report
# guard. Every RVT cell becomes SLVT, the die grows by one site, a supply
# wire covers reserved and free M7 tracks across one region of 10 um, and
# the slicer's cells take a name that no unit has.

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

write_db $::env(OUTPUT)
