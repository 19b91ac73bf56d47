# times in ps, capacitance in fF

# clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# test inputs are low in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the register file has only a typical view, so it takes twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
# every input is registered at the pin and every output comes from a register,
# so 800 ps of each cycle is left to the wires of the top
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget 800
set output_budget 800

# reset
set_input_delay {*}$outside -max $input_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# link reads and responses
set_input_delay {*}$outside -max $input_budget [get_ports {lrd_valid* lrd_cell* lrd_tag*}]
set_input_delay {*}$outside -min 0 [get_ports {lrd_valid* lrd_cell* lrd_tag*}]
set_output_delay {*}$outside -max $output_budget [get_ports {lrs_valid* lrs_link* lrs_tag*}]
set_output_delay {*}$outside -min 0 [get_ports {lrs_valid* lrs_link* lrs_tag*}]

# link writes
set_input_delay {*}$outside -max $input_budget [get_ports {lwr_valid* lwr_cell* lwr_link*}]
set_input_delay {*}$outside -min 0 [get_ports {lwr_valid* lwr_cell* lwr_link*}]

# state updates
set_input_delay {*}$outside -max $input_budget [get_ports {upd_valid* upd_cell* upd_op*}]
set_input_delay {*}$outside -min 0 [get_ports {upd_valid* upd_cell* upd_op*}]

# pool
set_output_delay {*}$outside -max $output_budget [get_ports {pool_valid pool_cell* pool_slot*}]
set_output_delay {*}$outside -min 0 [get_ports {pool_valid pool_cell* pool_slot*}]
set_input_delay {*}$outside -max $input_budget [get_ports pool_taken*]
set_input_delay {*}$outside -min 0 [get_ports pool_taken*]

# credits, events and status
set_output_delay {*}$outside -max $output_budget [get_ports {credit_lrd* credit_lwr* credit_upd evt_code* bank_ready}]
set_output_delay {*}$outside -min 0 [get_ports {credit_lrd* credit_lwr* credit_upd evt_code* bank_ready}]

# scan chains
set_input_delay {*}$outside -max $input_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
