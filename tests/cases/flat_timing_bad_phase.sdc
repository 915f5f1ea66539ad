source constraints/srg_shift.sdc

# The third test clock reaches its port 400 ps late, which puts slice 2
# outside its phase window
set_clock_latency -source 400 [get_clocks shift_clk2]
