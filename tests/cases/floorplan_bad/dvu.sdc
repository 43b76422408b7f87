create_clock -name clk -period 952 [get_ports clk]
set_input_delay 100 -clock clk [get_ports no_such_port]
