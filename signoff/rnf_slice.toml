# Tracker slice, hardened once and placed eight times in the top
include = "signoff/rnf_slice.limits.toml"
design = "designs/rnf_slice.json"

[files]
synth = "build/rnf_slice/synth.v"
def = "build/rnf_slice/final.def"
gds = "build/rnf_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rnf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rnf_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# scan, half the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every other port: 60% of the period outside the slice; the inputs' hold
# budget of 25 ps is what the top presents at FF (Tracker slice ports, Port
# budgets)
[[timing.port]]
name = "*"
input_ns = [0.025, 0.667]
output_ns = [0.0, 0.667]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out to 0"

[[allow]]
what = "constant_output"
names = ["rsp_out_flit[30]", "rsp_out_flit[31]", "rsp_out_flit[32]", "rsp_out_flit[33]", "rsp_out_flit[34]", "rsp_out_flit[35]", "rsp_out_flit[36]", "rsp_out_flit[37]", "rsp_out_flit[38]", "rsp_out_flit[39]", "rsp_out_flit[40]", "rsp_out_flit[41]", "rsp_out_flit[42]", "rsp_out_flit[43]", "rsp_out_flit[44]", "rsp_out_flit[45]", "rsp_out_flit[46]", "rsp_out_flit[47]", "rsp_out_flit[48]", "rsp_out_flit[49]", "rsp_out_flit[50]", "rsp_out_flit[51]", "rsp_out_flit[52]", "rsp_out_flit[53]", "rsp_out_flit[54]", "rsp_out_flit[55]", "rsp_out_flit[56]", "rsp_out_flit[57]", "rsp_out_flit[58]"]
reason = "the response flit carries only CompAck, so its opcode and the fields that CompAck leaves at zero are constants of the RTL"
