# ==============================================================================
# check_liberty.tcl: early and late models against flat timing
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

set corner $::env(CORNER)
set sdc    $::env(SDC)
set views  [dict create early $::env(EARLY) late $::env(LATE)]

# Largest difference (ps) allowed between a model figure and the flat one.
# A driver left on the clock port, or the OCV left out, moves every arc by
# 20 ps or more at SS.
set tolerance 5.0

set failures 0
proc result {ok message} {
    puts [format "  %-4s  %s" [expr {$ok ? "pass" : "FAIL"}] $message]
    if {!$ok} {
        incr ::failures
    }
}

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# The flat run takes the model's constraints: no input drivers, and the
# reset pins timed for recovery and removal. With the drivers, the BUFx4 on
# a long port net moves setup and hold by tens of ps at the scan inputs,
# which belongs to the chip's own timing.
set flat_sdc [file join $views_dir logs flat_${corner}_[file tail $sdc]]
set freed [model_constraints $sdc $flat_sdc]
puts "Port exceptions left out of the flat run: $freed"

load_design [list $corner]
read_sdc $flat_sdc

set loads {}
set channel [open $flat_sdc]
foreach line [split [read $channel] \n] {
    if {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{(.+)\}\]$} $line -> load port]} {
        dict set loads $port $load
    }
}
close $channel

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Each path is read from its report. A driver's delay, the port's own line,
# is taken out at the data and clock ports, so the figures count from the
# block's pins as the model's do. Paths bounded by set_max_delay alone and
# paths between ports are left out.
proc path_figure {report port direction} {
    set data 1
    set arrival ""
    set external ""
    set port_delay 0.0
    set launch_clock ""
    set capture_clock ""
    set clock_pin ""
    set library ""
    set check ""
    set previous ""
    foreach line [split $report \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> value]} {
            set arrival $value
            set data 0
            continue
        }
        if {[regexp {data required time} $line]} {
            break
        }
        if {[regexp {max_delay|min_delay} $line] || ($direction eq "input" && [regexp {output external delay} $line])} {
            return {}
        }
        if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?(.*\S)\s*$} $line -> delay time text]} {
            continue
        }
        if {[regexp {^(\S+) \(in\)$} $text -> name]} {
            if {$name in $::clock_ports} {
                if {$data && $launch_clock eq ""} {
                    set launch_clock [list $name $time]
                } elseif {!$data && $capture_clock eq ""} {
                    set capture_clock [list $name $time]
                }
            } elseif {$name eq $port} {
                set port_delay $delay
            }
        } elseif {$text eq "input external delay"} {
            set external $time
        } elseif {$text eq "clock uncertainty" && !$data} {
            set clock_pin $previous
        } elseif {[regexp {^library (setup|hold|recovery|removal) time$} $text -> check]} {
            set library $delay
        }
        set previous $time
    }
    if {$direction eq "output"} {
        if {$launch_clock eq "" || $arrival eq ""} {
            return {}
        }
        return [list [lindex $launch_clock 0] [expr {$arrival - [lindex $launch_clock 1]}]]
    }
    if {$external eq "" || $capture_clock eq "" || $clock_pin eq "" || $library eq ""} {
        return {}
    }
    set path_delay [expr {$arrival - $external - $port_delay}]
    set latency [expr {$clock_pin - [lindex $capture_clock 1]}]
    list [lindex $capture_clock 0] $check $path_delay $latency $library
}

proc reports {args} {
    sta::redirect_string_begin
    report_checks {*}$args -group_path_count 1 -format full_clock_expanded -digits 3
    set text [sta::redirect_string_end]
    lrange [split [string map [list "\nStartpoint:" "\x01Startpoint:"] \n$text] \x01] 1 end
}

# {port clock_port kind edge} -> ps, with the clock-to-output of each side
set flat {}
set excluded {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} {
        continue
    }
    foreach edge {rise fall} {
        foreach side {max min} {
            if {$direction eq "input"} {
                set paths [reports -${edge}_from $port -path_delay $side]
            } else {
                set paths [reports -${edge}_to $port -path_delay $side]
            }
            foreach report $paths {
                set figure [path_figure $report $name $direction]
                if {![llength $figure]} {
                    dict set excluded $name 1
                    continue
                }
                if {$direction eq "output"} {
                    lassign $figure clock value
                    dict set flat [list $name $clock clock_to_output_$side $edge] $value
                } elseif {$side eq "max"} {
                    lassign $figure clock check path_delay latency library
                    dict set flat [list $name $clock $check $edge] [expr {$path_delay - $library - $latency}]
                } else {
                    lassign $figure clock check path_delay latency library
                    dict set flat [list $name $clock $check $edge] [expr {$latency + $library - $path_delay}]
                }
            }
        }
    }
}
puts "Ports not compared (set_max_delay bound or port to port): [dict keys $excluded]"

# ------------------------------------------------------------------------------
# Model figures
# ------------------------------------------------------------------------------

proc interpolate {axis values x} {
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set last [expr {[llength $axis] - 2}]
    set i 0
    while {$i < $last && $x > [lindex $axis $i+1]} {
        incr i
    }
    set x1 [lindex $axis $i]
    set x2 [lindex $axis $i+1]
    set y1 [lindex $values $i]
    set y2 [lindex $values $i+1]
    expr {$y1 + ($y2 - $y1) * ($x - $x1) / ($x2 - $x1)}
}

# {port clock_port kind edge} -> ps. Clock-to-output is read at the port's
# load from the SDC.
proc read_model {liberty} {
    set model {}
    set channel [open $liberty]
    set pin ""
    set kind ""
    set table ""
    set axis {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*time_unit\s*:\s*"(.*)"} $line -> unit] && $unit ne "1ps"} {
            error "$liberty: time unit $unit, not 1ps"
        }
        if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
            set kind ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"(.+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
            set kind [dict get {setup_rising setup hold_rising hold recovery_rising recovery removal_rising removal
                                rising_edge clock_to_output min_clock_tree_path {} max_clock_tree_path {}} $type]
        } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
            set axis {}
        } elseif {[regexp {^\s*index_1\("(.*)"\)} $line -> numbers]} {
            set axis [split [string map {" " ""} $numbers] ,]
        } elseif {[regexp {^\s*values\("(.*)"\)} $line -> numbers]} {
            if {$kind eq "" || $table in {rise_transition fall_transition}} {
                continue
            }
            set values [split [string map {" " ""} $numbers] ,]
            set edge [expr {$table in {rise_constraint cell_rise} ? "rise" : "fall"}]
            if {$kind eq "clock_to_output"} {
                if {![dict exists $::loads $pin]} {
                    error "$::sdc sets no load on $pin"
                }
                set value [interpolate $axis $values [dict get $::loads $pin]]
            } else {
                set value [lindex $values 0]
            }
            dict set model [list $pin $related $kind $edge] $value
        }
    }
    close $channel
    if {![dict size $model]} {
        error "$liberty: no timing arcs read"
    }
    return $model
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# Setup and recovery are held to the max paths and hold and removal to the
# min paths in both views. Clock-to-output is held to the max paths in the
# late view and to the min paths in the early one.
set kinds {setup hold recovery removal clock_to_output}
set models {}
set ranges {}
foreach view {late early} {
    set liberty [dict get $views $view]
    set model [read_model $liberty]
    dict set models $view $model
    set side [expr {$view eq "late" ? "max" : "min"}]

    set worst {}
    set missing {}
    set report [open [file join $views_dir logs [file rootname [file tail $liberty]]_check.tsv] w]
    puts $report "port\tclock\tfigure\tedge\tmodel_ps\tflat_ps\tdifference_ps"
    dict for {key value} $model {
        lassign $key port clock kind edge
        set flat_key [list $port $clock [expr {$kind eq "clock_to_output" ? "clock_to_output_$side" : $kind}] $edge]
        if {![dict exists $flat $flat_key]} {
            if {![dict exists $excluded $port]} {
                lappend missing $key
            }
            continue
        }
        set difference [expr {$value - [dict get $flat $flat_key]}]
        puts $report [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $port $clock $kind $edge $value [dict get $flat $flat_key] $difference]
        dict lappend ranges [list $view $kind] $value
        if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 2])} {
            dict set worst $kind [list $port/$edge $value $difference]
        }
    }
    close $report

    set unmodelled {}
    dict for {key value} $flat {
        lassign $key port clock kind edge
        if {$kind eq "clock_to_output_$side"} {
            set kind clock_to_output
        } elseif {[string match clock_to_output_* $kind]} {
            continue
        }
        if {![dict exists $model [list $port $clock $kind $edge]]} {
            lappend unmodelled $key
        }
    }

    foreach kind $kinds {
        if {![dict exists $worst $kind]} {
            result 0 "$corner $view $kind: no figure compared"
            continue
        }
        lassign [dict get $worst $kind] where value difference
        set count [llength [dict get $ranges [list $view $kind]]]
        result [expr {abs($difference) <= $tolerance}] \
            [format "%s %-5s %-15s %4d arcs, largest difference %6.2f ps at %s (tolerance %.1f ps)" \
                 $corner $view $kind $count $difference $where $tolerance]
    }
    result [expr {![llength $missing]}] "$view: [llength $missing] model arcs without flat timing: [lrange $missing 0 4]"
    result [expr {![llength $unmodelled]}] "$view: [llength $unmodelled] flat figures without a model arc: [lrange $unmodelled 0 4]"
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

puts [format "%-17s %-21s %s" "Figures at $corner" "late view (ps)" "early view (ps)"]
foreach kind $kinds {
    set columns {}
    foreach view {late early} {
        set values [expr {[dict exists $ranges [list $view $kind]] ? [dict get $ranges [list $view $kind]] : {}}]
        lappend columns [expr {[llength $values]
            ? [format "%8.2f to %8.2f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]] : "none"}]
    }
    puts [format "  %-15s %-21s %s" $kind {*}$columns]
}

set spread {}
dict for {key value} [dict get $models late] {
    lassign $key port clock kind edge
    if {$kind eq "clock_to_output" && [dict exists $models early $key]} {
        lappend spread [expr {$value - [dict get $models early $key]}]
    }
}
if {[llength $spread]} {
    puts [format "Late clock-to-output above the early by %.2f to %.2f ps" \
              [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
}

proc figure {table key} {
    expr {[dict exists $table $key] ? [format %.2f [dict get $table $key]] : "none"}
}
foreach port $freed {
    dict for {key value} $flat {
        lassign $key name clock kind edge
        if {$name eq $port && $kind in {recovery removal}} {
            puts [format "  %-8s %-8s %-4s late view %8s, early view %8s, flat %8.2f ps" $port $kind $edge \
                      [figure [dict get $models late] $key] [figure [dict get $models early] $key] $value]
        }
    }
}

if {$failures} {
    puts "check_liberty: $failures checks failed on [dict values $views]"
    exit 1
}
puts "check_liberty: [dict values $views] passed"
