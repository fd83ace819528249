# ==============================================================================
# scan_chains.tcl: scan chain order and stitching
# ==============================================================================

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

# Registers in the order of a snake over bands of the die, west to east in
# one band and back in the next
proc snake_order {insts band} {
    set points {}
    foreach inst $insts {
        lappend points [list {*}[$inst getLocation] $inst]
    }
    snake_points $points $band
}

proc snake_points {points band} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set keyed {}
    foreach point $points {
        lassign $point x y item
        set row [expr {int($y / ($band * $dbu))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $item]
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


# Scan registers by the clock port behind them
proc scan_registers {} {
    set registers [dict create clk {} pclk {}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set root [clock_root $inst]
        if {![dict exists $registers $root]} {
            error "[$inst getName] is clocked from neither clk nor pclk"
        }
        dict lappend registers $root $inst
    }
    return $registers
}


# Chains 0 to 14 share the core registers within one of each other, in
# consecutive stretches of the order given
proc stitch_core_chains {ordered stitcher} {
    set total [llength $ordered]
    set start 0
    for {set chain 0} {$chain < 15} {incr chain} {
        set end [expr {(($chain + 1) * $total) / 15}]

        # A pair cut by the chain's end moves one place back, ahead of the
        # register before it.
        if {$end < $total && [is_first_stage [lindex $ordered $end-1]]} {
            set ordered [lreplace $ordered $end-2 $end \
                             [lindex $ordered $end-1] [lindex $ordered $end] [lindex $ordered $end-2]]
        }
        $stitcher $chain [lrange $ordered $start [expr {$end - 1}]]
        puts [format "  chain %2d  core_clk  %5d registers" $chain [expr {$end - $start}]]
        set start $end
    }
}

# ------------------------------------------------------------------------------
# Chains by clock leaf
# ------------------------------------------------------------------------------

# Registers in the order of the leaf nets of the clock tree, leaves in a
# snake over their centres and each leaf's registers in a snake of their own
proc leaf_order {insts band leaf_band} {
    set leaves [dict create]
    foreach inst $insts {
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set centres {}
    dict for {net members} $leaves {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $net]
    }
    set ordered {}
    foreach net [snake_points $centres $band] {
        lappend ordered {*}[snake_order [dict get $leaves $net] $leaf_band]
    }
    return $ordered
}

# Buffers between a scan pin and its source that serve that pin alone
proc scan_path_buffers {iterm} {
    set buffers {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_in_buffer* [$inst getName]]} {
            break
        }
        lappend buffers $inst
        set net [[$inst findITerm A] getNet]
    }
    return $buffers
}

# Input pin of the port buffer nearest the chain's last register, or the
# scan output itself where it has no buffer. The walk stops at a net with
# any other load, since repair may have put a buffer of the register's
# functional fanout between the register and the port's buffers.
proc chain_end {chain} {
    set out [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set net [$out getNet]
    set input $out
    set loads 1
    while {$net ne "NULL" && [llength [$net getITerms]] == $loads && [llength [$net getBTerms]] == 2 - $loads} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
            break
        }
        set input [$inst findITerm A]
        set net [$input getNet]
        set loads 2
    }
    return $input
}

proc relink {chain flops} {
    set block [ord::get_db_block]
    if {[is_first_stage [lindex $flops end]]} {
        error "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    set previous [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }
    set end [chain_end $chain]
    $end disconnect
    $end connect $previous
}

# The core chains are taken apart, with the buffers that served only their
# scan pins, and stitched again in leaf order. The buffers are removed by
# the resizer, since instances destroyed in the database stay in its nets.
proc restitch_core_chains {flops band leaf_band} {
    set block [ord::get_db_block]
    set buffers {}
    foreach inst $flops {
        lappend buffers {*}[scan_path_buffers [$inst findITerm SI]]
    }
    for {set chain 0} {$chain < 15} {incr chain} {
        set end [chain_end $chain]
        if {[string match *dbBTerm* $end]} {
            error "scan_out\[$chain\] has no buffer of its own"
        }
        lappend buffers {*}[scan_path_buffers $end]
    }
    set names {}
    foreach inst $buffers {
        lappend names [$inst getName]
    }
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    foreach inst $flops {
        [$inst findITerm SI] disconnect
    }
    for {set chain 0} {$chain < 15} {incr chain} {
        [chain_end $chain] disconnect
    }
    puts "Buffers removed from the scan paths: [llength $buffers]"
    stitch_core_chains [pair_synchronizers [leaf_order $flops $band $leaf_band]] relink
}
