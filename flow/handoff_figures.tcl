# Hand-off constraints figures

# Write the worst slacks of the design and of every port
proc write_slacks {path} {
    set handle [open $path w]
    puts $handle [format "design max %.4f" [worst_slack -max]]
    puts $handle [format "design min %.4f" [worst_slack -min]]
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        dict set ports [get_full_name $port] $port
    }
    foreach name [lsort [dict keys $ports]] {
        foreach bound {max min} {
            set slack [get_property [dict get $ports $name] slack_$bound]
            if {[string is double -strict $slack]} {
                set slack [format %.4f $slack]
            }
            puts $handle "$name $bound $slack"
        }
    }
    close $handle
}
