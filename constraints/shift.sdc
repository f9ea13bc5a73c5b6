set clk_period 40.0
set reg_clk_period 40.0
set crossing_delay 40.0

# scan shift, reset bypass on
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/pingtung_af.sdc
