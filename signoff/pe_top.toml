# ----------------------------------------------------------------------
# pe_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------

include  = ["signoff/pe_top.limits.toml", "signoff/pe_top.bumps.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/pe_top/1_synth.v"
def   = "build/pe_top/6_final.def"
gds   = "build/pe_top/6_final.gds"

# ----------------------------------------------------------------------
# Memories and the hardened slice
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "pe_slice"
lef  = "build/pe_slice/pe_slice.lef"
gds  = "build/pe_slice/6_final.gds"
lib  = { slow = "build/pe_slice/pe_slice_SS.lib", typical = "build/pe_slice/pe_slice_TT.lib", fast = "build/pe_slice/pe_slice_FF.lib" }

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pe_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pe_top.shift.sdc"]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

# Clocks, resets and scan
[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "mgmt_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "*rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "scan_in*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = "scan_out*"
load_ff = 10

[[timing.port]]
name    = "mac*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name    = "host*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name    = "reg_*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan shift
# The specification's port budgets are for the functional mode; in scan
# shift every port keeps at least the MAC side's 250 ps outside.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# The workload's activity is taken over its rate phases on four
# channels (64-, 65-, 69- and 127-byte frames on every port both ways),
# from 4,700 to 5,300 ns, the busiest part of the run. Most of the rest
# is register writes. Over the whole run the sign-off process grew from 8
# to 32 GB while the workload ran on the final netlist (run
# signoff-top-3).
#
# The grid is fed at the bumps, as the chip will feed it, and not over
# the whole length of its M9 straps. The feed points are the grid
# script's own, and stand in signoff/pe_top.bumps.toml as its sources.
[power]
from_ns = 4700
to_ns   = 5300

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# ----------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["host0_tx_tkeep[0]", "host1_tx_tkeep[0]", "host2_tx_tkeep[0]", "host3_tx_tkeep[0]",
          "host4_tx_tkeep[0]", "host5_tx_tkeep[0]", "host6_tx_tkeep[0]", "host7_tx_tkeep[0]"]
reason = "tkeep holds 1 to 16 contiguous ones from bit 0 (the interface specification, section 2.1), so bit 0 is always set and the top has no need to read it"

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

# The register bridge joins mgmt_clk and clk by a level handshake: the
# request level and the core side's ready each enter a two-flop
# synchroniser of the other clock, and the answer level, a register of
# the core side, enters one of mgmt_clk. The request stays held in
# mgmt_clk while its level is high, and the answer in clk while the
# answer level is high, so each side reads the other's held registers
# only after its own synchroniser has seen the level. The management
# side's running state, a register that its reset clears, enters a
# synchroniser of clk that clears the core side.
[[crossing]]
scheme = "other"
from   = ["scan_in", "u_reg_bridge.sample_req"]
to     = ["u_slice_*.scan_in", "scan_out"]
reason = "scan paths: the scan inputs reach the slices' chains, and the last flop of a chain reaches scan_out, only in shift mode, where scan_en moves every chain on one clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.request_level", "u_reg_bridge.core_ready_held", "u_reg_bridge.answer_level",
          "u_reg_bridge.mgmt_up"]
reason = "the register bridge's request level, core-side ready, answer level and management-side running state, each into a two-flop synchroniser of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.held_we", "u_reg_bridge.held_address", "u_reg_bridge.held_wdata",
          "u_reg_bridge.answer_err", "u_reg_bridge.answer_rdata"]
reason = "the bridge's held request and held answer, read on the other side only after its synchroniser of the request or answer level"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "mgmt_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each into its own reset synchroniser"
