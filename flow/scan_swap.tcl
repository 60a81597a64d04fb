# Scan flop swap

set level $::env(LEVEL)
source flow/$level/settings.tcl
set out_dir $::env(BUILD_DIR)/floorplan

foreach file $lef_files {
    read_lef $file
}
foreach file $corner_libs(SS) {
    read_liberty $file
}
read_db $out_dir/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    error "no scan_en net"
}

# Swap every DFFHQN for the SDFH of the same drive and threshold. The twin
# has two pins more, so the flop is rebuilt under its own name.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> drive flavor]} {
        if {[string match DFF* $master_name]} {
            lappend refused "[$inst getName] ($master_name)"
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_$flavor]
    if {$twin eq "NULL"} {
        lappend refused "[$inst getName] ($master_name)"
        continue
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "${name}__scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    [$scan_flop findITerm SI] connect $scan_en
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}

# Stop on flops without a scan twin
if {[llength $refused]} {
    puts "flops without a scan twin: [llength $refused]"
    foreach entry [lrange $refused 0 19] {
        puts "  $entry"
    }
    error "[llength $refused] flops cannot take part in scan"
}
puts "scan flops swapped: $swapped"

# Open every clock gate in shift mode
# Synthesis ties the test input of the gates that it infers low, so shift
# would clock none of their flops. A tie cell left without loads goes.
set opened 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq $scan_en} {
        continue
    }
    if {$net ne "NULL"} {
        $test_pin disconnect
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lappend ties [$driver getInst]
            }
        }
    }
    $test_pin connect $scan_en
    incr opened
}
set removed 0
foreach tie [lsort -unique $ties] {
    set net [[lindex [$tie getITerms] 0] getNet]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "clock gates opened by scan_en: $opened, tie cells removed: $removed"

# Report the area that the swap added
report_design_area

write_db $out_dir/scan_swap.odb
write_def $out_dir/scan_swap.def
