# Carrier inputs and decoder ports, on clk

set from_clk [at_mean_arrival clk]

# Carriers
set carriers [get_ports {car?_valid car?_i[*] car?_q[*]}]
set_input_delay {*}$from_clk -max 4.7 $carriers
set_input_delay {*}$from_clk -min 0 $carriers

# Decoder ports
set decoder_in [get_ports {dec?_ready}]
set decoder_out [get_ports {dec?_valid dec?_data[*] dec?_last dec?_desc[*]}]
set_input_delay {*}$from_clk -max 4.7 $decoder_in
set_input_delay {*}$from_clk -min 0 $decoder_in
set_output_delay {*}$from_clk -max 4.1 $decoder_out
set_output_delay {*}$from_clk -min 0 $decoder_out

# Core reset
set_input_delay {*}$from_clk -max 4.7 [get_ports rst_n]
set_input_delay {*}$from_clk -min 0 [get_ports rst_n]
