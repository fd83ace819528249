# ==============================================================================
# spare_check.tcl: spare-cell groups against their table
# ==============================================================================

# INPUT=DB [TABLE=doc/spare_cells.csv] [TAKEN=LIST] openroad -exit -no_init scripts/spare_check.tcl

set faults 0
proc fault {message} {
    puts "FAIL  $message"
    incr ::faults
}

proc stop {message} {
    puts "FAIL  $message"
    puts "spare_check: FAIL, the check could not run"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set table doc/spare_cells.csv
if {[info exists ::env(TABLE)]} {
    set table $::env(TABLE)
}
if {![info exists ::env(INPUT)] || ![file isfile $::env(INPUT)] || [file size $::env(INPUT)] == 0} {
    stop "INPUT is not set or names no database"
}
if {![file isfile $table]} {
    stop "table $table is missing"
}

set file [open $table]
set text [read $file]
close $file

# Spares that a metal-only change has taken into use, one a line
set taken {}
if {[info exists ::env(TAKEN)]} {
    if {![file isfile $::env(TAKEN)]} {
        stop "list of spares in use $::env(TAKEN) is missing"
    }
    set file [open $::env(TAKEN)]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line ne "" && [string index $line 0] ne "#"} {
            lappend taken $line
        }
    }
    close $file
    if {![llength $taken]} {
        stop "$::env(TAKEN) lists no spare"
    }
}

set groups {}
set header_seen 0
set number 0
foreach line [split $text \n] {
    incr number
    set line [string trimright $line \r]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {!$header_seen} {
        if {$line ne "Group,x (um),y (um),Orientation,Cells from the west"} {
            stop "$table line $number is not the table's header: $line"
        }
        set header_seen 1
        continue
    }
    if {![regexp {^(r[0-9]+c[0-9]+),(-?[0-9]+\.[0-9]+),(-?[0-9]+\.[0-9]+),(R0|MX|MY|R180),([^,]+)$} $line \
              -> group x y orient cells]} {
        stop "$table line $number is not understood: $line"
    }
    if {[dict exists $groups $group]} {
        stop "$table lists group $group twice"
    }
    set pairs {}
    foreach cell [split $cells " "] {
        if {![regexp {^([a-z0-9_]+):([A-Za-z0-9_]+)$} $cell -> suffix master]} {
            stop "$table line $number has a cell that is not suffix:master ($cell)"
        }
        lappend pairs $suffix $master
    }
    dict set groups $group [list $x $y $orient $pairs]
}
if {![dict size $groups]} {
    stop "$table lists no spare group"
}

if {[catch {read_db $::env(INPUT)} message]} {
    stop "$::env(INPUT) cannot be read: $message"
}
set db    [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} {
    stop "$::env(INPUT) holds no placed design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

set listed {}
set cell_count 0
dict for {group entry} $groups {
    lassign $entry x_um y_um orient pairs
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    set tie_name spare_${group}_tie_low
    set tie [$block findNet $tie_name]
    if {$tie eq "NULL"} {
        fault "$group: tie net $tie_name is missing"
    }
    set members {}
    foreach {suffix master_name} $pairs {
        lappend members spare_${group}_$suffix
    }
    lappend listed {*}$members

    # Cells, abutted from the group's corner
    foreach {suffix master_name} $pairs name $members {
        incr cell_count
        set master [$db findMaster $master_name]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fault "$name is missing"
        } else {
            if {[[$inst getMaster] getName] ne $master_name} {
                fault "$name has master [[$inst getMaster] getName], listed $master_name"
            }
            set box [$inst getBBox]
            if {$x ne "" && ([$box xMin] != $x || [$box yMin] != $y)} {
                fault "$name is at ([um [$box xMin]], [um [$box yMin]]) um, listed ([um $x], [um $y])"
            }
            if {[$inst getOrient] ne $orient} {
                fault "$name is oriented [$inst getOrient], listed $orient"
            }
            if {[$inst getPlacementStatus] ne "FIRM"} {
                fault "$name is [$inst getPlacementStatus], not FIRM"
            }

            # A spare in use has every pin on a design net, and drives one
            if {$name in $taken} {
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} {
                        continue
                    }
                    set net [$iterm getNet]
                    set pin "$name/[$mterm getName]"
                    if {$net eq "NULL"} {
                        fault "$pin of a spare in use is on no net"
                    } elseif {$net eq $tie} {
                        fault "$pin of a spare in use is still on $tie_name"
                    } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] < 2} {
                        fault "$pin of a spare in use drives nothing"
                    }
                }
            }

            # Every input and the tie output on the tie net, other outputs alone
            foreach iterm [expr {$name in $taken ? {} : [$inst getITerms]}] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin "$name/[$mterm getName]"
                set net [$iterm getNet]
                set net_name [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
                if {[$iterm isInputSignal] || [string match TIE* $master_name]} {
                    if {$tie eq "NULL" || $net ne $tie} {
                        fault "$pin is on $net_name, not on $tie_name"
                    }
                } elseif {$net ne "NULL"
                          && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                    fault "$pin drives $net_name, which has other pins"
                }
            }
        }
        if {$master eq "NULL"} {
            fault "$name: master $master_name is not in the libraries"
            set x ""
        } elseif {$x ne ""} {
            incr x [$master getWidth]
        }
    }

    # Tie net holds only the group's own pins
    if {$tie ne "NULL"} {
        foreach iterm [$tie getITerms] {
            set owner [[$iterm getInst] getName]
            if {$owner ni $members} {
                fault "$tie_name reaches $owner/[[$iterm getMTerm] getName], outside group $group"
            }
        }
        foreach bterm [$tie getBTerms] {
            fault "$tie_name reaches port [$bterm getName]"
        }
    }
}

# ------------------------------------------------------------------------------
# Spares outside the table
# ------------------------------------------------------------------------------

set listed [lsort $listed]
foreach name $taken {
    if {[lsearch -sorted -exact $listed $name] < 0} {
        fault "$name is listed in use but is no spare of the table"
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && [lsearch -sorted -exact $listed $name] < 0} {
        fault "$name is a spare that the table does not list"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "spare_check: [dict size $groups] groups, $cell_count cells of $table in $::env(INPUT), [llength $taken] in use"
if {$faults} {
    puts "spare_check: FAIL, $faults faults"
    exit 1
}
puts "spare_check: pass"
