# Shift with about half the flops toggling and the SRAMs idle
[power]
mode = "shift"
workload = "test=shift"
# Each slice draws its own shift power, where it would otherwise count its
# functional run's: 15.8 mW in the slice's shift variant of run record 17
# (14.0 mW of cells and SRAM views, and 0.2 mW for each of its nine SRAMs)
macro_mw = { fakeram_256x64 = 0.2, fakeram7_64x256 = 0.2, srg_slice = 15.8 }
