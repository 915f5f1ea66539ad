# The heaviest functional load, with every SRAM active
[power]
mode = "func"
workload = "test=workload"
# The loss burst alone, as the workload run marks it
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"
macro_mw = { fakeram_256x64 = 3.0, fakeram7_64x256 = 6.0 }
