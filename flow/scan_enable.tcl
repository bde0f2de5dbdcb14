# Scan enable and test mode trees, before placement repair
# Both modes hold scan_en and test_mode by case analysis, and repair passes over a constant net,
# which left 4,900 scan flops on one scan_en buffer at 15 to 92 ns of slew, and the top's
# test_mode unbuffered over 801 um to its clock muxes at 2.5 ns. The case is lifted for this
# step's repair alone, so that both nets get a buffer tree like any other.
unset_case_analysis [get_ports {scan_en test_mode}]
