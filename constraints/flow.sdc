# Placement and repair: the functional constraints with scan_en left free

source $::env(FUNC_SDC)

# Sign-off times shift in its own mode. Here scan_en is left free so that the
# same repair also fixes hold on the chain hops from QN to SI, which the
# functional case analysis would hide. Its budget is zero, stricter than the
# 4,500 ps that the shift constraints give it as a tester-driven input.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
