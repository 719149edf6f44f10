# Worst paths of one mode at one corner on the routed layout with the sign-off run's parasitics, and at SS in the
# functional mode the pointer loop and both shell read paths with the SDC's exceptions.

proc fail {message} {
    puts "path_report: FAIL $message"
    exit 1
}

# The timer's own capture runs its body in a scope of its own, which cannot see this script's variables.
proc capture {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} { fail $message }
    return $text
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

# INPUTS
set mode [setting PATH_MODE]
set corner [setting PATH_CORNER]
set design [setting PATH_DEF]
set parasitics [setting PATH_SPEF]
set sdc [expr {[info exists ::env(PATH_SDC)] ? $::env(PATH_SDC) : "constraints/$mode.sdc"}]
set libraries [setting ${corner}_LIB_FILES]
foreach file [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS] $libraries $design $sdc \
                  $parasitics] {
    if {![file readable $file]} { fail "$mode $corner: cannot read $file" }
}
set report [open [setting PATH_REPORT] w]

read_lef [setting TECH_LEF]
foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
read_def $design
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $parasitics
puts $report "mode $mode corner $corner layout $design parasitics $parasitics"

# WORST PATHS
# Setup at the slow corner and hold at the fast one, five endpoints each, worst first over every path group.
set delay [expr {$corner eq "BC" ? "min" : "max"}]
set check [expr {$corner eq "BC" ? "hold" : "setup"}]
# A path starts or ends at a pin or at a port.
proc terminal {name} {
    set found [get_pins -quiet $name]
    if {![llength $found]} { set found [get_ports -quiet $name] }
    if {![llength $found]} { fail "no pin or port $name" }
    return $found
}

# Path ends lose their paths at the next search, so their names and slacks are taken first.
set worst {}
foreach end [lrange [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 0 4] {
    lappend worst [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
}
if {![llength $worst]} { fail "$mode $corner: no $check path found" }
puts $report "\n$check, five worst endpoints"
foreach path $worst {
    lassign $path slack from to
    puts $report [format "%9.1f ps  %s -> %s" $slack $from $to]
}
foreach path $worst {
    lassign $path slack from to
    puts $report ""
    puts $report [capture { report_checks -path_delay $delay -format full_clock_expanded -fields {fanout cap slew} \
        -digits 1 -from [terminal $from] -to [terminal $to] }]
}

if {$mode ne "func" || $corner ne "WC"} {
    close $report
    puts "path_report: PASS $mode $corner, [llength $worst] $check paths"
    exit 0
}

# POINTER LOOP
# The loop starts at the key stage's registers and ends at the issue stage's registers, the clock gate of the issue
# fields and the visit planner's queue, which the redirect pops.
proc cells {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [get_cells -quiet $pattern]
        if {![llength $matched]} { fail "no cell matches $pattern" }
        lappend found {*}$matched
    }
    return $found
}
set key_stage [cells {u_sweep.key_nibble_* u_sweep.key_valid* u_sweep.key_lanes* u_sweep.key_visit* \
    u_sweep.key_by_keys* u_sweep.kill_*}]
set issue_stage [cells {u_sweep.issue_* u_sweep.u_issue_info_gate.*}]
set loop_ends [find_timing_paths -path_delay max -from $key_stage -to $issue_stage -group_path_count 1 \
    -endpoint_path_count 1]
if {[llength $loop_ends] != 1} { fail "no timed path from the key stage to the issue stage" }
set loop_slack [get_property [lindex $loop_ends 0] slack]
set loop_start [get_full_name [get_property [lindex $loop_ends 0] startpoint]]
set loop_text [capture { report_checks -path_delay max -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 -from $key_stage -to $issue_stage }]
puts $report "\npointer loop, worst path from the key stage to the issue stage"
puts $report $loop_text

# Launch and capture clock arrivals of that path: the clock pin ahead of the start point, and the last pin of the
# capture clock path less one period
set points {}
foreach line [split $loop_text "\n"] {
    if {[regexp {([-0-9.]+) [\^v] (\S+) \(} $line -> time pin]} { lappend points [list $time $pin] }
}
set start_index [lsearch -exact -index 1 $points $loop_start]
if {$start_index < 1} { fail "no launch clock pin ahead of $loop_start in the loop path" }
set launch_arrival [lindex $points $start_index-1 0]
set capture_arrival [expr {[lindex $points end 0] - [setting CLK_PERIOD_PS]}]
set pessimism 0.0
regexp -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $loop_text -> pessimism

# The address register itself, read_addr in the specification, is one of the issue stage's registers.
set address [cells {u_sweep.issue_slot*}]
puts $report "\npointer loop, worst path from the key stage to read_addr"
puts $report [capture { report_checks -path_delay max -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 -from $key_stage -to $address }]

# The redirect also pops the visit planner's queue, whose registers hold the next base.
set planner [cells {u_sweep.u_planner.*}]
puts $report "\npointer loop, worst path from the key stage into the visit planner"
puts $report [capture { report_checks -path_delay max -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 -from $key_stage -to $planner }]

# READ PATHS
set shell_banks [cells {u_shell_store.u_shell_bank*.u_macro}]
set address_pins {}
set data_pins {}
foreach bank $shell_banks {
    lappend address_pins {*}[get_pins [get_full_name $bank]/addr_in*]
    lappend data_pins {*}[get_pins [get_full_name $bank]/rd_out*]
}
puts $report "\nread path, read_addr to the shell banks' address pins"
puts $report [capture { report_checks -path_delay max -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 -to $address_pins }]
puts $report "\nread path, the shell banks' data to the key stage"
puts $report [capture { report_checks -path_delay max -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 -through $data_pins -to $key_stage }]

# EXCEPTIONS
# Every exception of both modes' SDCs is listed. A loop path that one of them covered would lose its clk to clk
# setup check, so each of the loop's endpoints is checked for a clk to clk path with the full period.
puts $report "\nexceptions of both modes"
foreach file [glob constraints/*.sdc] {
    set source [open $file]
    set number 0
    foreach line [split [read $source] "\n"] {
        incr number
        if {[regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_case_analysis|set_disable_timing|set_clock_groups)\M} $line]} {
            puts $report "  [file tail $file]:$number  [string trim $line]"
        }
    }
    close $source
}
# A loop endpoint is plain when its worst path from the key stage is launched and captured by clk one period apart,
# with no path delay or multicycle in its required time.
set endpoints 0
set plain 0
set period [format %.1f [setting CLK_PERIOD_PS]]
set key_outputs [get_pins -of_objects $key_stage -filter "direction == output"]
foreach pin [get_pins -of_objects $issue_stage -filter "direction == input"] {
    # Scan inputs join the chain, not the loop.
    if {[get_property $pin lib_pin_name] in {SI SE}} continue
    if {![llength [find_timing_paths -path_delay max -from $key_stage -to $pin -group_path_count 1]]} continue
    incr endpoints
    set text [capture { report_checks -path_delay max -format full -digits 1 -from $key_stage -to $pin }]
    set edges [regexp -all -line {^\s*([0-9.]+)\s+[0-9.]+\s+clock clk \(rise edge\)} $text]
    if {[regexp {Path Group: clk} $text] && $edges == 2 && [regexp -line "^\\s*$period\\s+$period\\s+clock clk \\(rise edge\\)" $text]
        && ![regexp -nocase {max_delay|min_delay|multicycle|path delay|false} $text]} {
        incr plain
    } else {
        puts $report "  not plain: [get_full_name $pin]"
    }
}
puts $report "\nloop endpoints reached from the key stage: $endpoints, timed clk to clk over one period: $plain"
puts $report "loop start points: [llength $key_outputs] register outputs of [llength $key_stage] key-stage cells"

# HOLD BUFFERS IN THE LOOP
# A hold buffer lies in the loop when it is reached from a key-stage register through logic alone and reaches an
# issue-stage or planner register the same way. Hold repair names its buffers hold followed by a number.
proc logic_cone {insts direction} {
    set pending {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {SI SE CLK}} continue
            if {[$iterm isOutputSignal] == ($direction eq "forward") && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                lappend pending [$iterm getNet]
            }
        }
    }
    set cone [dict create]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] != ($direction eq "backward")} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [dict exists $cone [$inst getName]]} continue
            dict set cone [$inst getName] 1
            foreach other [$inst getITerms] {
                if {[$other getNet] eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
                if {[$other isOutputSignal] == ($direction eq "forward")} { lappend pending [$other getNet] }
            }
        }
    }
    return [dict keys $cone]
}
set odb_cells {}
foreach cell [concat $issue_stage $planner] {
    lappend odb_cells [sta::sta_to_db_inst $cell]
}
set after_key [logic_cone [lmap cell $key_stage { sta::sta_to_db_inst $cell }] forward]
set before_ends [dict create]
foreach name [logic_cone $odb_cells backward] {
    dict set before_ends $name 1
}
set loop_holds {}
foreach name $after_key {
    if {[regexp {^hold[0-9]+$} $name] && [dict exists $before_ends $name]} { lappend loop_holds $name }
}
puts $report [format "loop clock arrivals on the worst path: launch %.1f ps, capture %.1f ps, reconvergence\
    credit %.1f ps" $launch_arrival $capture_arrival $pessimism]
puts $report "hold buffers on loop paths: [llength $loop_holds] [lsort $loop_holds]"
close $report
if {$endpoints == 0 || $plain != $endpoints} { fail "$plain of $endpoints loop endpoints timed clk to clk" }
if {$loop_slack < 0} { fail "the pointer loop misses one cycle by [format %.1f [expr {-$loop_slack}]] ps" }
if {[llength $loop_holds]} { fail "[llength $loop_holds] hold buffers on loop paths: [lsort $loop_holds]" }
puts [format "path_report: PASS %s %s, %d setup paths, loop slack %.1f ps, launch %.1f ps, capture %.1f ps,\
    %d hold buffers in the loop" $mode $corner [llength $worst] $loop_slack $launch_arrival $capture_arrival \
    [llength $loop_holds]]
