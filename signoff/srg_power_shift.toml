# Shift with about half the flops toggling and the SRAMs idle
[power]
mode = "shift"
workload = "test=shift"
# Each slice draws its own shift power, 15.7 mW in the slice's shift variant
# (run at commit 295dacf), where it would otherwise count its functional run's
macro_mw = { fakeram_256x64 = 0.2, fakeram7_64x256 = 0.2, srg_slice = 15.7 }
