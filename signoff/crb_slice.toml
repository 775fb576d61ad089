include = "signoff/crb_slice.limits.toml"
design = "designs/crb_slice.json"

[files]
synth = "build/crb_slice/synth.v"
def = "build/crb_slice/6_final.def"
gds = "build/crb_slice/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/crb_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crb_slice.sdc"]

# REGISTER FILES
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# TOP MEMORIES
# The slice is tested where it stands, in the top's testbench, which needs the top's memory models.
[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# PORT BUDGETS
# Every port is registered beside its pin on both sides, so 65% of the period lies outside the slice in each mode.
# The earliest input change is the top register's clock-to-output time.
[[timing.port]]
name = "core_clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 6.5]
output_ns = [0.0, 6.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin after the floorplan and stitches 16 chains after the first placement"

# POWER
# The slice is fed over its M6 straps, which are its supply pins.
[power]
mode = "func"

