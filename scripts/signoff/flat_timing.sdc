# reset into the partitions
# The top bounds mc_rst_n to the partitions' rst_n pins, which stop being endpoints once the partition's netlist is
# linked in. The same 7.273 ns is set to the partitions' reset synchronizers instead, so that it covers the top's wire
# and the 5.0 ns inside together.
set_max_delay 7.273 -ignore_clock_latency -from [get_ports mc_rst_n] -to [get_pins u_channel*/*reset_sync*stage*_q*/RESET_B]
