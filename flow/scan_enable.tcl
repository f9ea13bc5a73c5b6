# The mode SDC holds scan_en at 0, and repair skips a constant net, so the scan enable would keep its
# fanout of 3,400 unbuffered. Its case analysis is lifted for this repair only.
unset_case_analysis [get_ports scan_en]
