# ddc_lane additions for the shift mode, read after ddc_lane.sdc

# Resets
# shift: the tester holds every reset released while the chains shift
set_case_analysis 1 [get_ports {lane_rst_n core_rst_n}]

# Telecom bus
# shift: scan_en is 1, so the capture flops take their scan input and the
# bus is not sampled. Its setup check against the 40 ns shift clock would
# be a functional path, so only hold stays checked.
set_false_path -setup -from [get_ports {tbus_data[*] tbus_spe tbus_j1v1 tbus_par}]
