current_design bira
create_clock -name clk -period 1000.0000 [get_ports {clk}]
create_clock -name pclk -period 10000.0000 [get_ports {pclk}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max [get_ports {fail_valid}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max [get_ports {fail_mask[0]}]
set_output_delay 550.0000 -clock [get_clocks {clk}] -max [get_ports {fuse_data[*]}]
set_load -pin_load 10.0000 [get_ports {fuse_data[0]}]
