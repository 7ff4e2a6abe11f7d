# Ring stop, scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# scan_en is left free, so that this mode times it against its port budget into every scan select
# and clock gate test enable, as it switches between shift and capture at the test clock. Both the
# scan and the functional input of every flop are timed at this period.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports -filter "direction == output" ring_*]
set_load 4 [get_ports -filter "direction == output" {core_* llc_* scan_out*}]

# On-chip variation
# The macro has a typical view only, so it takes twice the cells' derate at every corner.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ring west and east, neighbour stops a core tile away
set ring_inputs [get_ports -filter "direction == input" ring_*]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set_input_delay {*}$outside -max 450 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 450 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Core and LLC slice, abutting agents
set agent_inputs [get_ports -filter "direction == input" {core_* llc_*}]
set agent_outputs [get_ports -filter "direction == output" {core_* llc_*}]
set_input_delay {*}$outside -max 350 $agent_inputs
set_input_delay {*}$outside -min 0 $agent_inputs
set_output_delay {*}$outside -max 350 $agent_outputs
set_output_delay {*}$outside -min 0 $agent_outputs

# Reset, straps and scan
set control_inputs [get_ports {rst_n stop_id* scan_en scan_in*}]
set_input_delay {*}$outside -max 350 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 350 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
