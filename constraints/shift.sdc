# Scan shift mode, 100 MHz (times in ps, loads in fF)
#
# This mode times the chains, the scan_en paths to every scan flop and every
# clock gate's test enable, and the capture cycle of a stuck-at test at the
# same period, in which scan_en is low and the functional paths and the clock
# gates' enables are live.

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# The tester holds rst_n at 1 for the whole test. The reset synchronizer's
# first stage is on no chain. Its second stage, which drives the synchronized
# reset, is a scan flop, so a scan load sets the reset for a capture cycle.
set_case_analysis 1 [get_ports rst_n]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# tester drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
# The tester drives scan_en as it drives scan_in, so it gets the same budget.
set_input_delay {*}$outside -max 4500 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# stream ports, at the functional shares of the period
set stream_inputs [get_ports {s_ana_tdata[*] s_ana_tvalid s_ana_tlast s_ana_tuser[*] s_ana_tid[*]
                              s_equ_tdata[*] s_equ_tvalid s_equ_tlast s_equ_tuser s_equ_tid[*]}]
set_input_delay {*}$outside -max 4500 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set stream_outputs [get_ports {m_out_tdata[*] m_out_tvalid m_out_tlast m_out_tuser[*] m_out_tid[*]}]
set_output_delay {*}$outside -max 5000 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
set_output_delay {*}$outside -max 5500 [get_ports {s_ana_tready s_equ_tready}]
set_output_delay {*}$outside -min 0 [get_ports {s_ana_tready s_equ_tready}]
set_input_delay {*}$outside -max 5500 [get_ports m_out_tready]
set_input_delay {*}$outside -min 0 [get_ports m_out_tready]
