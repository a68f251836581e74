# AT-SPEED MISSES OF THE SRAM OBSERVATION FLOPS
# The atspeed mode's constraints are read without their bound on the observation
# flops, on the sign-off's layout and slow parasitics, and every observation flop
# whose D pin misses the clk_pg period is listed in the form of that bound.
foreach lib $::env(ATSPEED_LIBS) {
    read_liberty $lib
}
read_db $::env(ATSPEED_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ATSPEED_SPEF)] 1]
read_spef $::env(ATSPEED_SPEF)
sta::set_path_divider /

set source [open $::env(ATSPEED_SDC)]
set text [read $source]
close $source
set start [string first "set_max_delay 40.0 -to \[get_cells \{" $text]
set end [string first "\}\]" $text $start]
if {$start < 0 || $end < 0} {
    error "no bound on the observation flops in $::env(ATSPEED_SDC)"
}
set unbound [file join $::env(ATSPEED_OUT) atspeed_unbound.sdc]
set sink [open $unbound w]
puts -nonewline $sink "[string range $text 0 [expr {$start - 1}]][string range $text [expr {$end + 2}] end]"
close $sink
set ::clock_tree_built 1
read_sdc $unbound

set flops [get_pins -hierarchical *u_test.observed*/D]
if {![llength $flops]} {
    error "no observation flops found"
}
set misses {}
foreach pin $flops {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < 0} {
        set name [regsub {/D$} [get_full_name $pin] ""]
        lappend misses [list [regsub -all {[][]} $name ?] $slack]
    }
}
set report [open [file join $::env(ATSPEED_OUT) atspeed_misses.rpt] w]
puts $report "observation flops [llength $flops], missing the period [llength $misses]"
foreach miss [lsort -index 0 $misses] {
    puts $report [format "%-55s %8.3f" {*}$miss]
}
close $report
puts "atspeed misses: [llength $misses] of [llength $flops] observation flops"
