# A routed layout read back from DEF, with its extracted timing

source [file join [file dirname [info script]] load.tcl]

# DEF keeps no instance properties: the spares get their mark and their
# do-not-touch back by name
if {[info exists ::env(SPARE_CLUSTERS)] && $::env(SPARE_CLUSTERS) > 0} {
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            odb::dbBoolProperty_create $inst spare 1
            $inst setDoNotTouch 1
        }
    }
}

check_placement -verbose
check_supplies
save_stage

read_extracted $::env(STAGE_OUT).spef
read_constraints
report_timing_summary [file tail $::env(STAGE_OUT)]
