# ddc_top additions for the shift mode, read after ddc_top.sdc

# Resets
# shift: the tester holds every reset released while the chains shift
set_case_analysis 1 [get_ports {lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3 core_rst_n reg_rst_n}]

# Telecom buses
# shift: scan_en is 1, so the capture flops take their scan input and the
# buses are not sampled. Their setup check against the 40 ns shift clock
# would be a functional path, so only hold stays checked.
set_false_path -setup -from [get_ports {tbus*_data[*] tbus*_spe tbus*_j1v1 tbus*_par}]
