[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first placement, and the RTL ties the scan outputs low"

# no logic reads these bits, so synthesis keeps no register for them
[[allow]]
what = "unread_input"
names = ["cmd_data[39]", "cmd_data[84]", "cmd_data[85]", "cmd_data[86]", "cmd_data[87]", "cmd_data[88]", "cmd_data[89]",
  "cmd_data[90]", "cmd_data[91]", "cmd_data[92]", "cmd_data[93]", "cmd_data[94]", "cmd_data[95]", "cmd_data[127]"]
reason = "bit 39 of a command is reserved, and no unit uses param1 above bit 3 or the top bit of param2 (interface, command format)"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset of an AXI4-Lite address is not decoded"
