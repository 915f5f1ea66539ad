# Shift with about half the flops toggling and the SRAMs idle
[power]
mode = "shift"
workload = "test=shift"
macro_mw = { fakeram_256x64 = 0.2, fakeram7_64x256 = 0.2 }
