# -----------------------------------------------------------------------------
# psf.common.toml  Sign-off settings shared by releases 1.0 and 1.1
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/psf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/psf_shift.sdc"]

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

# -----------------------------------------------------------------------------
# Supply
# -----------------------------------------------------------------------------

# Bumps of 16 um sit on every second M9 strap of their rail (43.2 um apart)
# in rows 50 um apart, the VSS columns 19.6 um east of the VDD columns. Each
# bump feeds its strap at three points 6 um apart.
[power]
sources.VDD = [
  ["M9",   7.08,  6.5], ["M9",   7.08,  12.5], ["M9",   7.08,  18.5],
  ["M9",   7.08, 56.5], ["M9",   7.08,  62.5], ["M9",   7.08,  68.5],
  ["M9",   7.08, 106.5], ["M9",  7.08, 112.5], ["M9",   7.08, 118.5],
  ["M9",  50.28,  6.5], ["M9",  50.28,  12.5], ["M9",  50.28,  18.5],
  ["M9",  50.28, 56.5], ["M9",  50.28,  62.5], ["M9",  50.28,  68.5],
  ["M9",  50.28, 106.5], ["M9", 50.28, 112.5], ["M9",  50.28, 118.5],
  ["M9",  93.48,  6.5], ["M9",  93.48,  12.5], ["M9",  93.48,  18.5],
  ["M9",  93.48, 56.5], ["M9",  93.48,  62.5], ["M9",  93.48,  68.5],
  ["M9",  93.48, 106.5], ["M9", 93.48, 112.5], ["M9",  93.48, 118.5],
  ["M9", 136.68,  6.5], ["M9", 136.68,  12.5], ["M9", 136.68,  18.5],
  ["M9", 136.68, 56.5], ["M9", 136.68,  62.5], ["M9", 136.68,  68.5],
  ["M9", 136.68, 106.5], ["M9", 136.68, 112.5], ["M9", 136.68, 118.5],
  ["M9", 179.88,  6.5], ["M9", 179.88,  12.5], ["M9", 179.88,  18.5],
  ["M9", 179.88, 56.5], ["M9", 179.88,  62.5], ["M9", 179.88,  68.5],
  ["M9", 179.88, 106.5], ["M9", 179.88, 112.5], ["M9", 179.88, 118.5],
]
sources.VSS = [
  ["M9",  26.68,  6.5], ["M9",  26.68,  12.5], ["M9",  26.68,  18.5],
  ["M9",  26.68, 56.5], ["M9",  26.68,  62.5], ["M9",  26.68,  68.5],
  ["M9",  26.68, 106.5], ["M9", 26.68, 112.5], ["M9",  26.68, 118.5],
  ["M9",  69.88,  6.5], ["M9",  69.88,  12.5], ["M9",  69.88,  18.5],
  ["M9",  69.88, 56.5], ["M9",  69.88,  62.5], ["M9",  69.88,  68.5],
  ["M9",  69.88, 106.5], ["M9", 69.88, 112.5], ["M9",  69.88, 118.5],
  ["M9", 113.08,  6.5], ["M9", 113.08,  12.5], ["M9", 113.08,  18.5],
  ["M9", 113.08, 56.5], ["M9", 113.08,  62.5], ["M9", 113.08,  68.5],
  ["M9", 113.08, 106.5], ["M9", 113.08, 112.5], ["M9", 113.08, 118.5],
  ["M9", 156.28,  6.5], ["M9", 156.28,  12.5], ["M9", 156.28,  18.5],
  ["M9", 156.28, 56.5], ["M9", 156.28,  62.5], ["M9", 156.28,  68.5],
  ["M9", 156.28, 106.5], ["M9", 156.28, 112.5], ["M9", 156.28, 118.5],
]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# Both reset inputs pass through a two-stage synchronizer of their own clock.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted and released asynchronously, into u_rst_sync on clk"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
modes  = ["func"]
reason = "configuration reset, asserted and released asynchronously, into u_cfg_rst_sync on cfg_clk"

# In shift mode every scan flip-flop takes SI, so the synchronized resets
# reach no register and the tester holds both reset inputs inactive.
[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "scan shift: the scan multiplexers bypass the synchronous clears, and the reset inputs are held inactive"

# Control handshake: request to the core, acknowledge back
[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_cdc.request"]
reason = "request level, held by the four-phase handshake, into u_csr_cdc.u_req_sync on clk"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_csr_cdc.acknowledge"]
gated_by = ["cfg_rst_n"]
reason   = "acknowledge level, held by the four-phase handshake, into u_csr_cdc.u_ack_sync on cfg_clk, cleared by the configuration reset"

# Held request fields and the read data are stable while the far side samples
# them under its synchronized request or acknowledge.
[[crossing]]
scheme = "qualified"
from   = ["u_csr_cdc.held_we", "u_csr_cdc.held_addr", "u_csr_cdc.held_wdata"]
reason = "write enable, address and data held from the registered request until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_cdc.read_data"]
reason = "read data written before the acknowledge and held until the request falls"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["imp_data[75]",  "imp_data[76]",  "imp_data[77]",  "imp_data[78]",  "imp_data[79]",
          "imp_data[80]",  "imp_data[81]",  "imp_data[82]",  "imp_data[83]",  "imp_data[84]",
          "imp_data[85]",  "imp_data[86]",  "imp_data[87]",  "imp_data[88]",  "imp_data[89]",
          "imp_data[90]",  "imp_data[91]",  "imp_data[92]",  "imp_data[93]",  "imp_data[94]",
          "imp_data[95]",  "imp_data[96]",  "imp_data[97]",  "imp_data[98]",  "imp_data[99]",
          "imp_data[100]", "imp_data[101]", "imp_data[102]", "imp_data[103]", "imp_data[104]",
          "imp_data[105]", "imp_data[106]", "imp_data[107]", "imp_data[108]", "imp_data[109]",
          "imp_data[110]", "imp_data[111]", "imp_data[112]", "imp_data[113]", "imp_data[114]",
          "imp_data[115]", "imp_data[116]", "imp_data[117]", "imp_data[118]", "imp_data[119]",
          "imp_data[120]", "imp_data[121]", "imp_data[122]", "imp_data[123]", "imp_data[124]",
          "imp_data[125]", "imp_data[126]", "imp_data[127]"]
reason = "bits 127:75 of an import beat are reserved and ignored"

# -----------------------------------------------------------------------------
# Scan, stitched after placement
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after synthesis and stitched after global placement; the clock gates' test enable follows scan_en"

