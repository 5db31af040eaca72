# Port budgets, drivers and loads

# Drivers and loads
set_driving_cell -lib_cell [lindex $port_driver 0] -pin [lindex $port_driver 1] [all_inputs]
set_load $port_load [all_outputs]

source /opt/signoff/sdc.tcl
set adc_clock [at_mean_arrival clk_adc]
set apb_clock [at_mean_arrival pclk]

# Modulator, 40% of clk_adc outside
set modulator_inputs [get_ports {mod_valid mod_coarse[*] mod_fine[*]}]
set_input_delay {*}$adc_clock -max [expr {0.40 * $adc_period}] $modulator_inputs
set_input_delay {*}$adc_clock -min 0 $modulator_inputs
set_output_delay {*}$adc_clock -max [expr {0.40 * $adc_period}] [get_ports {mod_dither[*]}]
set_output_delay {*}$adc_clock -min 0 [get_ports {mod_dither[*]}]

# Down-converter, 45% of clk_adc outside
set_input_delay {*}$adc_clock -max [expr {0.45 * $adc_period}] [get_ports ddc_ready]
set_input_delay {*}$adc_clock -min 0 [get_ports ddc_ready]
set_output_delay {*}$adc_clock -max [expr {0.45 * $adc_period}] [get_ports {ddc_valid ddc_data[*]}]
set_output_delay {*}$adc_clock -min 0 [get_ports {ddc_valid ddc_data[*]}]

# APB, 50% of pclk outside
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max [expr {0.50 * $apb_period}] $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max [expr {0.50 * $apb_period}] $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Resets
# Both resets are asynchronous and enter through two-flop synchronizers, but in
# test mode they bypass them and reach every register, so we bound them to the
# fastest period of the mode and drop the hold check.
set reset_bound [expr {min($adc_period, $apb_period)}]
# rst_adc_n reaches its synchronizer, and all of clk_adc in test mode, within one period.
set_max_delay -ignore_clock_latency -from [get_ports rst_adc_n] $reset_bound
# Asynchronous input, so hold against a clock has no meaning.
set_false_path -hold -from [get_ports rst_adc_n]
# presetn reaches both of its synchronizers, and both domains in test mode, within one period.
set_max_delay -ignore_clock_latency -from [get_ports presetn] $reset_bound
# Asynchronous input, so hold against a clock has no meaning.
set_false_path -hold -from [get_ports presetn]
# check_setup wants a delay on every input, so the resets get zero on their
# synchronizing clock. The bounds above are what count.
set_input_delay 0 {*}$adc_clock [get_ports rst_adc_n]
set_input_delay 0 {*}$apb_clock [get_ports presetn]

# Test and scan, half of each period outside
set adc_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set adc_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$adc_clock -max [expr {0.50 * $adc_period}] [get_ports test_mode]
set_input_delay {*}$adc_clock -min 0 [get_ports test_mode]
set_input_delay {*}$adc_clock -max [expr {0.50 * $adc_period}] $adc_scan_inputs
set_input_delay {*}$adc_clock -min 0 $adc_scan_inputs
set_output_delay {*}$adc_clock -max [expr {0.50 * $adc_period}] $adc_scan_outputs
set_output_delay {*}$adc_clock -min 0 $adc_scan_outputs
set_input_delay {*}$apb_clock -max [expr {0.50 * $apb_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max [expr {0.50 * $apb_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[8]}]

# scan_en serves the chains of both clocks, and only our own flow times it.
set_input_delay {*}$adc_clock -max [expr {0.50 * $adc_period}] [get_ports scan_en]
set_input_delay {*}$adc_clock -min 0 [get_ports scan_en]
if {$mode eq "flow"} {
    # scan_en switches only while the tester shifts, so it gets the shift period.
    set_max_delay -from [get_ports scan_en] $shift_period
}
