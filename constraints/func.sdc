set clk_period 8.695
set reg_clk_period 40.0
set crossing_delay 8.695

# functional capture, scan muxes and reset bypass off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/pingtung_af.sdc

# scan ports
# With scan_en held low the scan flops capture their functional input, so the scan ports carry no data in
# this mode and only their hold checks are kept.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
