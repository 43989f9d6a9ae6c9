# Worst setup and hold slack of every port that is not a clock source, one
# path each, in ps, and the cells of the given masters that the path passes.
proc port_slacks {{masters {}}} {
    set sources {}
    foreach clock [all_clocks] {
        lappend sources {*}[lmap source [get_property $clock sources] { get_full_name $source }]
    }
    set slacks {}
    foreach port [concat [all_inputs] [all_outputs]] {
        if {[get_full_name $port] in $sources} {
            continue
        }
        set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach side {max min} {
            set end [lindex [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
            if {$end eq ""} {
                continue
            }
            set through {}
            if {[llength $masters]} {
                foreach pin [[$end path] pins] {
                    set instance [$pin instance]
                    if {$instance ne "NULL" && $instance ne "" && [get_property $instance ref_name] in $masters} {
                        lappend through [get_full_name $instance]
                    }
                }
            }
            dict set slacks [get_full_name $port] $side [list [sta::time_sta_ui [$end slack]] [lsort -unique $through]]
        }
    }
    return $slacks
}
