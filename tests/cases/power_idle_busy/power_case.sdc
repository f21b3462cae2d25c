create_clock -name clk -period 904 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {enable scan_en data[*]}]
set_output_delay 100 -clock clk [get_ports {result[*] parity}]
