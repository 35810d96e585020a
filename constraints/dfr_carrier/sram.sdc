# SRAM pins

# The SRAM's Liberty limits A_DOUT to 6.4e-14 pF, which reads as 64 fF written in farads and
# which no wire meets. The read data pins are held to 64 fF here instead.
set_max_capacitance 0.064 [get_pins -hierarchical {*u_macro/A_DOUT[*]}]
