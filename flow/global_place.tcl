# ==============================================================================
# global_place.tcl: global placement and scan chains by location
# ==============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage
read_constraints

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Routing model
# ------------------------------------------------------------------------------

# Clock wires are estimated on M5, whose resistance is well below the
# platform's default for clocks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Clock ports are left to the tree. The scan outputs get theirs here too,
# and the chains are joined to them after placement.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The resizer's changes during placement are not kept. Kept, they removed
# 5,707 buffers and broke the next-state logic of 160 registers, which the
# equivalence check and the workload run on the final netlist found.
global_placement \
    -density $::env(PLACE_DENSITY) \
    -timing_driven \
    -keep_resize_below_overflow 0 \
    -routability_driven
global_connect

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The clock port behind a register's clock pin, through buffers and clock
# gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port found behind [$inst getName]"
}

set core_flops {}
set apb_flops  {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    switch [clock_root $inst] {
        clk     { lappend core_flops $inst }
        pclk    { lappend apb_flops $inst }
        default { error "[$inst getName] is clocked from neither clk nor pclk" }
    }
}

# Registers in the order of a snake over bands of the die, west to east in
# one band and back in the next
proc snake_order {insts band} {
    global dbu
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / ($band * $dbu))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# A synchronizer's first stage may drive nothing but its second stage, so
# the second stage follows it in the chain and no chain ends between them.
proc is_first_stage {inst} {
    string match *sync.first* [$inst getName]
}

proc pair_synchronizers {ordered} {
    set block [ord::get_db_block]
    set seconds {}
    foreach inst $ordered {
        if {[is_first_stage $inst]} {
            set second [$block findInst [string map {.first .q} [$inst getName]]]
            if {$second eq "NULL" || [lsearch -exact $ordered $second] < 0} {
                error "no second stage in the chain for [$inst getName]"
            }
            dict set seconds $inst $second
        }
    }
    set paired {}
    foreach inst $ordered {
        if {[lsearch -exact [dict values $seconds] $inst] >= 0} {
            continue
        }
        lappend paired $inst
        if {[dict exists $seconds $inst]} {
            lappend paired [dict get $seconds $inst]
        }
    }
    return $paired
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Synthesis ties each scan output low behind the port's buffers. The tie is
# removed and the first buffer driven from the last register, so the port
# keeps its buffers. Moving the port itself would leave a buffer driving a
# net of the port's name, which the written netlist then drives twice.
proc remove_ties {net} {
    foreach iterm [$net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

proc stitch {chain flops} {
    set block [ord::get_db_block]
    if {[is_first_stage [lindex $flops end]]} {
        error "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    # The scan input had no load when the ports were buffered, so its
    # buffer goes in here, at the first register.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_in_buffer_$chain]
    lassign [[lindex $flops 0] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $previous

    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }

    set out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$out getNet]
    set input ""
    while {$port_net ne "NULL"} {
        set driver [$port_net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set input [[$driver getInst] findITerm A]
        set port_net [$input getNet]
    }
    if {$input ne ""} {
        $input disconnect
        if {$port_net ne "NULL"} {
            remove_ties $port_net
        }
        $input connect $previous
        return
    }
    if {$port_net ne "NULL"} {
        $out disconnect
        remove_ties $port_net
    }
    $out connect $previous
}

# Chains 0 to 14 share the core registers within one of each other, in
# consecutive stretches of the snake. Chain 15 holds the APB registers.
set ordered [pair_synchronizers [snake_order $core_flops 10.0]]
set total   [llength $ordered]
set start   0
for {set chain 0} {$chain < 15} {incr chain} {
    set end [expr {(($chain + 1) * $total) / 15}]

    # A pair cut by the chain's end moves one place back, ahead of the
    # register before it.
    if {$end < $total && [is_first_stage [lindex $ordered $end-1]]} {
        set ordered [lreplace $ordered $end-2 $end \
                         [lindex $ordered $end-1] [lindex $ordered $end] [lindex $ordered $end-2]]
    }
    stitch $chain [lrange $ordered $start [expr {$end - 1}]]
    puts [format "  chain %2d  core_clk  %5d registers" $chain [expr {$end - $start}]]
    set start $end
}
stitch 15 [pair_synchronizers [snake_order $apb_flops 10.0]]
puts [format "  chain 15  apb_clk   %5d registers" [llength $apb_flops]]
global_connect

save_stage
