# The functional constraints sourcing the sign-off helper again, and the AHB
# input budget counted from the clock port without the clock's arrival
1i\
source /opt/signoff/sdc.tcl
/^set_input_delay [0-9.]* -clock fclk -max -add_delay \[get_ports {{ahb_haddr/s/^set_input_delay [0-9.]* /set_input_delay 3.900 /
