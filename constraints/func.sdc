# Functional mode of both speed grades (times in ps, loads in fF)

# clock
# The grade's period comes from the environment: 1000 for the 1.0 GHz grade
# and 909 for 1.1 GHz. Only the period differs between the grades.
set period $::env(FUNC_PERIOD_PS)
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# Scan shift is off in this mode, so the scan muxes select functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# stream switch drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# analysis stream
set analysis_inputs [get_ports {s_ana_tdata[*] s_ana_tvalid s_ana_tlast s_ana_tuser[*] s_ana_tid[*]}]
set_input_delay {*}$outside -max 450 $analysis_inputs
set_input_delay {*}$outside -min 0 $analysis_inputs
set_output_delay {*}$outside -max 550 [get_ports s_ana_tready]
set_output_delay {*}$outside -min 0 [get_ports s_ana_tready]

# equalization stream
set equalization_inputs [get_ports {s_equ_tdata[*] s_equ_tvalid s_equ_tlast s_equ_tuser s_equ_tid[*]}]
set_input_delay {*}$outside -max 450 $equalization_inputs
set_input_delay {*}$outside -min 0 $equalization_inputs
set_output_delay {*}$outside -max 550 [get_ports s_equ_tready]
set_output_delay {*}$outside -min 0 [get_ports s_equ_tready]

# output stream
set output_ports [get_ports {m_out_tdata[*] m_out_tvalid m_out_tlast m_out_tuser[*] m_out_tid[*]}]
set_output_delay {*}$outside -max 500 $output_ports
set_output_delay {*}$outside -min 0 $output_ports
set_input_delay {*}$outside -max 550 [get_ports m_out_tready]
set_input_delay {*}$outside -min 0 [get_ports m_out_tready]

# scan chains, idle in this mode
set_input_delay {*}$outside -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# reset
# rst_n is asynchronous and passes a two-flop synchronizer, so its path to the first stage is bounded to one period and has
# no hold check. The input delay only gives the port a clock for the timer.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
