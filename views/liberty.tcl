# ==============================================================================
# liberty.tcl: early and late timing models at one corner
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

set corner $::env(CORNER)
load_design [list $corner]
set ::clock_tree_built 1

set model_sdc [file join $views_dir logs model_${corner}_[file tail $::env(MODE_SDC)]]
set freed [model_constraints $::env(MODE_SDC) $model_sdc]
puts "Port exceptions left out of the model: $freed"
read_sdc $model_sdc

# ------------------------------------------------------------------------------
# Derated figures
# ------------------------------------------------------------------------------

# write_timing_model leaves out set_timing_derate, so its figures lack the
# 5% OCV and the register files' 10%. Each check is set to the block's own
# derated timing on its side (setup and recovery from max paths, hold and
# removal from min paths), and each clock-to-output table is moved to the
# late or early arrival at the port's load in the SDC. The figures are
# taken before the model is written, because write_timing_model leaves
# other loads on the outputs.
proc ps {seconds} {
    expr {$seconds * 1e12}
}

set clock_ports {}
foreach clock [all_clocks] {
    dict set clock_ports [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
}

set figures {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in [dict values $clock_ports] || $direction ni {input output}} {
        continue
    }
    foreach edge {rise fall} {
        foreach side {max min} {
            if {$direction eq "input"} {
                foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1] {
                    if {[$end is_path_delay] || [$end is_output_delay] || [$end target_clk_path] eq "NULL"} {
                        continue
                    }
                    set path [$end path]
                    set clock_path [$end target_clk_path]
                    set data [ps [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]]
                    set latency [ps [expr {[$clock_path arrival] - [[$clock_path start_path] arrival]}]]
                    set margin [ps [$end margin]]
                    set role [$end check_role]
                    if {$role ni {setup hold recovery removal}} {
                        error "$name: $role check"
                    }
                    set key [list $name [dict get $clock_ports [get_name [$end target_clk]]] $role $edge]
                    dict set figures $key [expr {$side eq "max" ? $data + $margin - $latency : $latency + $margin - $data}]
                }
            } else {
                foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1] {
                    if {![$end is_output_delay] || ![regexp {^\S+ \S+ \S+ (\S+) } [[$end path] tag] -> clock]} {
                        continue
                    }
                    set view [expr {$side eq "max" ? "late" : "early"}]
                    dict set figures [list $name [dict get $clock_ports $clock] clock_to_output_$view $edge] \
                        [ps [$end data_arrival_time]]
                }
            }
        }
    }
}

# The model gives a reset pin's checks as setup and hold. They are written
# as recovery and removal, and a pin may not carry both kinds.
set reset_pins {}
dict for {key value} $figures {
    lassign $key name clock role
    if {$role in {recovery removal}} {
        dict set reset_pins $name 1
    }
}
dict for {key value} $figures {
    lassign $key name clock role
    if {$role in {setup hold} && [dict exists $reset_pins $name]} {
        error "$name has both $role and recovery or removal checks"
    }
}
puts "Reset pins with recovery and removal: [dict keys $reset_pins]"

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

set partial $::env(LATE).partial
write_timing_model -library_name ${design}_$corner -cell_name $design $partial
set channel [open $partial]
set model [read $channel]
close $channel
file delete $partial

set loads {}
set channel [open $model_sdc]
foreach line [split [read $channel] \n] {
    if {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{(.+)\}\]$} $line -> load port]} {
        dict set loads $port $load
    }
}
close $channel

proc interpolate {axis values x} {
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set i 0
    while {$i < [llength $axis] - 2 && $x > [lindex $axis $i+1]} {
        incr i
    }
    lassign [lrange $axis $i $i+1] x1 x2
    lassign [lrange $values $i $i+1] y1 y2
    expr {$y1 + ($y2 - $y1) * ($x - $x1) / ($x2 - $x1)}
}

# Both views carry the same arcs and the same checks, so that OpenSTA pairs
# them under read_liberty -min and -max. They differ in the clock-to-output
# tables alone.
set kinds {setup_rising setup hold_rising hold rising_edge clock_to_output}
set reset_types {setup_rising recovery_rising hold_rising removal_rising}
set notes {
    late  "Late view, read with read_liberty -max. Setup, recovery and the late clock-to-output serve\
the chip's max checks. Hold and removal repeat those of the early view."
    early "Early view, read with read_liberty -min. Hold, removal and the early clock-to-output serve\
the chip's min checks. Setup and recovery repeat those of the late view."
}

foreach view {late early} {
    set lines {}
    set used {}
    set pin ""
    set kind ""
    set table ""
    foreach line [split $model \n] {
        if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
            set kind ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"(.+)"} $line -> related]} {
        } elseif {[regexp {^(\s*timing_type\s*:\s*)(\w+)(.*)$} $line -> head type tail]} {
            set kind [expr {[dict exists $kinds $type] ? [dict get $kinds $type] : ""}]
            if {[dict exists $reset_pins $pin] && [dict exists $reset_types $type]} {
                set kind [dict get {setup recovery hold removal} $kind]
                set line $head[dict get $reset_types $type]$tail
            }
        } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
            set axis {}
        } elseif {[regexp {^\s*index_1\("(.*)"\)} $line -> numbers]} {
            set axis [split [string map {" " ""} $numbers] ,]
        } elseif {[regexp {^(\s*values\(")(.*)("\);.*)$} $line -> head numbers tail] && $kind ne ""
                  && $table ni {rise_transition fall_transition}} {
            set edge [expr {$table in {rise_constraint cell_rise} ? "rise" : "fall"}]
            set figure [expr {$kind eq "clock_to_output" ? "clock_to_output_$view" : $kind}]
            set key [list $pin $related $figure $edge]
            if {[dict exists $figures $key]} {
                set values [split [string map {" " ""} $numbers] ,]
                if {$kind eq "clock_to_output"} {
                    set shift [expr {[dict get $figures $key] - [interpolate $axis $values [dict get $loads $pin]]}]
                    set values [lmap value $values { format %.5f [expr {$value + $shift}] }]
                } else {
                    set values [format %.5f [dict get $figures $key]]
                }
                set line $head[join $values ,]$tail
                dict set used $key 1
            }
        }
        lappend lines $line
    }

    # Every derated figure of this view must have found its table.
    set unused {}
    dict for {key value} $figures {
        set figure [lindex $key 2]
        if {![string match clock_to_output_* $figure] || $figure eq "clock_to_output_$view"} {
            if {![dict exists $used $key]} {
                lappend unused $key
            }
        }
    }
    if {[llength $unused]} {
        error "[llength $unused] derated figures without a model table: [lrange $unused 0 4]"
    }
    puts "$view view: [dict size $used] model tables set to the derated flat timing"
    set text [join $lines \n]

    if {![regsub {^library \(\S+\)} $text "library (${design}_${corner}_$view)" text]} {
        error "write_timing_model gave no library name"
    }

    # The register files have a typical view only, so every arc that passes
    # through one rests on typical timing.
    set note "$design at $corner from the extracted final layout, written by views/liberty.tcl.\
[dict get $notes $view] Every check and clock-to-output includes the 5% OCV of sign-off, so the block's\
arcs take no further derate. Arcs through the $macro_master register files use their typical-only\
view with a 10% derate and are an estimate."
    if {![regsub {\n  comment +: "";} $text "\n  comment : \"$note\" ;" text]} {
        error "write_timing_model gave no library comment"
    }

    # The supply ports come out as plain inputs. They are given as supply
    # pins at the corner's voltage.
    regexp {nom_voltage +: ([0-9.]+);} $text -> voltage
    set maps {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set type [$bterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set pattern "pin\\(\"$name\"\\) \\{\n +direction : input;\n +capacitance : 0.0000;\n +\\}"
        set pin_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
        set supply "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pin_type;\n    }"
        if {![regsub $pattern $text $supply text]} {
            error "no plain pin $name in the model"
        }
        lappend maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
    }
    regsub {(\n  nom_voltage +: [0-9.]+;)} $text "\\1\n[join $maps \n]" text

    set output $::env([string toupper $view])
    set channel [open $output.partial w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $output.partial $output
}
