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
set sdc_files [setting FLAT_SDC]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set report [setting FLAT_REPORT]
set root [setting FLAT_ROOT [pwd]]
set platform [setting FLAT_PLATFORM /opt/orfs/flow/platforms/asap7]
set flavours [setting FLAT_VT "LVT SLVT"]
set development [setting FLAT_DEVELOPMENT 0]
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

} message]} {
    fail "stopped: $message"
}
finish
