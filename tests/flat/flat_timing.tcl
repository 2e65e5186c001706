# Flat timing across both levels

namespace eval flat {
    variable failures {}
    variable note ""
    variable ports {}
    variable records {}
    variable srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
    variable data_pins {}
}

proc flat::fail {reason} {
    variable failures
    puts "flat: FAIL $reason"
    lappend failures $reason
}

proc flat::ns {seconds} {
    expr {$seconds * 1e9}
}

proc flat::lane_of {name} {
    if {[regexp {^(u_lane\d+)/} $name -> lane]} {
        return $lane
    }
    return top
}

proc flat::need_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
    set path $::env($variable)
    if {![file isfile $path] || ![file readable $path]} {
        error "$variable names $path, which is not a readable file"
    }
    return $path
}

# Read one level's SPEF
# The file's design and corner must match, and any warning means names that the netlist lacks.
proc flat::read_parasitics {level file corner args} {
    set channel [open $file r]
    set design ""
    set divider /
    while {[gets $channel line] >= 0 && ![regexp {NAME_MAP|D_NET} $line]} {
        regexp {^\*DESIGN\s+"([^"]*)"} $line -> design
        regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $channel
    if {$design ne $level} {
        error "[file tail $file] is an extraction of '$design', not of $level"
    }
    if {![string match ${corner}_* [file tail $file]]} {
        error "[file tail $file] is not a $corner-corner extraction"
    }
    puts "flat: read_spef $args [file tail $file]"
    sta::set_path_divider $divider
    sta::redirect_string_begin
    set status [catch {read_spef {*}$args $file} message]
    set text [sta::redirect_string_end]
    sta::set_path_divider /
    if {$status} {
        error "read_spef $file: $message"
    }
    set warnings [regexp -all -line {^Warning} $text]
    if {$warnings > 0} {
        puts [join [lrange [split [string trim $text] \n] 0 2] \n]
        error "$warnings warnings while reading [file tail $file] $args, so its names do not match the netlist"
    }
}

# Leaf pins on a driver's net
proc flat::loads {pin} {
    set found {}
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "wire"} {
                lappend found [$edge to_pin]
            }
        }
        $edges finish
    }
    return $found
}

proc flat::tied {pin} {
    expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

# Keep the lanes and the SRAMs out of the top's mean clock arrival
# Sign-off finds the macros in its database, which sta lacks, and times the top with each lane as
# a macro, so the mean for the top's port budgets covers the top's own registers alone.
proc flat::patch_arrival {command args} {
    if {[file tail [lindex $command end]] ne "sdc.tcl" || [info commands ::clock_arrival::latencies] eq ""} {
        return
    }
    proc ::clock_arrival::every_latency {{skip {}}} [info body ::clock_arrival::latencies]
    proc ::clock_arrival::macros {} { return $::flat::srams }
    proc ::clock_arrival::latencies {{skip {}}} {
        dict map {clock pins} [every_latency $skip] {
            dict filter $pins script {pin corners} {
                expr {[::flat::lane_of [sta::get_full_name $pin]] eq "top"}
            }
        }
    }
}

# Count loaded nets without parasitics, by level
# A net whose pins all sit in one lane needs the lane's SPEF, every other net the top's, and a net
# across a lane port both. Without the top's SPEF, a crossing net still holds the lane's part.
proc flat::check_annotation {trial} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {[regexp -all -line {^Found \d+ } $text] != 2} {
        error "cannot read report_parasitic_annotation"
    }
    set count {lane 0 top 0 crossing 0 bare 0 dangling 0}
    set dangling {}
    set kind unannotated
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ partially} $line]} {
            set kind partial
        }
        if {![regexp {^ (\S.*)$} $line -> name]} {
            continue
        }
        set driver [sta::get_port_pin_error driver $name]
        set loads [loads $driver]
        set levels [lsort -unique [concat [lane_of $name] [lmap load $loads { lane_of [sta::get_full_name $load] }]]]
        if {![llength $loads]} {
            dict incr count dangling
            lappend dangling $name
        } elseif {[llength $levels] == 1} {
            dict incr count [expr {$levels eq "top" ? "top" : "lane"}]
        } else {
            dict incr count [expr {$kind eq "partial" ? "crossing" : "bare"}]
        }
    }
    puts [format "flat: nets without full parasitics: %d inside the lanes, %d in the top, %d across lane ports with part of them, %d across lane ports with none" \
        [dict get $count lane] [dict get $count top] [dict get $count crossing] [dict get $count bare]]
    puts "flat: [dict get $count dangling] nets with a driver and no load left out: [join [lrange $dangling 0 9] {, }]"
    if {[dict get $count lane] > 0} {
        error "the duc_lane SPEF left [dict get $count lane] nets inside the lanes without parasitics"
    }
    set top [expr {[dict get $count top] + [dict get $count crossing] + [dict get $count bare]}]
    if {$trial && [dict get $count bare] > 0} {
        error "the duc_lane SPEF left [dict get $count bare] nets across the lane ports without parasitics"
    }
    if {!$trial && $top > 0} {
        error "the moira_duc SPEF left $top top and crossing nets without full parasitics"
    }
}

# Read the port delays of the lane's SDC
# A child interpreter evaluates the SDC, records each set_input_delay and set_output_delay, and
# ignores every other command.
proc flat::read_budgets {file} {
    variable records {}
    set reader [interp create]
    $reader eval {proc unknown {args} { return "" }}
    $reader alias set_input_delay ::flat::record input
    $reader alias set_output_delay ::flat::record output
    $reader alias get_ports ::flat::match_ports
    $reader alias source ::flat::sourced
    $reader eval {
        proc get_clocks {args} { lindex $args end }
        proc at_mean_arrival {clock} { list -clock $clock }
    }
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set status [catch {$reader eval $text} message]
    interp delete $reader
    if {$status} {
        error "cannot read [file tail $file]: $message"
    }
    if {![dict size $records]} {
        error "[file tail $file] sets no port delay"
    }
    return $records
}

proc flat::sourced {file} {
    if {$file ne "/opt/signoff/sdc.tcl"} {
        error "the lane SDC sources $file, which the budget reader does not follow"
    }
}

proc flat::match_ports {args} {
    variable ports
    set names {}
    foreach pattern [lindex $args end] {
        set plain [string map [list "\\\[" "\[" "\\\]" "\]"] $pattern]
        set glob [string map [list "\[" "\\\[" "\]" "\\\]"] $plain]
        set matched [lsearch -all -inline -glob [dict keys $ports] $glob]
        if {![llength $matched]} {
            error "get_ports $pattern matches no port of the lane"
        }
        lappend names {*}$matched
    }
    return $names
}

proc flat::record {direction args} {
    variable records
    variable ports
    set clock ""
    set sides {}
    set values {}
    set add 0
    for {set at 0} {$at < [llength $args]} {incr at} {
        set word [lindex $args $at]
        switch -- $word {
            -clock { set clock [lindex $args [incr at]] }
            -reference_pin { incr at }
            -max - -min { lappend sides [string range $word 1 end] }
            -add_delay { set add 1 }
            -rise - -fall - -network_latency_included - -source_latency_included {}
            -clock_fall { error "set_${direction}_delay -clock_fall has no flat figure here" }
            default { lappend values $word }
        }
    }
    if {[llength $values] != 2 || $clock eq ""} {
        error "cannot read set_${direction}_delay $args"
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    lassign $values delay names
    foreach port $names {
        if {[dict get $ports $port] ne $direction} {
            error "set_${direction}_delay on the lane's [dict get $ports $port] port $port"
        }
        foreach side $sides {
            if {!$add} {
                set records [dict filter $records script {key value} {
                    expr {[lindex $key 0] ne $port || [lindex $key 2] ne $side}
                }]
            }
            dict set records [list $port $clock $side] $delay
        }
    }
}

# Name the bus plan's group of a lane port
proc flat::budget_group {port} {
    switch -regexp -matchvar match -- $port {
        {^win_in\[\d+\]$} - {^win_valid$} { return window }
        {^ifout\[\d+\]$} { return ifout }
        {^lane_ctl\[\d+\]$} { return lane_ctl }
        {^xchg_[we]_in\[(\d+)\]$} { return xchg_in[expr {[lindex $match 1] / 16}] }
        {^xchg_[we]_out\[(\d+)\]$} { return xchg_out[expr {[lindex $match 1] / 16}] }
        {^ring_in_} { return ring_in }
        {^ring_out_} { return ring_out }
        {^(core_rst_n|ring_rst_n)$} { return [lindex $match 1] }
        {^scan_in\[\d+\]$} { return scan_in }
        {^scan_out\[\d+\]$} { return scan_out }
    }
    error "the lane SDC budgets $port, which no group of the bus plan holds"
}

proc flat::boundary_of {group} {
    switch -glob -- $group {
        *_rst_n { return resets }
        xchg_* { return exchange }
        ring_* { return ring }
        scan_* { return scan }
    }
    return $group
}

# Find the latest or earliest arrival of data that the clock launches
# A path's tag names its launching clock as its fourth word.
proc flat::arrival {pins clock side} {
    set best ""
    set any 0
    foreach pin $pins {
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    set tag [$path tag]
                    if {[string match "*(clock*" $tag] || [string match "*Filter*" $tag]} {
                        continue
                    }
                    set any 1
                    if {![regexp {^\S+ \S+ \S+ (\S+)} $tag -> launch] || $launch ne $clock} {
                        continue
                    }
                    set time [$path arrival]
                    if {$best eq "" || ($side eq "max" ? $time > $best : $time < $best)} {
                        set best $time
                    }
                }
                $paths finish
            }
        }
    }
    if {$best ne ""} {
        return [list figure $best]
    }
    expr {$any ? "crossing" : "none"}
}

# Find the time that the top takes from a lane output to its capturing register
# The figure is the delay from the lane's port driver to the end, plus the setup time (less the
# hold time), plus the lane's mean clock arrival, less the capture clock's latency, so it stands in
# the place of the lane's output delay. Ends that another clock captures or that a max_delay
# bounds are crossings, which no budget covers.
proc flat::output_figure {driver clock side mean} {
    variable data_pins
    set name [sta::get_full_name $driver]
    set best ""
    set any 0
    foreach end [find_timing_paths -through $driver -path_delay $side -group_path_count 100000 -endpoint_path_count 2] {
        set any 1
        if {[$end is_path_delay] || !([$end is_check] || [$end is_output_delay] || [$end is_gated_clock])} {
            continue
        }
        set launch [get_property $end startpoint_clock]
        set target [$end target_clk]
        if {$launch in {"" NULL} || $target in {"" NULL}
            || [sta::get_name $launch] ne $clock || [sta::get_name $target] ne $clock} {
            continue
        }
        set at ""
        foreach point [get_property $end points] {
            if {[sta::get_full_name [$point pin]] eq $name} {
                set at [$point arrival]
            }
        }
        if {$at eq ""} {
            continue
        }
        set delay [expr {[$end data_arrival_time] - $at}]
        if {$side eq "max"} {
            set figure [expr {$delay + [$end margin] + $mean - [$end target_clk_delay]}]
        } else {
            set figure [expr {$delay - [$end margin] + $mean - [$end target_clk_delay]}]
        }
        if {$best eq "" || ($side eq "max" ? $figure > $best : $figure < $best)} {
            set best $figure
        }
    }
    if {$best ne ""} {
        return [list figure $best]
    }
    if {$any} {
        return crossing
    }

    # tell data that no timed end takes from a register with no clock
    set ends [find_timing_paths -through $driver -path_delay $side -unconstrained -group_path_count 100 -endpoint_path_count 1]
    if {![llength $ends]} {
        return none
    }
    foreach end $ends {
        if {[dict exists $data_pins [get_full_name [get_property $end endpoint]]]} {
            return unclocked
        }
    }
    return unused
}

# Stop with a failing status on any error, because sta -exit leaves with status 0 after one.
if {[catch {

    # read the environment
    foreach variable {FLAT_MODE FLAT_CORNER FLAT_TOP_SPEF} {
        if {![info exists ::env($variable)] || $::env($variable) eq ""} {
            error "$variable is not set"
        }
    }
    set mode $::env(FLAT_MODE)
    set corner $::env(FLAT_CORNER)
    if {$mode ni {func shift}} {
        error "FLAT_MODE is $mode, not func or shift"
    }
    if {$corner ni {slow fast}} {
        error "FLAT_CORNER is $corner, not slow or fast"
    }
    set top_netlist [flat::need_file FLAT_TOP]
    set lane_netlist [flat::need_file FLAT_LANE]
    set lane_spef [flat::need_file FLAT_LANE_SPEF]
    set trial [expr {$::env(FLAT_TOP_SPEF) eq "none"}]
    if {!$trial} {
        set top_spef [flat::need_file FLAT_TOP_SPEF]
    }
    foreach {variable level} {FLAT_TOP_SDC moira_duc FLAT_LANE_SDC duc_lane} {
        if {![info exists ::env($variable)]} {
            set ::env($variable) flow/constraints/$level.$mode.sdc
        }
    }
    set top_sdc [flat::need_file FLAT_TOP_SDC]
    set lane_sdc [flat::need_file FLAT_LANE_SDC]
    if {$trial} {
        set flat::note ", estimate, no top parasitics"
    }
    puts "flat: $mode at $corner, top $top_netlist, lane $lane_netlist"
    puts "flat: constraints $top_sdc and $lane_sdc"

    # read the corner's libraries and both netlists
    # The clocks are asynchronous with bounded crossings, so every search would warn that they
    # share no period.
    suppress_msg 1010
    source flow/common/config.tcl
    puts "flat: libraries [file tail [cell_liberty $corner]] and the SRAMs at [dict get $corner_srams $corner]"
    read_liberty [cell_liberty $corner]
    foreach macro $flat::srams {
        read_liberty [sram_liberty $macro $corner]
    }
    read_verilog $lane_netlist
    read_verilog $top_netlist
    if {![link_design moira_duc]} {
        error "moira_duc does not link"
    }

    # check that every leaf has a view at this corner
    # Sign-off derates an instance with only a typical view by 10%, and no such instance belongs here.
    set unviewed {}
    foreach instance [sta::network_leaf_instances] {
        if {[[$instance cell] liberty_cell] eq "NULL"} {
            lappend unviewed "[sta::get_full_name $instance] ([[$instance cell] name])"
        }
    }
    if {[llength $unviewed]} {
        error "[llength $unviewed] instances have no $corner view, among them [join [lrange $unviewed 0 4] {, }]"
    }
    set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
    foreach lane $lanes {
        set cell [get_cells -quiet $lane]
        if {$cell eq "" || [get_property $cell ref_name] ne "duc_lane"} {
            error "$lane is not an instance of duc_lane"
        }
    }

    # annotate the top, then each lane
    # A lane's SPEF joins the top's network of every net across its ports, so the top goes first.
    # Each file is read once, ahead of the top's SDC, which sets its loads before it asks for an
    # arrival.
    if {$trial} {
        puts "flat: no top parasitics, so every figure is an estimate"
    } else {
        flat::read_parasitics moira_duc $top_spef $corner
    }
    foreach lane $lanes {
        flat::read_parasitics duc_lane $lane_spef $corner -path $lane
    }

    # constrain with the top's SDC
    trace add execution source leave flat::patch_arrival
    set ::clock_tree_built 1
    if {[catch {source $top_sdc} message]} {
        error "cannot read [file tail $top_sdc]: $message"
    }
    trace remove execution source leave flat::patch_arrival
    if {[info commands ::clock_arrival::every_latency] eq ""} {
        error "[file tail $top_sdc] does not source the sign-off helper for its port budgets"
    }

    # derate and propagate as sign-off does
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    flat::check_annotation $trial

    # report the whole design
    puts [format "flat %s %s: worst setup slack %.3f ns, worst hold slack %.3f ns, setup tns %.3f ns%s" \
        $mode $corner [flat::ns $setup] [flat::ns $hold] [flat::ns [sta::total_negative_slack_cmd max]] $flat::note]
    report_checks -path_delay max -format full_clock -digits 3
    report_checks -path_delay min -format full_clock -digits 3
    if {$setup < 0} {
        flat::fail [format "worst setup slack %.3f ns" [flat::ns $setup]]
    }
    if {$hold < 0} {
        flat::fail [format "worst hold slack %.3f ns" [flat::ns $hold]]
    }

    # average the clock arrival at each lane's own registers
    set clocks [lmap clock [all_clocks] { sta::get_name $clock }]
    set sums {}
    dict for {clock pins} [::clock_arrival::every_latency $flat::srams] {
        dict for {pin corners} $pins {
            set lane [flat::lane_of [sta::get_full_name $pin]]
            if {$lane ne "top"} {
                dict lappend sums $lane,$clock [lindex $corners 1]
            }
        }
    }
    set means {}
    foreach lane $lanes {
        foreach clock $clocks {
            if {![dict exists $sums $lane,$clock]} {
                error "$clock reaches no register of $lane"
            }
            set values [dict get $sums $lane,$clock]
            dict set means $lane,$clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts [format "flat: %s mean %s arrival %.3f ns over %d registers" $lane $clock \
                [flat::ns [dict get $means $lane,$clock]] [llength $values]]
        }
    }

    # Boundary groups that must have a constrained path, by mode
    # Both levels' SDCs budget every port in both modes, and the scan flip-flops keep their data
    # and scan checks whatever scan_en is, so the idle chains in func and the functional buses in
    # shift are timed against their fraction of the period like the rest. The resets in shift are
    # the exception. test_mode passes the top's reset pins through the transparent synchronizers
    # and both levels' reset stages, and the top bounds them by a max_delay from its pins with no
    # hold relation, so they have setup paths only.
    set required {
        func {window {max min} exchange {max min} ifout {max min} lane_ctl {max min} resets {max min} ring {max min} scan {max min}}
        shift {window {max min} exchange {max min} ifout {max min} lane_ctl {max min} resets max ring {max min} scan {max min}}
    }
    set needed [dict get $required $mode]

    # measure each lane port against its budget
    # An input's figure is the arrival at the lane pin, counted from the mean clock arrival at the
    # lane's own registers, from which the lane's SDC counts its input delays (its reference pin is
    # the register nearest that mean). An output's figure is the time that the top takes from the
    # lane pin to its capturing register, on the same count. Hierarchical pins are no timing nodes
    # in sta, so an input is measured at the port's first loads inside the lane and an output at
    # the lane's port driver, which adds the few picoseconds of the lane's own port wire.
    foreach pin [get_pins u_lane0/*] {
        dict set flat::ports [string range [sta::get_full_name $pin] [string length u_lane0/] end] \
            [get_property $pin direction]
    }
    foreach pin [all_registers -data_pins] {
        dict set flat::data_pins [get_full_name $pin] 1
    }
    set records [flat::read_budgets $lane_sdc]

    # Inputs go first, because each output's search leaves filtered arrivals behind it.
    set ordered {}
    foreach direction {input output} {
        dict for {key budget} $records {
            if {[dict get $flat::ports [lindex $key 0]] eq $direction} {
                lappend ordered $key $budget
            }
        }
    }
    set rows {}
    foreach {key budget} $ordered {
        lassign $key port clock side
        if {$clock ni $clocks} {
            error "[file tail $lane_sdc] budgets $port on $clock, a clock that the top lacks"
        }
        set group [flat::budget_group $port]
        foreach lane $lanes {
            set row [list $group $lane $side]
            set mean [dict get $means $lane,$clock]
            set net [get_nets -quiet $lane/$port]
            if {$net eq ""} {
                error "no net inside $lane for its port $port"
            }
            set inside [lmap pin [get_pins -of_objects $net] {
                if {[$pin is_hierarchical]} continue
                set pin
            }]
            if {[dict get $flat::ports $port] eq "input"} {
                set pins [lmap pin $inside {
                    if {[get_property $pin direction] ne "input"} continue
                    set pin
                }]
                set live [lmap pin $pins {
                    if {[flat::tied $pin]} continue
                    set pin
                }]
                if {[llength $pins] && ![llength $live]} {
                    dict lappend rows $row [list tied $port $budget]
                    continue
                }
                lassign [flat::arrival $pins $clock $side] kind time
                if {$kind eq "figure"} {
                    set time [expr {$time - $mean}]
                }
            } else {
                set drivers [lmap pin $inside {
                    if {[get_property $pin direction] ne "output"} continue
                    set pin
                }]
                if {[llength $drivers] != 1} {
                    error "$lane/$port has [llength $drivers] drivers inside the lane"
                }
                set driver [lindex $drivers 0]
                if {[flat::tied $driver]} {
                    dict lappend rows $row [list tied $port $budget]
                    continue
                }
                set outside [lmap pin [flat::loads $driver] {
                    if {[flat::lane_of [sta::get_full_name $pin]] eq $lane} continue
                    set pin
                }]
                if {![llength $outside]} {
                    dict lappend rows $row [list unloaded $port $budget]
                    continue
                }
                lassign [flat::output_figure $driver $clock $side $mean] kind time
            }
            if {$kind eq "figure"} {
                set figure [flat::ns $time]
                set margin [expr {$side eq "max" ? $budget - $figure : $figure - $budget}]
                dict lappend rows $row [list figure $port $budget $figure $margin]
            } else {
                dict lappend rows $row [list $kind $port $budget]
            }
        }
    }

    # print one row for each group, lane and check, at the port of least margin
    set words {
        tied "tied by the top" unloaded "unloaded in the top" crossing "other clocks or max_delay only"
        unused "no timed endpoint" unclocked "unclocked capture" none "no path"
    }
    set broken 0
    foreach row [lsort -dictionary [dict keys $rows]] {
        lassign $row group lane side
        set entries [dict get $rows $row]
        set figures [lsearch -all -inline -index 0 $entries figure]
        set missing [concat [lsearch -all -inline -index 0 $entries none] [lsearch -all -inline -index 0 $entries unclocked]]
        set boundary [flat::boundary_of $group]
        set must [expr {[dict exists $needed $boundary] && $side in [dict get $needed $boundary]}]
        if {[llength $figures]} {
            lassign [lindex [lsort -real -index 4 $figures] 0] kind port budget figure margin
            set verdict [expr {$margin < 0 ? " BROKEN" : ""}]
            incr broken [expr {$margin < 0}]
            puts [format "budget %-9s %-7s %s budget %7.3f ns flat %7.3f ns margin %7.3f ns at %s%s%s" \
                $group $lane $side $budget $figure $margin $port $flat::note $verdict]
        } else {
            set kinds [lsort -unique [lmap entry $entries { lindex $entry 0 }]]
            puts [format "budget %-9s %-7s %s budget %7.3f ns %s%s" $group $lane $side [lindex $entries 0 2] \
                [join [lmap kind $kinds { dict get $words $kind }] ", "] [expr {$must ? "" : ", none expected in $mode"}]]
        }
        if {$must && [llength $missing]} {
            flat::fail "no timed path at $lane/[lindex $missing 0 1] ($group $side) in $mode, [llength $missing] ports in all"
        }
    }
    if {$broken} {
        flat::fail "$broken flat figures break the lane's port budgets"
    }

    # report the worst path across each partition boundary
    set groups {
        window {win_in* win_valid}
        exchange {xchg_*}
        ifout {ifout*}
        lane_ctl {lane_ctl*}
        resets {core_rst_n ring_rst_n}
        ring {ring_in_* ring_out_*}
        scan {scan_in* scan_out*}
    }
    foreach {group patterns} $groups {
        foreach lane $lanes {
            set pins {}
            foreach pattern $patterns {
                lappend pins {*}[get_pins -quiet $lane/$pattern]
            }
            if {![llength $pins]} {
                flat::fail "no pins of $group on $lane"
                continue
            }
            foreach side {max min} {
                set worst ""
                foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
                    if {$worst eq "" || [$end slack] < [$worst slack]} {
                        set worst $end
                    }
                }
                set must [expr {[dict exists $needed $group] && $side in [dict get $needed $group]}]
                if {$worst eq ""} {
                    puts [format "boundary %-8s %-7s %s: no constrained path%s" $group $lane $side \
                        [expr {$must ? "" : ", none expected in $mode"}]]
                    if {$must} {
                        flat::fail "no constrained $side path across $group of $lane in $mode"
                    }
                    continue
                }
                puts [format "boundary %-8s %-7s %s slack %7.3f ns from %s to %s%s" $group $lane $side \
                    [flat::ns [$worst slack]] [get_full_name [get_property $worst startpoint]] \
                    [get_full_name [get_property $worst endpoint]] $flat::note]
            }
        }
    }

} message]} {
    puts $::errorInfo
    puts "flat: FAIL $message"
    puts "FLAT TIMING FAIL"
    exit 1
}

if {[llength $flat::failures]} {
    puts "[expr {$trial ? "FLAT TIMING TRIAL" : "FLAT TIMING"}] FAIL ($mode $corner): [llength $flat::failures] failures"
    exit 1
}
if {$trial} {
    puts "FLAT TIMING TRIAL ($mode $corner), estimate, no top parasitics"
    exit 0
}
puts "FLAT TIMING PASS ($mode $corner)"
