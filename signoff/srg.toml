include = ["signoff/srg.limits.toml", "signoff/srg_power_$variant.toml", "signoff/srg_power_sources.toml"]
name = "srg-$variant"
design = "designs/srg.json"

# The four shift clocks come from one tester at fixed offsets
related_clocks = [["shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]]

# The slices' timing views are written with the slice's own 5% derates, because their setup and
# hold arcs hold clock and data delays inside the slice that no derate at the top reaches. The top
# therefore derates the slice instances no further (1.0), and flat timing of both levels checks the
# result. The derate is not depth-based; this key is the only place for the reason.
timing.depth_derates = "the slice instances take a derate of 1.0 because their timing views already carry the slice's own 5% derates, on their setup and hold arcs too; flat timing of both levels with 5% on every cell checks the split"

[vars]
variant = "func"

[files]
synth = "build/srg/synth.v"
def = "build/srg/final.def"
gds = "build/srg/final.gds"

# The fabric reset is an AHB-Lite input: it rises synchronously to hclk, the address-phase
# registers take it as a synchronous clear and the register of ahb_hreadyout as an asynchronous
# set, so in mission mode it keeps the AHB-Lite budget.
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_pct = [0, 50]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/srg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srg_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/srg_capture.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "srg_slice"
lef = "build/srg_slice/srg_slice.lef"
gds = "build/srg_slice/final.gds"
lib = { slow = "build/srg_slice/srg_slice_slow.lib", typical = "build/srg_slice/srg_slice_typical.lib", fast = "build/srg_slice/srg_slice_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops are swapped in and stitched into chains after the floorplan"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs_fabric.phase_valid*", "u_regs_fabric.count_pending*", "u_regs_fabric.ready*", "u_regs_fabric.hreadyout*"]
modes = ["func"]
reason = "the address-phase registers take hresetn as a synchronous clear and the register of ahb_hreadyout as an asynchronous set, so that the first address phase after its release is taken and ahb_hreadyout is high while hresetn is low; hresetn rises synchronously to hclk, as AHB-Lite requires, so the release meets their setup and hold, or the set's recovery and removal, like any other synchronous input, and hresetn is asserted asynchronously like the other resets"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asserted asynchronously and released through srg_reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the tester changes the resets only while the test clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs_fabric*config_request", "u_regs_fabric*count_request", "u_regs_fabric*init_request"]
reason = "four-phase requests from the fabric registers to the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs_core*config_acknowledge", "u_regs_core*count_acknowledge", "u_regs_core*init_acknowledge",
        "u_regs_core*core_ready_registered", "u_core_reset_sync*second_stage"]
reason = "acknowledges, the ready flag and the core reset seen from the fabric side"

[[crossing]]
scheme = "other"
from = ["u_regs_fabric*"]
to = ["scan_out*"]
modes = ["func"]
reason = "the fabric registers' scan chain ends on a scan output, which nothing samples in mission mode, where scan_en is held low"

[[crossing]]
scheme = "qualified"
from = ["u_regs_fabric*config_t_reassembly*", "u_regs_fabric*config_tick_div*", "u_regs_fabric*count_index*",
        "u_regs_fabric*init_bearer*", "u_regs_fabric*init_sn*"]
reason = "held by the fabric while its request is up and taken by the core after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs_core*count_value*"]
reason = "held by the core while its acknowledge is up and taken by the fabric after the synchronized acknowledge"

# GENERATED FILES
[[rebuilt]]
committed = "signoff/srg_power_sources.toml"
built = "build/srg/power_sources.toml"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "pdu_desc[62]", "pdu_desc[63]"]
reason = "the slave answers NONSEQ and SEQ alike, so only htrans[1] matters; no register holds bits 30 to 24 (TICK_DIV is 24 bits, INIT_CMD reads bit 31 and its bearer); descriptor bits 63 and 62 are spare in the interface"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "every access completes with OKAY: reads of unused addresses return zero and writes to them are ignored, as the interface's register map states"
