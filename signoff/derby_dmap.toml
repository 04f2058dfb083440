# =============================================================================
# derby_dmap.toml : sign-off configuration of the block
# =============================================================================

include  = ["signoff/derby_dmap.limits.toml", "signoff/derby_dmap.power.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
# The kit's cell Liberty, as the flow times it. Left to itself sign-off takes
# the platform's older copy, whose pin capacitance ranges are single values.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# -----------------------------------------------------------------------------
# Ports beyond the locked budgets
# -----------------------------------------------------------------------------
# The block's own output budgets, as for the frequency words
[[timing.port]]
name      = "ref_slot*"
modes     = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name      = "dfr_ready"
modes     = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name   = "clk_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "rst_*"
driver = "sg13g2_buf_2"

# The tester takes half of each period of the chain's clock. In func, chain 7
# runs on clk_reg and gets 10 ns, above the core chains' bound.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 4.3475]
output_ns = [0.0, 4.3475]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name   = "test_mode"
driver = "sg13g2_buf_2"

# Functional ports keep their functional delays while the chains shift.
[[timing.port]]
name      = "dfr_*"
modes     = ["shift"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "ref_*"
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "fw_*"
modes     = ["shift"]
output_ns = [0.0, 4.3]
load_ff   = 20

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The platform carries a copy of this macro too, and sign-off would take its
# Liberty. The kit's files are named so that both SRAMs come from the kit.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "every flop is replaced by its scan flop after synthesis and the chains are stitched after placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["dfr_data[16]", "dfr_data[17]", "dfr_data[18]", "dfr_data[19]", "dfr_data[20]", "dfr_data[21]",
          "dfr_data[22]", "dfr_data[23]", "dfr_data[24]", "dfr_data[25]", "dfr_data[26]", "dfr_data[27]",
          "dfr_data[28]", "dfr_data[29]", "dfr_data[30]", "dfr_data[31]", "dfr_data[32]", "dfr_data[33]",
          "dfr_data[34]", "dfr_data[35]", "dfr_data[36]", "dfr_data[37]", "dfr_data[38]", "dfr_data[39]",
          "dfr_data[40]", "dfr_data[41]", "dfr_data[42]", "dfr_data[43]", "dfr_data[44]", "dfr_data[45]",
          "dfr_data[46]", "dfr_data[47]", "dfr_data[48]", "dfr_data[49]", "dfr_data[50]", "dfr_data[51]",
          "dfr_data[52]", "dfr_data[53]", "dfr_data[54]", "dfr_data[55]", "dfr_data[56]", "dfr_data[57]",
          "dfr_data[58]", "dfr_data[59]"]
reason = "bits 59 to 16 of the deframer record are ignored by the interface specification's record layout"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous reset ports, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request_level"]
reason = "request level from the register port into the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.acknowledge_level"]
reason = "acknowledge level from the core back to the register port"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.core_running"]
reason = "core reset status into the register port domain"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.request_write", "u_bridge.request_address", "u_bridge.request_data"]
reason = "request words held while the request level is high and sampled after its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.response_error", "u_bridge.response_data"]
reason = "response words held while the acknowledge level is high and sampled after its synchronizer"
