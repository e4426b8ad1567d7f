include = "signoff/eca_port.limits.toml"
design = "designs/eca_port.json"
patience = 3

[files]
synth = "build/eca_port/1_synth.v"
odb = "build/eca_port/6_final.odb"
gds = "build/eca_port/6_final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/eca_mem_pkg.sv", "tb/eca_sram_model.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/eca_port.sdc"]
vars = { ECA_MODE = "func" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/eca_port.sdc"]
vars = { ECA_MODE = "scan_shift" }

[[mode]]
name = "scan_capture"
sdc = ["constraints/eca_port.sdc"]
vars = { ECA_MODE = "scan_capture" }

[[mode]]
name = "mbist"
sdc = ["constraints/eca_port.sdc"]
vars = { ECA_MODE = "mbist" }

# PORT BUDGETS
# Derived from the block's budgets and the top's wiring. The derivation stands
# beside the same figures in constraints/eca_port.sdc.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["err_*"]
input_ns = [0.0, 4.7]

[[timing.port]]
name = ["err_ready"]
output_ns = [0.0, 5.1]

[[timing.port]]
name = ["adapt_en", "clear_req", "test_mode"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["clear_busy", "bist_fail"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["rst_n", "test_rst_n"]
modes = ["func", "scan_capture", "mbist"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["rst_n", "test_rst_n"]
modes = ["scan_shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["scan_in"]
modes = ["func", "scan_capture", "mbist"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["scan_in", "scan_en"]
modes = ["scan_shift"]
input_ns = [0.0, 17.0]

[[timing.port]]
name = ["scan_out"]
modes = ["scan_shift"]
output_ns = [0.0, 16.0]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["coef_addr[0]"]
reason = "word 0 of a coefficient pair is always the even tap, so its tap bit 0 is tied low, as the interface specifies"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and scan_en is 0 in functional operation"

# POWER
# The partition is fed over its own supply pins, the TopMetal1 stubs at the
# ends of its straps, as the top feeds it.
[power]
workload = "test=workload"

