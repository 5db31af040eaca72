# Clocks, test controls and crossings

# clk_adc
create_clock -name clk_adc -period $adc_period [get_ports clk_adc]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_adc]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_adc]

# pclk
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks pclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks pclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
switch $mode {
    func {
        # Functional mode holds scan shift off.
        set_case_analysis 0 [get_ports scan_en]
        # test_mode is static at 0 in functional use (reset synchronizers active).
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # Shift mode holds the scan enable on while the tester clocks the chains.
        set_case_analysis 1 [get_ports scan_en]
        # The tester drives both resets directly while shifting (synchronizers bypassed).
        set_case_analysis 1 [get_ports test_mode]
    }
    default {
        # test_mode is static at 0 in functional use (reset synchronizers active).
        set_case_analysis 0 [get_ports test_mode]
    }
}

# Crossings between clk_adc and pclk
# The clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer or a bank that is held while a synchronized toggle travels, so we
# bound the wire and logic delay to one clk_adc period and drop the hold check.
set crossing_bound [expr {min($adc_period, $apb_period)}]
# Configuration bank and request toggle into clk_adc, one clk_adc period at most.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_adc] $crossing_bound
# Asynchronous crossing, so hold between the clocks has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_adc]
# Coefficient mirror, acknowledge and drop request into pclk, one clk_adc period at most.
set_max_delay -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks pclk] $crossing_bound
# Asynchronous crossing, so hold between the clocks has no meaning.
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks pclk]
