# Constraints of bad_block, which read another file

source /opt/signoff/sdc.tcl

create_clock -name core_clk -period 1176 [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay 500 -clock core_clk [get_ports {desc_valid ack_valid}]
set_output_delay 590 -clock core_clk [get_ports disp_valid]
