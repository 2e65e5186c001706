# Hand-off SDC in OpenSTA
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set job $::env(CHECK_JOB)
set tolerance 0.01

set level_text "$level $mode $job:"

proc fail {reason} {
    puts "check: FAIL $::level_text $reason"
    exit 1
}

proc need {path} {
    if {![file isfile $path] || ![file readable $path]} {
        fail "$path is missing"
    }
    return $path
}

# Fail on any warning
proc quiet {what args} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    if {$status} {
        fail "$what: $message"
    }
    set warnings [regexp -all -line -inline {^Warning.*$} $text]
    if {[llength $warnings]} {
        puts [join [lrange $warnings 0 4] \n]
        fail "$what gave [llength $warnings] warnings"
    }
}

# Write the constraints as read, sorted
# The helper leaves the macros out of the mean only in openroad, so sta may pick other reference
# registers. The comparison names every reference register alike.
proc inventory {path} {
    write_sdc -no_timestamp -digits 6 $path.sdc
    set channel [open $path.sdc]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        regsub -all {\s+} $line " " line
        regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\]} $line "-reference_pin REGISTER" line
        lappend lines $line
    }
    set channel [open $path w]
    puts $channel [join [lsort $lines] \n]
    close $channel
    puts "check: $::level_text [llength $lines] constraints in $path"
}

# Report the worst slack at each corner
proc worst {corners} {
    set found {}
    foreach corner $corners {
        dict set found $corner setup [worst_slack -max -corner $corner]
        dict set found $corner hold [worst_slack -min -corner $corner]
        puts [format "check: %s %-4s setup %8.4f hold %8.4f" $::level_text $corner \
            [dict get $found $corner setup] [dict get $found $corner hold]]
    }
    return $found
}

# Read the finishing stage's libraries
source flow/common/config.tcl
source flow/$level/setup.tcl
set corners $::env(CHECK_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    quiet "read_liberty $corner" read_liberty -corner $corner [need [cell_liberty $corner]]
    foreach macro $macros {
        quiet "read_liberty $corner" read_liberty -corner $corner [need [sram_liberty $macro $corner]]
    }
    foreach hard $hard_blocks {
        quiet "read_liberty $corner" read_liberty -corner $corner [need $views_dir/${hard}_$corner.lib]
    }
}
quiet "read_verilog" read_verilog [need $::env(CHECK_NETLIST)]
quiet "link_design" link_design $level

# Resolve the flow's SDC with the helper
if {$job eq "resolve"} {
    set clock_tree_built 1
    quiet "read_sdc" read_sdc [need $::env(CHECK_SDC)]
    inventory $::env(CHECK_WRITE)
    exit 0
}

# Read the hand-off SDC and parasitics
quiet "read_sdc" read_sdc [need $::env(CHECK_SDC)]
if {$job eq "finish"} {
    # The finishing stage leaves the scan pins free in every mode, so free them here too.
    unset_case_analysis [get_ports {scan_en test_mode}]
}
foreach corner $corners spef $::env(CHECK_SPEF) {
    quiet "read_spef $corner" read_spef -corner $corner [need $spef]
}

# Check that every loaded driver has parasitics
# A driver whose net reaches no load has no wire to extract (a clock buffer that the tree left
# without sinks, a lane output that the top leaves open), so it is counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all -line {^Found \d+ (partially )?unannotated drivers\.$} $text] != 2} {
    fail "cannot read report_parasitic_annotation"
}
set bare {}
set idle {}
foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set loads 0
    foreach vertex [[sta::get_port_pin_error driver $name] vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr loads
            }
        }
        $edges finish
    }
    if {$loads} {
        lappend bare $name
    } else {
        lappend idle $name
    }
}
puts "check: $level_text [llength $idle] drivers without a load left out, among them [join [lrange $idle 0 3] {, }]"
if {[llength $bare]} {
    fail "[llength $bare] loaded drivers without full parasitics, among them [join [lrange $bare 0 4] {, }]"
}

if {$job eq "handoff"} {
    inventory $::env(CHECK_WRITE)
    worst $corners
    exit 0
}

# Compare with the finish report
set slacks [worst $corners]
set report [need $::env(CHECK_REPORT)]
set channel [open $report]
set lines [split [read $channel] \n]
close $channel
set type ""
set corner ""
set reported {}
set listed {}
foreach line $lines {
    if {[regexp {^worst slack} $line]} {
        if {![regexp {^worst slack (max|min) (-?\d+\.\d+)$} $line -> side value]} {
            fail "cannot parse '$line' in $report"
        }
        dict lappend reported $side $value
    }
    regexp {^Path Type: (max|min)$} $line -> type
    regexp {^Corner: (\S+)$} $line -> corner
    if {[regexp {slack \((MET|VIOLATED)\)} $line]} {
        if {![regexp {^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$} $line -> value] || $type eq "" || $corner eq ""} {
            fail "cannot parse '$line' in $report"
        }
        dict lappend listed $type $corner $value
    }
}
set failed 0
foreach {side check} {max setup min hold} {
    if {![dict exists $reported $side] || [llength [dict get $reported $side]] != 1} {
        fail "$report has no single 'worst slack $side' line"
    }
    set expected [dict get $reported $side]
    set ours [tcl::mathfunc::min {*}[lmap corner $corners { dict get $slacks $corner $check }]]
    set verdict [expr {abs($ours - $expected) <= $tolerance ? "equal" : "DIFFERENT"}]
    puts [format "check: %s worst %s %8.4f, finish report %s, %s within %.2f ns" $level_text $check $ours $expected $verdict $tolerance]
    if {$verdict ne "equal"} {
        set failed 1
    }

    # bound each corner by the report's paths
    if {![dict exists $listed $side]} {
        fail "$report lists no $side path"
    }
    foreach {corner value} [dict get $listed $side] {
        if {$corner ni $corners} {
            fail "$report lists a path at corner $corner, which the check does not time"
        }
        if {[dict get $slacks $corner $check] > $value + $tolerance} {
            puts [format "check: %s %s %s path of %s ns in the report, worst %.4f here" $level_text $corner $check $value [dict get $slacks $corner $check]]
            set failed 1
        }
    }
}
if {$failed} {
    fail "slack differs from the finish report"
}
puts "check: $level_text slack equals the finish report"
exit 0
