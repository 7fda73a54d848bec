# =============================================================================
# vpe_tile.common.toml : macros, scan and allowances of every layout
# =============================================================================

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# =============================================================================
# Unread inputs
# =============================================================================

# Fields that no operation reads: the zero fields of both bundle slots, the
# top immediate bit, the node of an incoming address (the router has matched
# it) and the address bit below the reply tag.
[[allow]]
what   = "unread_input"
names  = ["issue_bundle[0]", "issue_bundle[1]", "issue_bundle[2]", "issue_bundle[3]",
          "issue_bundle[4]", "issue_bundle[5]", "issue_bundle[6]",
          "issue_bundle[47]", "issue_bundle[48]", "issue_bundle[49]", "issue_bundle[50]",
          "net_in_addr[0]", "net_in_addr[20]", "net_in_addr[21]", "net_in_addr[22]",
          "net_in_addr[23]", "net_in_addr[24]", "net_in_addr[25]", "net_in_addr[26]",
          "net_in_addr[27]", "net_in_addr[28]", "net_in_addr[29]", "net_in_addr[30]",
          "net_in_addr[31]"]
reason = "interface fields that the tile never reads: zero fields, the immediate's bit 15, the node of an incoming address and the bit below the reply tag"
