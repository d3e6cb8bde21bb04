# Worst and total slack per path group, by default setup slow and hold fast
proc timing_summary {file {checks {max slow min fast}}} {
    set report [open $file w]
    foreach group [sta::path_group_names] {
        foreach {side corner} $checks {
            if {$corner ni $::corners} continue
            tee -quiet -variable text [list report_checks -path_delay $side -corner $corner -path_group [list $group] \
                -format end -group_path_count 1000000 -endpoint_path_count 1]
            set worst ""
            set total 0.0
            set failing 0
            foreach line [split $text "\n"] {
                if {![regexp {^\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> slack]} continue
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
            if {$worst eq ""} continue
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            puts $report [format "%-12s %-5s %-4s wns %s tns %.3f failing %d" \
                [string map {" " _} $group] $check $corner $worst $total $failing]
        }
    }

    # Electrical limits
    foreach {check option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
        tee -quiet -variable text [list report_check_types $option -violators]
        set count [regexp -all -line {\(VIOLATED\)} $text]
        puts $report [format "%-12s violations %d" $check $count]
    }
    close $report
    puts [read [open $file]]
}
