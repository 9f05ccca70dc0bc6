# Flat timing across the hierarchy

# Session settings
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting FLAT_TOP]
set netlists [setting FLAT_NETLISTS]
set top_spef [setting FLAT_TOP_SPEF]
set blocks [setting FLAT_BLOCKS]
set views [setting FLAT_VIEWS]
set pin_table [setting FLAT_PINS 0]
set clock_table [setting FLAT_CLOCKS 0]
set sdc_files [setting FLAT_SDC]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set report [setting FLAT_REPORT]
set root [setting FLAT_ROOT [pwd]]
set platform [setting FLAT_PLATFORM /opt/orfs/flow/platforms/asap7]
set flavours [setting FLAT_VT "LVT SLVT"]
set development [setting FLAT_DEVELOPMENT 0]
set reference_summary [setting FLAT_REFERENCE]
set label "$mode $corner"
set failures {}
set figures {}
set started [clock seconds]

# Progress, failures and figures
proc progress {text} {
    puts [format "flat_timing %s: %s (%d s)" $::label $text [expr {[clock seconds] - $::started}]]
    flush stdout
}

proc fail {text} {
    lappend ::failures $text
    puts "flat_timing $::label: FAIL $text"
    flush stdout
}

proc figure {name value} {
    lappend ::figures $name $value
}

proc nanoseconds {seconds} {
    if {abs($seconds) > 1.0} { return none }
    format %.4f [expr {$seconds * 1e9}]
}

proc write_file {name text} {
    set channel [open [file join $::report $name] w]
    puts $channel $text
    close $channel
}

# Write the summary and leave with the verdict
proc finish {} {
    file mkdir $::report
    if {[llength $::failures]} {
        set verdict FAIL
    } elseif {$::development} {
        set verdict DEVELOPMENT
    } else {
        set verdict PASS
    }
    set lines [list "mode $::mode" "corner $::corner"]
    foreach {name value} $::figures { lappend lines "$name $value" }
    foreach text $::failures { lappend lines "failure $text" }
    lappend lines "verdict $verdict"
    write_file summary.txt [join $lines \n]
    progress "verdict $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Stop at once when an input is missing, because a check that can't run fails
proc need {file what} {
    if {![file readable $file]} {
        fail "$what is missing: $file"
        finish
    }
}

# Read the top's SPEF first. A net that crosses a block's edge is joined from
# its parts under the top's net, and a top SPEF read after the blocks' drops
# their parts of it.
proc read_parasitics {} {
    if {$::top_spef ne ""} { read_one "" $::top_spef }
    foreach {instance spef} $::copies { read_one $instance $spef }
}

proc read_one {instance spef} {
    set where [expr {$instance eq "" ? $::top : $instance}]
    set arguments [expr {$instance eq "" ? {} : [list -path $instance]}]
    sta::redirect_string_begin
    set status [catch { read_spef {*}$arguments $spef } message]
    set text [sta::redirect_string_end]
    if {$status} {
        fail "read_spef $spef for $where: $message"
        finish
    }
    set warnings [regexp -all -line {^Warning} $text]
    if {$warnings} {
        set channel [open [file join $::report spef_warnings.txt] a]
        puts $channel $text
        close $channel
        fail "read_spef $spef for $where: $warnings warnings (spef_warnings.txt)"
    }
}

# Reference register of each clock's port delays, as the constraints chose
# it, with its early and late clock arrival in ps
proc port_references {} {
    set references [dict create]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        if {![regexp {^([^,]+),(.+)$} $key -> clock register]} {
            fail "cannot read the port reference $key"
            continue
        }
        set pin $::clock_arrival::chosen($key)
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} {
            fail "the port reference $register of $clock has no clock arrival"
            continue
        }
        dict set references $clock [list $register $early $late]
    }
    return $references
}

# References of the flat run, from its summary
proc flat_references {path} {
    set references [dict create]
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[regexp {^reference_(\S+) (\S+) early (\S+) late (\S+)$} $line -> clock register early late]} {
            dict set references $clock [list $register $early $late]
        }
    }
    close $channel
    return $references
}

# Move every port delay of a clock in shifts by that clock's {early late}
# shift. OpenSTA takes the reference pin's late arrival for a -max delay and
# its early arrival for a -min delay, of an output as of an input, so each
# -max delay moves by the late shift and each -min delay by the early one.
# Each delay is set again without -add_delay, which
# replaces its value. With -add_delay the larger of the two would stay, and
# OpenSTA cannot unset an input delay that has a reference pin.
proc shift_port_delays {sdc shifts} {
    set pattern {^(set_(input|output)_delay) (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] (.*-(min|max) .*)\[get_ports \{([^\} ]+)\}\]$}
    set replays [dict create]
    set expected [dict create]
    set channel [open $sdc]
    foreach line [split [read $channel] \n] {
        if {![regexp {^set_(input|output)_delay } $line]} continue
        if {![regexp $pattern $line -> command direction value clock rest side port]} {
            fail "cannot read the port delay: $line"
            continue
        }
        if {[dict exists $shifts $clock] && [string match "*-reference_pin*" $rest]} {
            lassign [dict get $shifts $clock] early late
            set shift [dict get [dict create input,max $late input,min $early output,max [expr {-$late}] output,min [expr {-$early}]] $direction,$side]
            set value [expr {$value + $shift}]
        }
        dict lappend replays $direction,$port [list $command $value $clock $rest]
        dict set expected "$direction $clock $rest$port" $value
    }
    close $channel
    set moved 0
    dict for {key lines} $replays {
        set port [lindex [split $key ,] 1]
        foreach entry $lines {
            lassign $entry command value clock rest
            set rest [string map {"-add_delay " ""} $rest]
            uplevel #0 "$command $value -clock \[get_clocks {$clock}\] $rest\[get_ports {$port}\]"
            incr moved
        }
    }
    return [list $moved $expected]
}

# Port delays as the timer holds them, by direction, clock, flags and port
proc port_delays {sdc} {
    set delays [dict create]
    set channel [open $sdc]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] (.*)\[get_ports \{([^\} ]+)\}\]$} $line -> direction value clock rest port]} {
            dict set delays "$direction $clock $rest$port" $value
        }
    }
    close $channel
    return $delays
}

# Worst slack through a block's pin. A view's pin is a leaf pin with the
# check or delay arc on it. In the flat netlist the pin is hierarchical: an
# input is timed at the leaf pins inside the copy that its net reaches, an
# output at the leaf pins outside that its net reaches, so that a path
# inside the copy or beside it is not counted.
proc boundary_slack {pin side} {
    set worst 1e30
    set instance [get_full_name [$pin instance]]
    if {![$pin is_hierarchical]} {
        set ends [list $pin]
        if {[$pin is_driver]} { set ends [boundary_loads $pin $instance 0] }
    } elseif {[get_property $pin direction] eq "input"} {
        set ends [boundary_loads $pin $instance 1]
    } else {
        set ends [boundary_loads $pin $instance 0]
    }
    foreach end $ends {
        set slack [get_property $end slack_$side]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Leaf loads on the pin's net inside (1) or outside (0) the instance
proc boundary_loads {pin instance inside} {
    set loads {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_hierarchical] || ![$other is_load]} continue
        set within [string match "$instance/*" [get_full_name $other]]
        if {$within == $inside} { lappend loads $other }
    }
    $iterator finish
    return $loads
}

# Times at a view's pins in ps, for the block's budgets: the late and early
# arrival at an input, the late and early required time at an output, and
# the clock pin's arrival midway between early and late
proc pin_time {pin property edges reduce} {
    set values {}
    foreach edge $edges {
        set value [get_property $pin $property$edge]
        if {$value ne "" && abs($value) < 1e6} { lappend values $value }
    }
    if {![llength $values]} { return none }
    return [format %.1f [tcl::mathfunc::$reduce {*}$values]]
}

proc write_pin_times {view_copies} {
    set channel [open [file join $::report pin_times.tsv] w]
    puts $channel "instance\tpin\tdirection\tconnected\tarrival_late_ps\tarrival_early_ps\trequired_late_ps\trequired_early_ps\tclock_ps"
    foreach instance $view_copies {
        set clock_pin [get_pins $instance/clk]
        set clock [format %.1f [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2.0}]]
        foreach pin [get_pins $instance/*] {
            set port [string range [get_full_name $pin] [string length $instance/] end]
            if {$port in {VDD VSS clk}} continue
            set late [pin_time $pin arrival_max_ {rise fall} max]
            set early [pin_time $pin arrival_min_ {rise fall} min]
            set required_late none
            set required_early none
            if {[get_property $pin direction] eq "output"} {
                set values {}
                foreach edge {rise fall} {
                    set arrival [get_property $pin arrival_max_$edge]
                    set slack [get_property $pin slack_max_$edge]
                    if {abs($arrival) < 1e6 && abs($slack) < 1e6} { lappend values [expr {$arrival + $slack}] }
                }
                if {[llength $values]} { set required_late [format %.1f [tcl::mathfunc::min {*}$values]] }
                set values {}
                foreach edge {rise fall} {
                    set arrival [get_property $pin arrival_min_$edge]
                    set slack [get_property $pin slack_min_$edge]
                    if {abs($arrival) < 1e6 && abs($slack) < 1e6} { lappend values [expr {$arrival - $slack}] }
                }
                if {[llength $values]} { set required_early [format %.1f [tcl::mathfunc::max {*}$values]] }
            }
            set direction [get_property $pin direction]
            set connected [expr {[llength [boundary_loads $pin $instance 0]] > 0 || $direction eq "input"}]
            puts $channel [join [list $instance $port $direction $connected $late $early $required_late $required_early $clock] \t]
        }
    }
    close $channel
}

proc write_pin_table {flat_copies view_copies} {
    set channel [open [file join $::report pins.tsv] w]
    puts $channel "instance\tpin\tdirection\tsetup_ns\thold_ns"
    foreach instance [concat $flat_copies $view_copies] {
        foreach pin [get_pins $instance/*] {
            set name [get_full_name $pin]
            set port [string range $name [string length $instance/] end]
            if {$port in {VDD VSS}} continue
            set direction [get_property $pin direction]
            set values {}
            foreach side {max min} {
                set slack [boundary_slack $pin $side]
                lappend values [expr {abs($slack) > 1e6 ? "none" : [nanoseconds [expr {$slack * 1e-12}]]}]
            }
            puts $channel [join [list $instance $port $direction {*}$values] \t]
        }
    }
    close $channel
}

# Insertion delay and skew of each clock at its registers, a block's
# registers apart from the top's, and the skew at every register pair that
# crosses between two clocks. Arrivals are the late ones of the rising edge.
proc write_clock_table {blocks} {
    set channel [open [file join $::report clocks.txt] w]
    puts $channel "clock\tgroup\tregisters\tmin_ps\tmean_ps\tmax_ps"
    set late [dict create]
    set early [dict create]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set groups [dict create]
        foreach pin [all_registers -clock $name -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || abs($arrival) > 1e6} continue
            set instance [get_full_name [$pin instance]]
            dict set late $instance $arrival
            dict set early $instance [get_property $pin arrival_min_rise]
            set group top
            foreach block $blocks {
                if {[string match "$block/*" $instance]} { set group $block }
            }
            if {[string match "*lockup*" $instance]} { set group lockup }
            dict lappend groups $group $arrival
            dict lappend groups all $arrival
        }
        dict for {group arrivals} $groups {
            set sorted [lsort -real $arrivals]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            puts $channel [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $name $group [llength $arrivals] \
                [lindex $sorted 0] $mean [lindex $sorted end]]
        }
    }
    close $channel

    # Pairs across clocks, with the capture arrival less the launch arrival:
    # late arrivals for setup, early ones for hold
    set channel [open [file join $::report crossings.tsv] w]
    puts $channel "launch_clock\tcapture_clock\tcheck\tstartpoint\tendpoint\tlaunch_ps\tcapture_ps\tskew_ps\tslack_ps"
    foreach launch [all_clocks] {
        foreach capture [all_clocks] {
            if {$launch eq $capture} continue
            foreach side {max min} check {setup hold} arrivals [list $late $early] {
                set ends [find_timing_paths -from $launch -to $capture -path_delay $side \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
                foreach end $ends {
                    set start [get_full_name [[[[$end path] start_path] pin] instance]]
                    set finish [get_full_name [[$end pin] instance]]
                    if {![dict exists $arrivals $start] || ![dict exists $arrivals $finish]} {
                        fail "no clock arrival at $start or $finish"
                        continue
                    }
                    set source [dict get $arrivals $start]
                    set target [dict get $arrivals $finish]
                    puts $channel [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" [get_name $launch] [get_name $capture] \
                        $check $start $finish $source $target [expr {$target - $source}] [sta::time_sta_ui [$end slack]]]
                }
            }
        }
    }
    close $channel
}

# Any error of the timer or of this script fails the session
if {[catch {

    # Inputs
    foreach name {top netlists sdc_files mode corner report} {
        if {[set $name] eq ""} {
            fail "setting $name is empty"
            finish
        }
    }
    if {$corner ni {SS FF}} {
        fail "corner $corner is neither SS nor FF"
        finish
    }
    file mkdir $report
    foreach file $netlists { need $file netlist }
    foreach file $sdc_files { need $file SDC }
    foreach {module spef} $blocks { need $spef "SPEF of $module" }
    foreach {module liberty} $views { need $liberty "timing view of $module" }
    if {$top_spef ne ""} {
        need $top_spef "top SPEF"
    } elseif {!$development} {
        fail "the top has no SPEF"
        finish
    } else {
        progress "development run without the top's parasitics: this run never passes"
    }

    # Liberty of the corner, as the platform lists it for WC and BC
    set libraries {}
    foreach flavour $flavours {
        set tag [string map {VT {}} $flavour]
        foreach name [list AO_${tag}VT_${corner}_nldm_211120.lib.gz INVBUF_${tag}VT_${corner}_nldm_220122.lib.gz \
                          OA_${tag}VT_${corner}_nldm_211120.lib.gz SEQ_${tag}VT_${corner}_nldm_220123.lib \
                          SIMPLE_${tag}VT_${corner}_nldm_211120.lib.gz] {
            set file [file join $platform lib NLDM asap7sc7p5t_$name]
            need $file Liberty
            lappend libraries $file
        }
    }

    # Drop the state condition on the clock gates' falling clock arc, as
    # sign-off does. With it, OpenSTA passes no edge through a gate whose test
    # enable is held at 1, and every register behind it is untimed in shift.
    file mkdir [file join $report liberty]
    set readable {}
    foreach file $libraries {
        if {![string match *_SEQ_* $file]} {
            lappend readable $file
            continue
        }
        set channel [open $file]
        set text [read $channel]
        close $channel
        set count [regsub -all {(timing_type : combinational_fall;\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {$count == 0} {
            fail "no clock gate arc to free in $file"
            finish
        }
        set copy [file join $report liberty [file tail $file]]
        set channel [open $copy w]
        puts -nonewline $channel $text
        close $channel
        lappend readable $copy
    }
    progress "reading [llength $readable] Liberty files"
    suppress_msg 1212
    foreach file $readable { read_liberty $file }

    # A block timed through its view rather than its netlist
    foreach {module liberty} $views {
        progress "reading the view of $module: $liberty"
        read_liberty $liberty
    }

    # Netlists and link
    foreach file $netlists {
        progress "reading $file"
        read_verilog $file
    }
    if {![link_design $top]} {
        fail "cannot link $top"
        finish
    }
    figure cells [llength [sta::network_leaf_instances]]
    progress "linked $top with [llength [sta::network_leaf_instances]] cells"

    # Fail on a connected cell without timing, such as a block whose netlist
    # was not read and which the link turned into a black box
    set boxes {}
    foreach instance [sta::network_leaf_instances] {
        if {[$instance liberty_cell] ne "NULL"} continue
        set pins [$instance pin_iterator]
        while {[$pins has_next]} {
            if {[[$pins next] net] ne "NULL"} {
                dict incr boxes [[$instance cell] name]
                break
            }
        }
        $pins finish
    }
    dict for {cell count} $boxes { fail "$count connected instances of $cell have no timing model" }

    # Find each block's copies by their module
    set copies {}
    foreach {module spef} $blocks {
        set instances [lmap cell [get_cells -quiet -hierarchical * -filter "ref_name == $module"] { get_full_name $cell }]
        if {![llength $instances]} {
            fail "no instance of $module in $top"
            finish
        }
        figure copies_$module [llength $instances]
        progress "[llength $instances] copies of $module: [join [lsort -dictionary $instances] { }]"
        foreach instance $instances { lappend copies $instance $spef }
    }
    set view_copies {}
    foreach {module liberty} $views {
        set instances [lmap cell [get_cells -quiet -hierarchical * -filter "ref_name == $module"] { get_full_name $cell }]
        if {![llength $instances]} {
            fail "no instance of $module in $top"
            finish
        }
        figure copies_$module [llength $instances]
        progress "[llength $instances] copies of $module through its view"
        lappend view_copies {*}$instances
    }

    progress "reading parasitics"
    read_parasitics

    # Mode constraints, with the tree built and clocks propagated as in sign-off
    progress "reading [join $sdc_files { }]"
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $mode
    set ::SIGNOFF_CORNER $corner
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_CORNER) $corner
    set ::SIGNOFF_ROLE [dict get {SS slow FF fast} $corner]
    set ::env(SIGNOFF_ROLE) $::SIGNOFF_ROLE
    cd $root
    foreach file $sdc_files {
        if {[catch { uplevel #0 [list source $file] } message]} {
            fail "$file: $message"
            finish
        }
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    # Read the parasitics again. Once the SDC has asked for a clock arrival, the
    # timer keeps each net's reduced model, which a later set_load does not reach.
    progress "reading parasitics again after the constraints"
    read_parasitics

    # Hold the constraints to sign-off's 5% derate on cells and nets
    write_sdc -no_timestamp -digits 6 [file join $report effective.sdc]
    set channel [open [file join $report effective.sdc]]
    set derates {}
    foreach line [split [read $channel] \n] {
        if {![regexp {^set_timing_derate ((?:-\w+ )+)([0-9.]+)$} $line -> flags value]} continue
        if {"-cell_check" in $flags} continue
        set side [expr {"-early" in $flags ? "early" : "late"}]
        set kinds {cell_delay net_delay}
        if {"-cell_delay" in $flags} { set kinds cell_delay }
        if {"-net_delay" in $flags} { set kinds net_delay }
        foreach kind $kinds { dict set derates ${kind}_$side [expr {$value}] }
    }
    close $channel
    foreach {key wanted} {cell_delay_early 0.95 cell_delay_late 1.05 net_delay_early 0.95 net_delay_late 1.05} {
        if {![dict exists $derates $key] || abs([dict get $derates $key] - $wanted) > 1e-6} {
            fail "the constraints set no $key derate of $wanted"
        }
    }
    figure derates [join [lmap {key value} $derates { string cat $key=$value }] ,]

    # Port references. The constraints count port delays from the register
    # nearest the mean clock arrival, and in the flat run that mean takes in
    # the blocks' registers, which a view hides. A run through the views
    # therefore moves its port delays by the difference to the flat run's
    # reference, so that both runs launch and capture port paths at the same
    # clock arrival.
    set references [port_references]
    dict for {clock reference} $references {
        lassign $reference register early late
        figure reference_$clock [format "%s early %.2f late %.2f" $register $early $late]
        progress [format "port reference of %s: %s, early %.2f ps, late %.2f ps" $clock $register $early $late]
    }
    if {$reference_summary ne ""} {
        need $reference_summary "summary of the flat run"
        set flat [flat_references $reference_summary]
        set shifts [dict create]
        dict for {clock reference} $references {
            if {![dict exists $flat $clock]} {
                fail "the flat run's summary names no port reference of $clock: $reference_summary"
                finish
            }
            lassign [dict get $flat $clock] register early late
            set shift_early [expr {$early - [lindex $reference 1]}]
            set shift_late [expr {$late - [lindex $reference 2]}]
            dict set shifts $clock [list $shift_early $shift_late]
            figure flat_reference_$clock [format "%s early %.2f late %.2f" $register $early $late]
            figure reference_shift_$clock [format "early %.2f late %.2f" $shift_early $shift_late]
            progress [format "port delays of %s moved to the flat run's reference %s: early %+.2f ps, late %+.2f ps" \
                $clock $register $shift_early $shift_late]
        }
        lassign [shift_port_delays [file join $report effective.sdc] $shifts] moved expected
        write_sdc -no_timestamp -digits 6 [file join $report shifted.sdc]
        set held [port_delays [file join $report shifted.sdc]]
        set wrong 0
        dict for {key value} $expected {
            if {![dict exists $held $key] || abs([dict get $held $key] - $value) > 0.01} { incr wrong }
        }
        if {$wrong || [dict size $held] != [dict size $expected]} {
            fail "$wrong of [dict size $expected] port delays are not as moved, [dict size $held] held (shifted.sdc)"
        }
        figure shifted_port_delays $moved
        progress "$moved port delays set again (shifted.sdc)"
    }

    # Annotation: every driver with a load has its whole net extracted
    progress "checking parasitic annotation"
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    write_file parasitics.rpt $text
    if {[regexp -all {Found \d+} $text] != 2} {
        fail "cannot read report_parasitic_annotation"
        finish
    }
    set unannotated 0
    set dangling 0
    set partial 0
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
            set section [expr {$partly eq "" ? "whole" : "partial"}]
            continue
        }
        set name [string trim $line]
        if {$name eq ""} continue
        if {$section eq "partial"} {
            incr partial
            continue
        }

        # Count a driver whose output reaches no load, such as a clock tree's
        # dummy load, apart. A name that can't be found again counts as unannotated.
        set pin [get_pins -quiet $name]
        set port [get_ports -quiet $name]
        if {$pin eq "" && $port ne ""} { set pin [sta::get_port_pin_error pin $port] }
        set loads [expr {$pin eq ""}]
        if {$pin ne ""} {
            foreach vertex [$pin vertices] {
                set edges [$vertex out_edge_iterator]
                while {[$edges has_next]} {
                    if {[[$edges next] role] eq "wire"} { incr loads }
                }
                $edges finish
            }
        }
        if {$loads} { incr unannotated } else { incr dangling }
    }
    figure unannotated_drivers $unannotated
    figure partially_unannotated_drivers $partial
    figure drivers_without_load $dangling
    if {$unannotated || $partial} {
        fail "$unannotated drivers unannotated and $partial partially annotated (parasitics.rpt)"
    }

    # Slack and the worst path of each check
    progress "timing setup and hold"
    foreach {side word} {max setup min hold} {
        set worst [sta::worst_slack_cmd $side]
        set violations [sta::endpoint_violation_count $side]
        figure ${word}_slack_ns [nanoseconds $worst]
        figure ${word}_violations $violations
        report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 4 \
            > [file join $report $word.rpt]
        if {abs($worst) > 1.0} {
            fail "no constrained $word path"
        } elseif {$worst < 0.0} {
            fail "$word slack [nanoseconds $worst] ns at $violations endpoints ($word.rpt)"
        }
        progress "$word slack [nanoseconds $worst] ns, $violations violating endpoints"
    }
    figure endpoints [sta::endpoint_count]

    # Constraints: no unconstrained endpoint and a clean check_setup, once the
    # timing is up to date so that only its own findings are caught
    progress "checking constraints"
    sta::redirect_string_begin
    check_setup -verbose
    set text [string trim [sta::redirect_string_end]]
    write_file check_setup.rpt $text
    set unconstrained 0
    regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> unconstrained
    figure unconstrained_endpoints $unconstrained
    if {$unconstrained} { fail "$unconstrained unconstrained endpoints (check_setup.rpt)" }
    foreach line [split $text \n] {
        if {[string match Warning* $line] && ![string match "*unconstrained endpoint*" $line]} { fail "check_setup: $line (check_setup.rpt)" }
    }
    foreach key [lsort [array names ::clock_arrival::chosen]] { figure port_reference [string map {{ } _} $key] }

    # Worst setup and hold slack through every pin of every block copy.
    # A pin's slack in OpenSTA leaves out the credit for clock reconvergence,
    # which only a whole path gets, while a view's input pin is an endpoint
    # that has it. Both runs therefore list their pins without that credit,
    # which the top's common clock path makes the same in both.
    if {$pin_table} {
        progress "writing the slack at each block pin, without clock reconvergence credit"
        sta::set_crpr_enabled 0
        write_pin_table [lmap {instance spef} $copies { set instance }] $view_copies
        if {[llength $view_copies]} { write_pin_times $view_copies }
        sta::set_crpr_enabled 1
    }

    # Clock arrival at every register and across the clock domains
    if {$clock_table} {
        progress "writing the clock arrivals"
        write_clock_table [lmap {instance spef} $copies { set instance }]
    }

} message]} {
    fail "stopped: $message"
}
finish
