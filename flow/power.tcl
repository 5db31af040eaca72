# Leakage and power at the typical and slow corners

define_corners typical slow
foreach lib $::env(TYPICAL_LIB_FILES) {
    read_liberty -corner typical $lib
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
read_db $::env(POWER_DB)
# Functional mode, as in the sign-off power check
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {typical slow} {
    read_spef -corner $corner $::env(POWER_SPEF)
}
foreach corner {typical slow} {
    report_power -corner $corner -digits 4 > $::env(POWER_OUT)_$corner.txt
}
