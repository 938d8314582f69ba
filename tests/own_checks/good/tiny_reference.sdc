# The top's constraints as its own timing wrote them, cut to the lines with a
# reference pin: the flat timing check reads the pin for each clock
set_input_delay 0.060000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {launch/CLK}] [get_ports {d}]
set_input_delay 0.100000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {launch/CLK}] [get_ports {d}]
set_output_delay 0.100000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {launch/CLK}] [get_ports {q}]
