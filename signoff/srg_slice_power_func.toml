# The heaviest functional load, with every SRAM active
[power]
mode = "func"
workload = "test=workload"
macro_mw = { fakeram_256x64 = 3.0, fakeram7_128x64 = 3.0 }
