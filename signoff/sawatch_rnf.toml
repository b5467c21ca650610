# Engine top: eight tracker slices, the bands and the west-side logic
include = ["signoff/sawatch_rnf.limits.toml", "signoff/sawatch_rnf.power.toml"]
design = "design.json"

[files]
synth = "build/sawatch_rnf/kept/synth.v"
def = "build/sawatch_rnf/final.def"
gds = "build/sawatch_rnf/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sawatch_rnf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sawatch_rnf.shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "rnf_slice"
lef = "build/rnf_slice/views/rnf_slice.lef"
gds = "build/rnf_slice/final.gds"
lib = { slow = "build/rnf_slice/views/rnf_slice_SS.lib", typical = "build/rnf_slice/views/rnf_slice_TT.lib", fast = "build/rnf_slice/views/rnf_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out to 0"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin; it reaches only the first stages of the two two-stage synchronizers in rnf_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "asynchronous reset pin; the synchronizer flops stay out of the scan chains, so shift mode sees the same chain"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in reaches only the chains' scan inputs, which the flops take only while scan_en is high; in functional mode scan_en is held low and the functional SDC cuts scan_in's paths, so scan_in is static there"

# Ports that the specification leaves unread or constant
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[12]", "ahb_hrdata[13]", "ahb_hrdata[15]", "ahb_hrdata[16]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "above bit 11 only the ID register has bits, and these are 0 in its value 0x524E4601; every other register reads 0 there"

[[allow]]
what = "unread_input"
names = ["cl_req_payload[64]", "cl_req_payload[65]", "cl_req_payload[66]", "cl_req_payload[67]", "cl_req_payload[68]", "cl_req_payload[69]", "cl_req_payload[70]", "cl_req_payload[71]", "cl_req_payload[72]", "cl_req_payload[73]", "cl_req_payload[74]", "cl_req_payload[75]", "cl_req_payload[76]", "cl_req_payload[77]", "cl_req_payload[78]", "cl_req_payload[79]", "cl_req_payload[80]", "cl_req_payload[81]", "cl_req_payload[82]", "cl_req_payload[83]", "cl_req_payload[84]", "cl_req_payload[85]", "cl_req_payload[86]", "cl_req_payload[87]", "cl_req_payload[88]", "cl_req_payload[89]", "cl_req_payload[90]", "cl_req_payload[91]", "cl_req_payload[92]", "cl_req_payload[93]", "cl_req_payload[94]", "cl_req_payload[95]", "cl_req_payload[96]", "cl_req_payload[97]", "cl_req_payload[98]", "cl_req_payload[99]", "cl_req_payload[100]", "cl_req_payload[101]", "cl_req_payload[102]", "cl_req_payload[103]", "cl_req_payload[104]", "cl_req_payload[105]", "cl_req_payload[106]", "cl_req_payload[107]", "cl_req_payload[108]", "cl_req_payload[109]", "cl_req_payload[110]", "cl_req_payload[111]", "cl_req_payload[112]", "cl_req_payload[113]", "cl_req_payload[114]", "cl_req_payload[115]", "cl_req_payload[116]", "cl_req_payload[117]", "cl_req_payload[118]", "cl_req_payload[119]", "cl_req_payload[120]", "cl_req_payload[121]", "cl_req_payload[122]", "cl_req_payload[123]", "cl_req_payload[124]", "cl_req_payload[125]", "cl_req_payload[126]", "cl_req_payload[127]"]
reason = "reserved bits of the request payload, ignored on input"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave treats SEQ and NONSEQ alike, so only HTRANS[1] is read, and no writable register field lies above bit 11"

[[allow]]
what = "unread_input"
names = ["chi_rxdat_flitpend", "chi_rxrsp_flitpend", "chi_rxsnp_flitpend"]
reason = "the RSP, DAT and SNP payload registers load through clock gates enabled by the flit's own FLITV, which meets timing, so the early flit indication is not needed"

[[allow]]
what = "unread_input"
names = ["chi_rxdat_flit[0]", "chi_rxdat_flit[1]", "chi_rxdat_flit[2]", "chi_rxdat_flit[3]", "chi_rxdat_flit[4]", "chi_rxdat_flit[5]", "chi_rxdat_flit[6]", "chi_rxdat_flit[7]", "chi_rxdat_flit[8]", "chi_rxdat_flit[9]", "chi_rxdat_flit[10]", "chi_rxdat_flit[11]", "chi_rxdat_flit[12]", "chi_rxdat_flit[13]", "chi_rxdat_flit[14]", "chi_rxdat_flit[15]", "chi_rxdat_flit[16]", "chi_rxdat_flit[17]", "chi_rxdat_flit[27]", "chi_rxdat_flit[28]", "chi_rxdat_flit[29]", "chi_rxdat_flit[58]", "chi_rxdat_flit[59]", "chi_rxdat_flit[60]", "chi_rxrsp_flit[0]", "chi_rxrsp_flit[1]", "chi_rxrsp_flit[2]", "chi_rxrsp_flit[3]", "chi_rxrsp_flit[4]", "chi_rxrsp_flit[5]", "chi_rxrsp_flit[6]", "chi_rxrsp_flit[7]", "chi_rxrsp_flit[8]", "chi_rxrsp_flit[9]", "chi_rxrsp_flit[10]", "chi_rxrsp_flit[27]", "chi_rxrsp_flit[28]", "chi_rxrsp_flit[29]", "chi_rxrsp_flit[40]", "chi_rxrsp_flit[41]", "chi_rxrsp_flit[42]", "chi_rxsnp_flit[0]", "chi_rxsnp_flit[1]", "chi_rxsnp_flit[2]", "chi_rxsnp_flit[3]"]
reason = "fields of received flits that the engine does not use: QoS, TgtID, TxnID[11:9] (always 0 in this node's TxnIDs), a data flit's SrcID, CCID and DataID[0], and a response's FwdState"

# Scan ports in functional mode: driver and load only. The tester drives
# and reads the chains while shifting, so the functional SDC cuts the paths
# of scan_in and scan_out, and holds scan_en low.
[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Only the scan paths matter while shifting; every other port gets half the period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clock and asynchronous reset: driver only
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
