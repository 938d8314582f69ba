# rme_top functional port budgets, measured from the mean clock arrival (ps)

# ray input, west edge
set outside [port_clock clk $clk_period]
set ray_budget 330
set_input_delay {*}$outside -max $ray_budget [get_ports {ray_valid ray_data*}]
set_input_delay {*}$outside -min 0 [get_ports {ray_valid ray_data*}]
set_output_delay {*}$outside -max $ray_budget [get_ports ray_ready]
set_output_delay {*}$outside -min 0 [get_ports ray_ready]

# model load, west edge
set load_budget 370
set_input_delay {*}$outside -max $load_budget [get_ports {load_valid load_data*}]
set_input_delay {*}$outside -min 0 [get_ports {load_valid load_data*}]
set_output_delay {*}$outside -max $load_budget [get_ports load_ready]
set_output_delay {*}$outside -min 0 [get_ports load_ready]

# pixels, notch edges
set pix_budget 300
set_input_delay {*}$outside -max $pix_budget [get_ports pix_ready]
set_input_delay {*}$outside -min 0 [get_ports pix_ready]
set_output_delay {*}$outside -max $pix_budget [get_ports {pix_valid pix_data*}]
set_output_delay {*}$outside -min 0 [get_ports {pix_valid pix_data*}]

# APB, north edge
set apb_outside [port_clock pclk $pclk_period]
set apb_budget 4000
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
