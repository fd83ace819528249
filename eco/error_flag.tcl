# ==============================================================================
# error_flag.tcl: CTRL.ERROR wired into spare cells
# ==============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage

set block    [ord::get_db_block]
set eco_dir  [file dirname $::env(OUTPUT)]
set dbu      [$block getDefUnits]

# ------------------------------------------------------------------------------
# Design nets of release 1.2
# ------------------------------------------------------------------------------

# The base netlist is frozen, so its synthesized net names are stable. Each
# one is checked against the cell that drives it before it is used.
proc design_net {name master pins} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "design net $name not found"
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $master} {
        error "design net $name is not driven by $master"
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        }
    }
    foreach {pin expected} $pins {
        if {[dict get $inputs $pin] ne $expected} {
            error "design net $name: pin $pin is on [dict get $inputs $pin], not $expected"
        }
    }
    return $net
}

# A register is found by its RTL name, ahead of the suffix that synthesis
# appends after a dollar sign. The database escapes bus brackets.
proc register_pin {name pin} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first "[string map {[ \\[ ] \\]} $name]\$" [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "register $name matches [llength $found] instances"
    }
    return [[lindex $found 0] findITerm $pin]
}

# APB inputs after their input buffers
set psel    [design_net net426 BUFx4_ASAP7_75t_R {A net11977}]
set penable [design_net net425 BUFx4_ASAP7_75t_R {A apb_penable}]
set pwdata8 [[$block findBTerm {apb_pwdata[8]}] getNet]

# Synchronized APB reset, active low, and penable & reset as a NAND
set reset_n        [design_net _025156_ INVx1_ASAP7_75t_R {A _025155_}]
set enable_reset_n [design_net _028042_ NAND2x1_ASAP7_75t_R {A net425 B _025156_}]

# write_access: psel, pwrite, penable, reset and an aligned address
set write_access [design_net _028446_ AND5x1_ASAP7_75t_R {A net426 B net435 C net425 D _025156_ E _028445_}]

# Word address bits [11:2] not all zero, so not CTRL
set not_ctrl [design_net _028099_ OR3x1_ASAP7_75t_R {A net421 B net422 C _028098_}]

# Read capture without a write or an error: the read data's enable
set read_ok [design_net _028043_ AND4x1_ASAP7_75t_R {A net426 B _028017_ C _028041_ D _028042_}]

# The error response register and read data bit 8
set pslverr_qn   [[register_pin u_regfile.apb_pslverr QN] getNet]
set prdata8_d    [register_pin {u_regfile.apb_prdata[8]} D]
set read_bit8_old [$prdata8_d getNet]

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

proc centre {iterm_or_bterm} {
    if {[catch {$iterm_or_bterm getInst} inst] == 0} {
        set box [$inst getBBox]
    } else {
        set box [$iterm_or_bterm getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

proc nearest_group {point exclude} {
    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {![regexp {^(spare_r\d+c\d+)_tie$} [$inst getName] -> group]} {
            continue
        }
        if {$group in $exclude} {
            continue
        }
        lassign [centre [$inst findITerm L]] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $group
            set best_distance $distance
        }
    }
    return $best
}

proc mean_point {objects} {
    set sum_x 0
    set sum_y 0
    foreach object $objects {
        lassign [centre $object] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $objects]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The flag's group lies nearest the pin and the logic that sets and clears
# it. The read group lies nearest read data bit 8.
set flag_point [mean_point [list [$block findBTerm {apb_pwdata[8]}] \
                                 [driver_of $write_access] [driver_of $not_ctrl] \
                                 [driver_of $enable_reset_n] [driver_of $pslverr_qn]]]
set flag_group [nearest_group $flag_point {}]
set read_group [nearest_group [centre $prdata8_d] [list $flag_group]]
puts "eco: flag group $flag_group, read group $read_group"

# ------------------------------------------------------------------------------
# Clock leaf
# ------------------------------------------------------------------------------

# The flag joins the ungated pclk leaf whose buffer is nearest its group.
set flop [$block findInst ${flag_group}_flop]
lassign [centre [$flop findITerm CLK]] flop_x flop_y
set leaf ""
foreach net [$block getNets] {
    if {![string match clknet_*leaf*_pclk* [$net getName]]} {
        continue
    }
    lassign [centre [driver_of $net]] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$leaf eq "" || $distance < $leaf_distance} {
        set leaf $net
        set leaf_distance $distance
    }
}
puts "eco: clock leaf [$leaf getName], driver [expr {$leaf_distance / double($dbu)}] um from the flip-flop"

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------

set changed_nets {}

proc mark {net} {
    if {[lsearch -exact $::changed_nets [$net getName]] < 0} {
        lappend ::changed_nets [$net getName]
    }
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    mark $net
    return $net
}

# A spare's pins leave its tie net and join the design nets given. A spare
# in use is logic like any other and loses its dont_touch.
set taken {}
proc take {inst_name connections} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "spare $inst_name not found"
    }
    $inst setDoNotTouch 0
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {![string match spare_*_tie_low [$old getName]]} {
                error "spare $inst_name pin $pin is on [$old getName], not on its tie net"
            }
            mark $old
            $old setDoNotTouch 0
            $iterm disconnect
        }
        $iterm connect $net
        mark $net
    }
    lappend ::taken $inst_name
}

set pwdata8_delayed [new_net u_regfile.error_pwdata_delayed]
set pwdata8_stage1  [new_net u_regfile.error_pwdata_stage1]
set pwdata8_stage2  [new_net u_regfile.error_pwdata_stage2]
set pwdata8_stage3  [new_net u_regfile.error_pwdata_stage3]
set psel_stage1     [new_net u_regfile.error_psel_stage1]
set psel_stage2     [new_net u_regfile.error_psel_stage2]
set psel_delayed    [new_net u_regfile.error_psel_delayed]
set set_delayed     [new_net u_regfile.error_set_delayed]
set flag         [new_net u_regfile.error_flag]
set flag_n       [new_net u_regfile.error_flag_n]
set clear_n      [new_net u_regfile.error_clear_n]
set keep_n       [new_net u_regfile.error_keep_n]
set keep         [new_net u_regfile.error_keep]
set set_part     [new_net u_regfile.error_set_part]
set flag_next    [new_net u_regfile.error_next]
set read_flag    [new_net u_regfile.read_error_flag]
set read_bit8_n  [new_net u_regfile.read_bit8_n]
set read_bit8    [new_net u_regfile.read_bit8]

# The ungated pclk leaves arrive about 33 ps after the mean that the port
# budgets count from, and the pin lies beside the flag's group. pwdata[8]
# therefore passes two buffers and an inverter pair before the logic, psel
# an inverter pair and a buffer, and the registered error a buffer, for
# hold at FF, as the other APB inputs pass hold buffers.
take ${flag_group}_buf_a   [list A $pwdata8 Y $pwdata8_stage1]
take ${read_group}_buf_a   [list A $pwdata8_stage1 Y $pwdata8_stage2]
take ${read_group}_mux_inv [list A $pwdata8_stage2 Y $pwdata8_stage3]
take ${read_group}_inv_b   [list A $pwdata8_stage3 Y $pwdata8_delayed]
take ${flag_group}_mux_inv [list A $psel Y $psel_stage1]
take ${flag_group}_inv_s   [list A $psel_stage1 Y $psel_stage2]
take ${read_group}_buf_s   [list A $psel_stage2 Y $psel_delayed]

# The flag: next = (psel & penable & reset & pslverr) | (flag & ~clear & reset),
# with clear = write_access & CTRL & pwdata[8].
take ${flag_group}_nand2   [list A $pwdata8_delayed B $write_access Y $clear_n]
take ${flag_group}_inv_a   [list A $flag_n Y $flag]
take ${flag_group}_oai21   [list A1 $clear_n A2 $not_ctrl B $flag Y $keep_n]
take ${flag_group}_inv_b   [list A $keep_n Y $keep]
take ${flag_group}_nor2    [list A $enable_reset_n B $pslverr_qn Y $set_part]
take ${flag_group}_buf_s   [list A $set_part Y $set_delayed]
take ${flag_group}_mux_and [list A1 $set_delayed A2 $psel_delayed B1 $keep B2 $reset_n Y $flag_next]
take ${flag_group}_flop    [list CLK $leaf D $flag_next QN $flag_n]

# Read data bit 8 takes the flag on a read of CTRL.
take ${read_group}_nor2    [list A $not_ctrl B $flag_n Y $read_flag]
mark $read_bit8_old
$prdata8_d disconnect
take ${read_group}_aoi21   [list A1 $read_flag A2 $read_ok B $read_bit8_old Y $read_bit8_n]
take ${read_group}_inv_a   [list A $read_bit8_n Y $read_bit8]
$prdata8_d connect $read_bit8

# ------------------------------------------------------------------------------
# Wires of the changed nets
# ------------------------------------------------------------------------------

# Every net whose pins changed loses its wires and is routed again.
foreach name $changed_nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set file [open $eco_dir/changed_nets.txt w]
puts $file [join [lsort $changed_nets] \n]
close $file

set file [open $eco_dir/spares_taken.txt w]
puts $file [join $taken \n]
close $file

puts "eco: [llength $taken] spares taken, [llength $changed_nets] nets to route"

write_def $eco_dir/eco_netlist.def
save_stage
