design = "design.json"
patience = 4
related_clocks = [["clk", "axil_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/kohuhu_ref.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/kohuhu_ref.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and their chains are added by the flow after synthesis"

[[allow]]
what = "constant_output"
names = ["m_res_tdata[43]", "m_res_tdata[44]", "m_res_tdata[45]", "m_res_tdata[46]", "m_res_tdata[47]",
         "m_res_tdata[90]", "m_res_tdata[91]", "m_res_tdata[92]", "m_res_tdata[93]", "m_res_tdata[94]",
         "m_res_tdata[95]", "s_axil_bresp", "s_axil_rresp",
         "s_axil_rdata[16]", "s_axil_rdata[18]", "s_axil_rdata[19]", "s_axil_rdata[21]", "s_axil_rdata[23]",
         "s_axil_rdata[26]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "the interface note fixes these at 0: the spare result bits, the tile-start bit of the odd position, the OKAY responses, and read-data bits that are 0 in every register, the ID's upper half included"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[16]",
         "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]",
         "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]",
         "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
         "s_axil_wstrb"]
reason = "the interface note ignores address bits 1 and 0 and the byte strobes, and no register is wider than 16 bits"
