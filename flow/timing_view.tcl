# Liberty view of the block at one corner, in a session of its own

foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name $::env(TOP)_$::env(VIEW_CORNER) $::env(VIEW_OUT)
