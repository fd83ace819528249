# ==============================================================================
# liberty.tcl: timing model of the block at one corner
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

set corner $::env(CORNER)
load_design [list $corner]
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Constraints without drivers
# ------------------------------------------------------------------------------

# write_timing_model adds a driving cell's delay on the clock port to every
# arc, so the model is written from a copy of the mode's constraints without
# set_driving_cell. The chip puts its own driver in front of each port.
set channel [open $::env(MODE_SDC)]
set text [read $channel]
close $channel
set drivers [regsub -all -line {^set_driving_cell\s.*$} $text {} text]
if {!$drivers} {
    error "$::env(MODE_SDC) has no set_driving_cell to take out"
}
set model_sdc [file join $views_dir logs model_[file tail $::env(MODE_SDC)]]
set channel [open $model_sdc w]
puts -nonewline $channel $text
close $channel
read_sdc $model_sdc

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

# write_timing_model leaves out set_timing_derate, so its figures lack the
# 5% OCV and the register files' 10%. Each setup and hold figure is set to
# the block's own derated timing, and each clock-to-output table is moved by
# the difference at the port's load in the SDC. Ports bounded by
# set_max_delay alone keep the tool's figure. The figures are taken before
# the model is written, because write_timing_model leaves other loads on the
# outputs.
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
        if {$direction eq "input"} {
            foreach side {max min} {
                foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1] {
                    if {[$end is_path_delay] || [$end is_output_delay] || [$end target_clk_path] eq "NULL"} {
                        continue
                    }
                    set path [$end path]
                    set clock_path [$end target_clk_path]
                    set data [ps [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]]
                    set latency [ps [expr {[$clock_path arrival] - [[$clock_path start_path] arrival]}]]
                    set margin [ps [$end margin]]
                    set key [list $name [dict get $clock_ports [get_name [$end target_clk]]] \
                                 [expr {$side eq "max" ? "setup" : "hold"}] $edge]
                    dict set figures $key [expr {$side eq "max" ? $data + $margin - $latency : $latency + $margin - $data}]
                }
            }
        } else {
            foreach end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1] {
                if {![$end is_output_delay] || ![regexp {^\S+ \S+ \S+ (\S+) } [[$end path] tag] -> clock]} {
                    continue
                }
                dict set figures [list $name [dict get $clock_ports $clock] clock_to_output $edge] \
                    [ps [$end data_arrival_time]]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

set partial $::env(OUTPUT).partial
write_timing_model -library_name ${design}_$corner -cell_name $design $partial
set channel [open $partial]
set model [read $channel]
close $channel

set loads {}
foreach line [split $text \n] {
    if {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{(.+)\}\]$} $line -> load port]} {
        dict set loads $port $load
    }
}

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

set lines {}
set changed 0
set pin ""
set kind ""
foreach line [split $model \n] {
    if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
        set kind ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"(.+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        set kind [expr {[dict exists {setup_rising setup hold_rising hold rising_edge clock_to_output} $type]
                        ? [dict get {setup_rising setup hold_rising hold rising_edge clock_to_output} $type] : ""}]
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
        set axis {}
    } elseif {[regexp {^\s*index_1\("(.*)"\)} $line -> numbers]} {
        set axis [split [string map {" " ""} $numbers] ,]
    } elseif {[regexp {^(\s*values\(")(.*)("\);.*)$} $line -> head numbers tail] && $kind ne ""
              && $table ni {rise_transition fall_transition}} {
        set edge [expr {$table in {rise_constraint cell_rise} ? "rise" : "fall"}]
        set key [list $pin $related $kind $edge]
        if {[dict exists $figures $key]} {
            set values [split [string map {" " ""} $numbers] ,]
            if {$kind eq "clock_to_output"} {
                set shift [expr {[dict get $figures $key] - [interpolate $axis $values [dict get $loads $pin]]}]
                set values [lmap value $values { format %.5f [expr {$value + $shift}] }]
            } else {
                set values [format %.5f [dict get $figures $key]]
            }
            set line $head[join $values ,]$tail
            incr changed
        }
    }
    lappend lines $line
}
if {!$changed} {
    error "no figure of the model was derated"
}
puts "$changed model tables set to the derated flat timing"
set text [join $lines \n]

# The register files have a typical view only, so every arc that passes
# through one rests on typical timing.
set note "$design at $corner from the extracted final layout, written by views/liberty.tcl.\
Setup, hold and clock-to-output include the 5% OCV of sign-off, so the block's arcs take no further derate.\
Clock-to-output is the late figure. Arcs through the $macro_master register files use their\
typical-only view with a 10% derate and are an estimate."
if {![regsub {\n  comment +: "";} $text "\n  comment : \"$note\" ;" text]} {
    error "write_timing_model gave no library comment"
}

# The supply ports come out as plain inputs. They are given as supply pins
# at the corner's voltage.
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

set channel [open $::env(OUTPUT) w]
puts -nonewline $channel $text
close $channel
file delete $partial
