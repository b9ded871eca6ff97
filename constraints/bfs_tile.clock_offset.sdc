# CLOCK PORT OFFSET
# The rising edge of axi_clk may reach its port up to 50 ps before or after
# the rising edge of clk on which it falls, in either mode. Each crossing
# carries the offset on top of the clock's own uncertainty: a leading
# axi_clk shortens clk to axi_clk setup and axi_clk to clk hold, a lagging
# one shortens the other two.
set port_offset 50
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup [expr {28 + $port_offset}]
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold [expr {8 + $port_offset}]
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup [expr {28 + $port_offset}]
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold [expr {8 + $port_offset}]
