# CLOCK
set period 10000
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Shift holds scan_en high, so every flip-flop takes its scan input and every clock gate is open.
# The partition does not read test_mode.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files and the header RAM have only a typical view, so their arcs get 10% each way and
# their setup and hold times grow by 10%.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
set_timing_derate -early -cell_check 1.10 $typical_only
set_timing_derate -late -cell_check 1.10 $typical_only

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports {tx_valid tx_sop tx_eop tx_data[*] tx_hdr[*] tx_domain[*] tx_crd_active lut_* cfg_rsp_*}]

# PORT BUDGETS
# The tester drives and samples every pin on scan_clk with 30% of the period outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set budget [expr {0.3 * $period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs

# The ingress inputs are held 30 ps early, as in the functional mode.
set_input_delay {*}$outside -min -30 [get_ports {rx_valid rx_sop rx_eop rx_data[*] rx_hdr[*]}]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
