# LIBRARIES
set_thread_count $::env(THREADS)

read_liberty $::env(STDCELL_SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty $lib
}

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}

# Scan flops come in at the floorplan, so synthesis must not use them as enable flops.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Keep every register of the text, constant and duplicate ones included, so that the
# RTL check of sign-off can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -off

# SOURCES
set sources {}
set includes {}
set file_list [open $::env(RTL_FILE_LIST)]
foreach line [split [read $file_list] "\n"] {
    regsub {(//|#).*$} $line {} line
    foreach word $line {
        if {[regexp {^\+incdir\+(.+)$} $word -> dir]} {
            lappend includes {*}[split [string trimright $dir +] +]
        } else {
            lappend sources $word
        }
    }
}
close $file_list

set options [list -top $::env(DESIGN)]
foreach dir $includes {
    lappend options -include $dir
}
read_rtl {*}$options {*}$sources

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# BUILD
set out $::env(SYNTH_DIR)
file delete -force $out/stages
synthesize -stages $out/stages

write_netlist $out/$::env(DESIGN).v
write_register_record $out/registers.tsv

# REPORTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/checks.rpt

set cells 0
set flops 0
set buffers 0
set ties 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_*df* $master]} { incr flops }
    if {[string match sg13g2_buf_* $master]} { incr buffers }
    if {[string match sg13g2_tie* $master]} { incr ties }
}
set summary [open $out/summary.rpt w]
puts $summary [format "cells       %d" $cells]
puts $summary [format "flops       %d" $flops]
puts $summary [format "buffers     %d" $buffers]
puts $summary [format "ties        %d" $ties]
puts $summary [format "cell area   %.1f um2" $cell_area]
puts $summary [format "macros      %d" $macros]
puts $summary [format "macro area  %.1f um2" $macro_area]
close $summary
