patience = 4

[[mode]]
name = "func"
sdc = ["constraints/pia_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pia_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]
lib = "build/platform/power/fakeregfile_128x64.lib"

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]
lib = "build/platform/power/fakeram_256x64.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, grouped by clock net and then ordered by location"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous, through the two-stage reset synchroniser"

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
# Feed points standing in for the chip's bumps, as flow/bump_pads.py writes them ($(RUN)/3_bump_points.toml)
# from the power grid. make signoff stops when these two lines differ from that file.
sources.VDD = [["M7", 16.600, 16.160], ["M7", 16.600, 22.160], ["M7", 16.600, 28.160], ["M7", 16.600, 96.160], ["M7", 16.600, 102.160], ["M7", 16.600, 108.160], ["M7", 27.400, 56.160], ["M7", 27.400, 62.160], ["M7", 27.400, 68.160], ["M7", 27.400, 136.160], ["M7", 27.400, 142.160], ["M7", 27.400, 142.919], ["M7", 38.200, 12.960], ["M7", 38.200, 18.960], ["M7", 38.200, 24.960], ["M7", 38.200, 121.104], ["M7", 38.200, 127.104], ["M7", 38.200, 133.104], ["M7", 49.000, 12.960], ["M7", 49.000, 16.160], ["M7", 49.000, 18.960], ["M7", 49.000, 22.160], ["M7", 49.000, 24.960], ["M7", 49.000, 28.160], ["M7", 49.000, 96.160], ["M7", 49.000, 102.160], ["M7", 49.000, 108.160], ["M7", 49.000, 121.104], ["M7", 49.000, 127.104], ["M7", 49.000, 133.104], ["M7", 59.800, 12.960], ["M7", 59.800, 18.960], ["M7", 59.800, 24.960], ["M7", 59.800, 121.104], ["M7", 59.800, 127.104], ["M7", 59.800, 133.104], ["M7", 70.600, 12.960], ["M7", 70.600, 18.960], ["M7", 70.600, 24.960], ["M7", 70.600, 56.160], ["M7", 70.600, 62.160], ["M7", 70.600, 68.160], ["M7", 70.600, 121.104], ["M7", 70.600, 127.104], ["M7", 70.600, 133.104], ["M7", 70.600, 136.160], ["M7", 70.600, 142.160], ["M7", 70.600, 142.919], ["M7", 92.200, 16.160], ["M7", 92.200, 22.160], ["M7", 92.200, 28.160], ["M7", 92.200, 96.160], ["M7", 92.200, 102.160], ["M7", 92.200, 108.160], ["M7", 113.800, 17.160], ["M7", 113.800, 23.160], ["M7", 113.800, 29.160], ["M7", 113.800, 56.160], ["M7", 113.800, 62.160], ["M7", 113.800, 68.160], ["M7", 113.800, 116.904], ["M7", 113.800, 122.904], ["M7", 113.800, 128.904], ["M7", 113.800, 136.160], ["M7", 113.800, 142.160], ["M7", 113.800, 142.919], ["M7", 135.400, 16.160], ["M7", 135.400, 22.160], ["M7", 135.400, 28.160], ["M7", 135.400, 96.160], ["M7", 135.400, 102.160], ["M7", 135.400, 108.160], ["M7", 146.200, 17.160], ["M7", 146.200, 23.160], ["M7", 146.200, 29.160], ["M7", 146.200, 116.904], ["M7", 146.200, 122.904], ["M7", 146.200, 128.904], ["M7", 157.000, 56.160], ["M7", 157.000, 62.160], ["M7", 157.000, 68.160], ["M7", 157.000, 136.160], ["M7", 157.000, 142.160], ["M7", 157.000, 142.919], ["M7", 167.800, 16.160], ["M7", 167.800, 17.160], ["M7", 167.800, 22.160], ["M7", 167.800, 23.160], ["M7", 167.800, 28.160], ["M7", 167.800, 29.160], ["M7", 167.800, 96.160], ["M7", 167.800, 102.160], ["M7", 167.800, 108.160], ["M7", 167.800, 116.904], ["M7", 167.800, 122.904], ["M7", 167.800, 128.904], ["M7", 189.400, 56.160], ["M7", 189.400, 62.160], ["M7", 189.400, 68.160], ["M7", 189.400, 136.160], ["M7", 189.400, 142.160], ["M7", 189.400, 142.919], ["M7", 211.000, 16.160], ["M7", 211.000, 22.160], ["M7", 211.000, 28.160], ["M7", 211.000, 96.160], ["M7", 211.000, 102.160], ["M7", 211.000, 108.160]]
sources.VSS = [["M7", 37.560, 12.960], ["M7", 37.560, 16.160], ["M7", 37.560, 18.960], ["M7", 37.560, 22.160], ["M7", 37.560, 24.960], ["M7", 37.560, 28.160], ["M7", 37.560, 96.160], ["M7", 37.560, 102.160], ["M7", 37.560, 108.160], ["M7", 37.560, 121.104], ["M7", 37.560, 127.104], ["M7", 37.560, 133.104], ["M7", 48.360, 12.960], ["M7", 48.360, 18.960], ["M7", 48.360, 24.960], ["M7", 48.360, 56.160], ["M7", 48.360, 62.160], ["M7", 48.360, 68.160], ["M7", 48.360, 121.104], ["M7", 48.360, 127.104], ["M7", 48.360, 133.104], ["M7", 48.360, 136.160], ["M7", 48.360, 142.160], ["M7", 48.360, 142.919], ["M7", 59.160, 12.960], ["M7", 59.160, 18.960], ["M7", 59.160, 24.960], ["M7", 59.160, 121.104], ["M7", 59.160, 127.104], ["M7", 59.160, 133.104], ["M7", 69.960, 12.960], ["M7", 69.960, 16.160], ["M7", 69.960, 18.960], ["M7", 69.960, 22.160], ["M7", 69.960, 24.960], ["M7", 69.960, 28.160], ["M7", 69.960, 96.160], ["M7", 69.960, 102.160], ["M7", 69.960, 108.160], ["M7", 69.960, 121.104], ["M7", 69.960, 127.104], ["M7", 69.960, 133.104], ["M7", 91.560, 56.160], ["M7", 91.560, 62.160], ["M7", 91.560, 68.160], ["M7", 91.560, 136.160], ["M7", 91.560, 142.160], ["M7", 91.560, 142.919], ["M7", 113.160, 16.160], ["M7", 113.160, 17.160], ["M7", 113.160, 22.160], ["M7", 113.160, 23.160], ["M7", 113.160, 28.160], ["M7", 113.160, 29.160], ["M7", 113.160, 96.160], ["M7", 113.160, 102.160], ["M7", 113.160, 108.160], ["M7", 113.160, 116.904], ["M7", 113.160, 122.904], ["M7", 113.160, 128.904], ["M7", 123.960, 17.160], ["M7", 123.960, 23.160], ["M7", 123.960, 29.160], ["M7", 123.960, 116.904], ["M7", 123.960, 122.904], ["M7", 123.960, 128.904], ["M7", 134.760, 56.160], ["M7", 134.760, 62.160], ["M7", 134.760, 68.160], ["M7", 134.760, 136.160], ["M7", 134.760, 142.160], ["M7", 134.760, 142.919], ["M7", 145.560, 17.160], ["M7", 145.560, 23.160], ["M7", 145.560, 29.160], ["M7", 145.560, 116.904], ["M7", 145.560, 122.904], ["M7", 145.560, 128.904], ["M7", 156.360, 16.160], ["M7", 156.360, 22.160], ["M7", 156.360, 28.160], ["M7", 156.360, 96.160], ["M7", 156.360, 102.160], ["M7", 156.360, 108.160], ["M7", 167.160, 17.160], ["M7", 167.160, 23.160], ["M7", 167.160, 29.160], ["M7", 167.160, 56.160], ["M7", 167.160, 62.160], ["M7", 167.160, 68.160], ["M7", 167.160, 116.904], ["M7", 167.160, 122.904], ["M7", 167.160, 128.904], ["M7", 167.160, 136.160], ["M7", 167.160, 142.160], ["M7", 167.160, 142.919], ["M7", 188.760, 16.160], ["M7", 188.760, 22.160], ["M7", 188.760, 28.160], ["M7", 188.760, 96.160], ["M7", 188.760, 102.160], ["M7", 188.760, 108.160], ["M7", 210.360, 56.160], ["M7", 210.360, 62.160], ["M7", 210.360, 68.160], ["M7", 210.360, 136.160], ["M7", 210.360, 142.160], ["M7", 210.360, 142.919]]

# PORTS OUTSIDE THE LOCKED BUDGETS
# The clock and the core reset carry the same driver as every other port.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"

# Functional ports keep their mission budgets in scan shift, so nothing is unconstrained there.
[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "s_axi_aclken"
modes = ["shift"]
input_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.94]
output_ns = [0.0, 0.94]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Scan ports carry no data in mission mode, and keep a core link budget there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# FIELDS THAT THE INTERFACE LEAVES UNUSED
[[allow]]
what = "unread_input"
names = ["cmd_data[0]", "cmd_data[1]", "cmd_data[2]", "cmd_data[3]", "cmd_data[4]", "cmd_data[5]", "cmd_data[6]", "cmd_data[7]", "cmd_data[8]", "cmd_data[9]", "cmd_data[10]", "cmd_data[11]"]
reason = "bits 11:0 of a command are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["rsp_data[0]", "rsp_data[1]", "rsp_data[2]", "rsp_data[3]", "rsp_data[4]", "rsp_data[5]", "rsp_data[6]", "rsp_data[7]", "rsp_data[8]", "rsp_data[9]", "rsp_data[10]", "rsp_data[11]", "rsp_data[12]", "rsp_data[13]", "rsp_data[14]", "rsp_data[15]", "rsp_data[16]", "rsp_data[17]", "rsp_data[18]", "rsp_data[19]", "rsp_data[20]", "rsp_data[21]", "rsp_data[22]", "rsp_data[23]", "rsp_data[24]", "rsp_data[25]", "rsp_data[26]", "rsp_data[27]", "rsp_data[28]", "rsp_data[29]", "rsp_data[30]", "rsp_data[31]", "rsp_data[32]", "rsp_data[33]", "rsp_data[34]", "rsp_data[35]", "rsp_data[36]", "rsp_data[37]", "rsp_data[38]", "rsp_data[39]", "rsp_data[40]", "rsp_data[41]", "rsp_data[42]", "rsp_data[43]", "rsp_data[44]", "rsp_data[45]", "rsp_data[46]", "rsp_data[47]", "rsp_data[48]", "rsp_data[49]", "rsp_data[50]", "rsp_data[51]", "rsp_data[52]", "rsp_data[53]", "rsp_data[54]", "rsp_data[55]", "rsp_data[56]", "rsp_data[57]", "rsp_data[58]", "rsp_data[59]", "rsp_data[60]", "rsp_data[61]", "rsp_data[62]", "rsp_data[63]", "rsp_data[64]", "rsp_data[65]", "rsp_data[66]", "rsp_data[67]", "rsp_data[68]", "rsp_data[69]", "rsp_data[70]"]
reason = "bits 70:0 of a response are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "registers are word-aligned and the protection type is ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no writable register has a field in byte 3"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10)"

[[allow]]
what = "constant_output"
names = ["fill_data[125]", "fill_data[189]", "fill_data[253]"]
reason = "initiator and end records (kinds 1 and 3) are packed only into record 0, so the low kind bit of records 1 to 3 is always 0"

# POWER GOAL
# Release 1.1 takes 12% off the standard cells' 14.67 mW of release 1.0 at the workload. The SRAMs'
# 24.08 mW stays, so the block's figure is at most 37.0 mW.
[[goal]]
figure = "power_mw"
max = 37.0

[platform]
lef = ["build/platform/lef/asap7_tech_7m.lef", "build/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
