# AHB-Lite slave, on hclk

set from_hclk [at_mean_arrival hclk]

set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$from_hclk -max 10.0 $ahb_in
set_input_delay {*}$from_hclk -min 0 $ahb_in
set_output_delay {*}$from_hclk -max 10.0 $ahb_out
set_output_delay {*}$from_hclk -min 0 $ahb_out

# Fabric reset
set_input_delay {*}$from_hclk -max 10.0 [get_ports hresetn]
set_input_delay {*}$from_hclk -min 0 [get_ports hresetn]
