# Flat setup and hold of ddc_top with its four partitions, worst slack per path group
# Run by scripts/flat_timing.sh, one session for each mode and corner.
source [file dirname [info script]]/sta_load.tcl
set limit $::env(SLACK_LIMIT)

# Setup at the slow corner, hold at the fast one
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set groups 0
foreach group [sta::path_group_names] {
    set paths [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} continue
    incr groups
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set verdict [expr {$slack >= $limit ? "pass" : "FAIL"}]
    puts [format "%-4s  %-5s %-5s %-5s %-14s %8.3f ns  at %s" $verdict $check $::env(SIGNOFF_MODE) $corner $group $slack $endpoint]
}
if {$groups == 0} {
    puts "FAIL  $check $::env(SIGNOFF_MODE) $corner: no timed path"
}
puts "sta done"
