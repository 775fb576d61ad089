include = ["signoff/crb_top.limits.toml", "signoff/crb_top.power.toml"]
design = "design.json"

[files]
synth = "build/crb_top/synth.v"
def = "build/crb_top/6_final.def"
gds = "build/crb_top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/crb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crb_top.sdc"]

# POWER
# The workload run plays five workloads in turn, and the activity is taken over the first one's steady window.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# TOP MEMORIES
[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# SLICE MEMORIES
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# SLICES
[[macro]]
name = "crb_slice"
lef = "build/crb_slice/views/crb_slice.lef"
gds = "build/crb_slice/6_final.gds"
lib = { slow = "build/crb_slice/views/crb_slice_ss.lib", typical = "build/crb_slice/views/crb_slice_tt.lib", fast = "build/crb_slice/views/crb_slice_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin after the floorplan and stitches 16 chains after the first placement"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches, open while the clock is low, stand where each scan chain enters or leaves a slice, whose registers are clocked apart from the top's"

# FIELDS THE SPECIFICATION FIXES
[[allow]]
what = "constant_output"
names = [
    "rq_rd_hdr[8]", "rq_rd_hdr[9]", "rq_rd_hdr[10]", "rq_rd_hdr[11]", "rq_rd_hdr[12]", "rq_rd_hdr[13]",
    "rq_rd_hdr[14]", "rq_rd_hdr[15]", "rq_rd_hdr[16]", "rq_rd_hdr[17]", "rq_rd_hdr[18]", "rq_rd_hdr[20]",
    "rq_rd_hdr[21]", "rq_rd_hdr[22]", "rq_rd_hdr[24]", "rq_rd_hdr[25]", "rq_rd_hdr[26]", "rq_rd_hdr[27]",
    "rq_rd_hdr[28]", "rq_rd_hdr[30]", "rq_rd_hdr[31]", "rq_rd_hdr[96]", "rq_rd_hdr[97]"
]
reason = "a read is at most 512 bytes, so Length[9:8] is zero, Fmt[2:1], Type, TC, Attr, TH, TD, EP and AT are zero in every memory read header, and the fourth dword holds either the dword-aligned low address or zero, so its bits 1:0 are zero (the specification's Memory read header table)"

[[allow]]
what = "constant_output"
names = [
    "rq_wr_hdr[0]", "rq_wr_hdr[1]", "rq_wr_hdr[5]", "rq_wr_hdr[6]", "rq_wr_hdr[7]", "rq_wr_hdr[8]", "rq_wr_hdr[9]",
    "rq_wr_hdr[10]", "rq_wr_hdr[11]", "rq_wr_hdr[12]", "rq_wr_hdr[13]", "rq_wr_hdr[14]", "rq_wr_hdr[15]",
    "rq_wr_hdr[16]", "rq_wr_hdr[17]", "rq_wr_hdr[18]", "rq_wr_hdr[19]", "rq_wr_hdr[20]", "rq_wr_hdr[21]",
    "rq_wr_hdr[22]", "rq_wr_hdr[23]", "rq_wr_hdr[24]", "rq_wr_hdr[25]", "rq_wr_hdr[26]", "rq_wr_hdr[27]",
    "rq_wr_hdr[28]", "rq_wr_hdr[30]", "rq_wr_hdr[31]", "rq_wr_hdr[32]", "rq_wr_hdr[33]", "rq_wr_hdr[34]",
    "rq_wr_hdr[35]", "rq_wr_hdr[36]", "rq_wr_hdr[37]", "rq_wr_hdr[38]", "rq_wr_hdr[39]", "rq_wr_hdr[40]",
    "rq_wr_hdr[41]", "rq_wr_hdr[42]", "rq_wr_hdr[43]", "rq_wr_hdr[44]", "rq_wr_hdr[45]", "rq_wr_hdr[46]",
    "rq_wr_hdr[47]", "rq_wr_hdr[96]", "rq_wr_hdr[97]", "rq_wr_hdr[98]", "rq_wr_hdr[99]"
]
reason = "a write header is a memory write with Fmt 010 or 011, Type, TC, Attr, TH, TD, EP, AT and the tag zero and both byte enables 1111, and a write of one to four entries has a Length of 4 to 16 DW, so Length[9:5] and Length[1:0] are zero, as is DW3[3:0] since entries are 16-byte aligned (the specification's Completion entries and rings section)"

[[allow]]
what = "unread_input"
names = [
    "cpl_be",
    "cpl_hdr[0]", "cpl_hdr[1]", "cpl_hdr[2]", "cpl_hdr[3]", "cpl_hdr[4]", "cpl_hdr[5]", "cpl_hdr[6]", "cpl_hdr[7]",
    "cpl_hdr[8]", "cpl_hdr[9]", "cpl_hdr[10]", "cpl_hdr[11]", "cpl_hdr[12]", "cpl_hdr[13]", "cpl_hdr[15]",
    "cpl_hdr[16]", "cpl_hdr[17]", "cpl_hdr[18]", "cpl_hdr[20]", "cpl_hdr[21]", "cpl_hdr[22]", "cpl_hdr[44]",
    "cpl_hdr[48]", "cpl_hdr[49]", "cpl_hdr[50]", "cpl_hdr[51]", "cpl_hdr[52]", "cpl_hdr[53]", "cpl_hdr[54]",
    "cpl_hdr[55]", "cpl_hdr[56]", "cpl_hdr[57]", "cpl_hdr[58]", "cpl_hdr[59]", "cpl_hdr[60]", "cpl_hdr[61]",
    "cpl_hdr[62]", "cpl_hdr[63]", "cpl_hdr[64]", "cpl_hdr[65]", "cpl_hdr[66]", "cpl_hdr[67]", "cpl_hdr[68]",
    "cpl_hdr[69]", "cpl_hdr[70]", "cpl_hdr[71]", "cpl_hdr[80]", "cpl_hdr[81]", "cpl_hdr[82]", "cpl_hdr[83]",
    "cpl_hdr[84]", "cpl_hdr[85]", "cpl_hdr[86]", "cpl_hdr[87]", "cpl_hdr[88]", "cpl_hdr[89]", "cpl_hdr[90]",
    "cpl_hdr[91]", "cpl_hdr[92]", "cpl_hdr[93]", "cpl_hdr[94]", "cpl_hdr[95]"
]
reason = "cpl_be is not used, since every line of a read arrives whole in one beat, and only the completion header fields in the specification's Completion header fields used table are read"

