# Procs shared by the flat and the cell timing of the hand-off check

# read_sdc warns and goes on where an object is missing, so here a warning
# or an error fails the check.
proc read_constraints {name} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $name} result]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed} {
        error "$name: $result"
    }
    if {[regexp -nocase -line {^\[?(error|warning).*$} $messages line]} {
        error "$name: $line"
    }
}

# Worst slack of the paths from an input or to an output, INF where none is
# timed. The port's own slack property is no use here, because a port held
# by set_case_analysis still reports one.
proc worst_slack {port delay} {
    set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    set worst INF
    foreach path [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "INF" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
