include = ["signoff/srg_slice.limits.toml", "signoff/srg_slice_power_$variant.toml"]
name = "srg_slice-$variant"
design = "designs/srg_slice.json"

[vars]
variant = "func"

[files]
synth = "build/srg_slice/synth.v"
def = "build/srg_slice/final.def"
gds = "build/srg_slice/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/srg_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srg_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/srg_slice_capture.sdc"]

# PORT BUDGETS
# Derived from the top's channel routes in constraints/srg_slice_func.sdc
[[timing.port]]
name = ["arr_*", "req_*", "rec_*", "cfg_*", "rst_n"]
modes = ["func", "shift", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops are swapped in and stitched into chains after the floorplan"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["arr_rx_next[11]", "arr_rx_next[12]", "arr_rx_next[13]", "arr_rx_next[14]", "arr_rx_next[15]", "arr_rx_next[16]", "arr_rx_next[17]", "req_rx_next[11]", "req_rx_next[12]", "req_rx_next[13]", "req_rx_next[14]", "req_rx_next[15]", "req_rx_next[16]", "req_rx_next[17]", "cfg_init_rx_next[11]", "cfg_init_rx_next[12]", "cfg_init_rx_next[13]", "cfg_init_rx_next[14]", "cfg_init_rx_next[15]", "cfg_init_rx_next[16]", "cfg_init_rx_next[17]", "test_mode"]
reason = "the lap parity and every bitmap position depend only on bits 10 to 0 of a window base, and the slice has no test mux of its own; the ports keep the full SN and the common test controls so that all four slices share one interface"
