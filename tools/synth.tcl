# Synthesis of one level

lassign $argv level out_dir threads lane_lib
if {$level ni {cabac_lane afyon_cabac}} {
    puts stderr "usage: gatesyn tools/synth.tcl cabac_lane|afyon_cabac OUT_DIR THREADS \[LANE_LIB\]"
    exit 2
}
file mkdir $out_dir $out_dir/reports
set_thread_count $threads
puts "synth: $level into $out_dir on $threads threads"

# Read the slow corner, LVT first so that it sets the units and the flops
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
            read_liberty $file
        }
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

# Read the lane's timing view at the top
# Without a view the lane stays a black box with estimated pin times, so the
# top's slack is then only a first figure.
if {$level eq "afyon_cabac"} {
    if {$lane_lib ne "" && [file exists $lane_lib]} {
        puts "synth: lane view $lane_lib"
        read_liberty $lane_lib
    } else {
        puts "synth: no lane view yet, cabac_lane timed by estimate"
    }
}

# Keep cells that scan cannot replace out of the netlist
# Every flop must be a rising DFFHQN so that the flow can swap it for SDFH.
# Latches, ICGs and scan flops come only from the RTL or from the flow.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
}

# Gate the clocks of the lane's registers that already have an enable
# The top infers none. Its dispatcher gates its two data registers in its
# own RTL, and the largest enabled group left, the collector's output stage,
# drives res_data in every cycle.
# ICGx2 is freed from the bar above for this use only, so the mapper can't
# pick it for anything else. A gate draws about what one free-running flop
# draws, and a gated flop about a twentieth of it, so a group pays from two
# bits at any duty below one half. Four bits leave room for the full-load
# duty. Registers behind the RTL's own gates get no second gate.
set clock_gate_cell ICGx2_ASAP7_75t_L
if {$level eq "cabac_lane"} {
    unset_dont_use $clock_gate_cell
    set_clock_gating -cells $clock_gate_cell -min_bits 4 -not_behind_gates
}

# Keep every register as written and never complemented
set_register_policy keep
set_keep_registers

# Build choices on words that may be unknown after reset as gates where the
# cells would otherwise give x that the RTL does not, so that four-state
# runs of the netlist agree with the RTL.
set_design_rules -same_polarity -needed_arms

# Read the design
set rtl_files [lsort [glob rtl/*.v]]
if {$level eq "afyon_cabac"} {
    read_rtl -top afyon_cabac -blackbox cabac_lane $rtl_files
} else {
    read_rtl -top cabac_lane $rtl_files
}
link_design $level
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Count port delays from the registers' clock edge
# The budgets count from the mean clock arrival at the registers, so the
# tree that gatesyn would otherwise add to every port path is taken out.
set_clock_latency 0 [all_clocks]

# Hold the instantiated clock gates, also those that are always enabled
set gates [get_cells -quiet -hierarchical *u_icg]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build, keeping the stages and the clock-gating hints for the equivalence check
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# Write netlist and reports
write_netlist $out_dir/$level.v
report_results > $out_dir/reports/results.rpt
report_cell_usage > $out_dir/reports/cell_usage.rpt
report_checks -path_count 20 > $out_dir/reports/checks.rpt
report_worst_slack -max > $out_dir/reports/slack.rpt
report_worst_slack -min >> $out_dir/reports/slack.rpt
report_tns -max >> $out_dir/reports/slack.rpt

# Sort the cells into kinds
set kinds {flops clock_gates buffers inverters ties macros logic}
foreach kind $kinds {
    set count($kind) 0
}
set handle [open $out_dir/reports/cell_usage.rpt]
foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*(\d+)\s+[\d.]+\s+(\S+)\s*$} $line -> number cell] || $cell eq "cells"} {
        continue
    }
    switch -glob $cell {
        DFF* - SDF* { set kind flops }
        ICG* { set kind clock_gates }
        BUF* - HB* { set kind buffers }
        INV* { set kind inverters }
        TIE* { set kind ties }
        fakeram* - cabac_lane { set kind macros }
        default { set kind logic }
    }
    incr count($kind) $number
}
close $handle
set handle [open $out_dir/reports/cell_summary.rpt w]
foreach kind $kinds {
    puts $handle [format "%-12s %7d" $kind $count($kind)]
    puts [format "synth: %-12s %7d" $kind $count($kind)]
}
close $handle
puts "synth: wrote $out_dir/$level.v"
