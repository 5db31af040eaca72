# Raisin-DEC constraints, both kits and every mode

# Kit
# ASAP7 libraries count in ps and fF, SG13G2 in ns and pF.
if {[llength [get_lib_cells -quiet */sg13g2_buf_4]]} {
    set adc_period 5.5555
    set apb_period 20.0
    set shift_period 40.0
    set setup_uncertainty 0.17
    set hold_uncertainty 0.05
    set port_driver {sg13g2_buf_4 X}
    set port_load 0.005
} else {
    set adc_period 833.3
    set apb_period 5000.0
    set shift_period 10000.0
    set setup_uncertainty 25.0
    set hold_uncertainty 8.0
    set port_driver {BUFx4_ASAP7_75t_R Y}
    set port_load 2.0
}

# Speed grade
# A faster grade of a kit sets its own clk_adc period, in the kit's unit.
if {[info exists ::env(ADC_PERIOD)] && $::env(ADC_PERIOD) ne ""} {
    set adc_period $::env(ADC_PERIOD)
}

# Mode
# Sign-off names func or shift. Our own flow runs the functional clocks with
# scan_en left free, so that shift paths get hold repair as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode eq "shift"} {
    set adc_period $shift_period
    set apb_period $shift_period
}

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir clocks.sdc]
source [file join $constraints_dir ports.sdc]
