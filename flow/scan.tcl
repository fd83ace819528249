# ==============================================================================
# scan.tcl: swap every flip-flop for its scan twin
# ==============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan enable net
# ------------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
set scan_en_net  [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The flow's scan_replace fails on ASAP7, and dbInst swapMaster refuses masters
# with other pins, so each DFFHQN is rebuilt as SDFH under its own name. Both
# have QN = !D, so D, CLK and QN keep their nets. SI stays open until the
# chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr remaining
        puts "  not replaced: [$inst getName] ([[$inst getMaster] getName])"
    }
}
puts "Scan replacement: $swapped flip-flops swapped, $remaining left as they are"

save_stage
