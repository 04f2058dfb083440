# Derby-DMAP sign-off limits, from the specification's targets
kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                  # twice the planned 31,000 instances

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer        = "Metal5"    # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

[timing]
max_slew_ns = 1.2              # core nets; clock nets are held to 0.5 ns by the project's own check

# Clocks by mode
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 8.695         # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 20.0          # 50 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0          # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.26]

# Port budgets in functional mode
[[timing.port]]
name     = "dfr_*"
modes    = ["func"]
input_ns = [0.0, 3.9]          # deframer link
driver   = "sg13g2_buf_2"
load_ff  = 20

[[timing.port]]
name     = "ref_*"
modes    = ["func"]
input_ns = [0.0, 3.5]          # reference phase
driver   = "sg13g2_buf_2"
load_ff  = 20

[[timing.port]]
name      = "fw_*"
modes     = ["func"]
output_ns = [0.0, 4.3]         # frequency words
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 8.0]         # register port, on clk_reg
output_ns = [0.0, 8.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# Throughput and latency, from the testbench's sustained workload
[[goal]]
figure = "bench_update_interval_cycles"
max    = 16                    # longest gap between two frequency words of one client

[[goal]]
figure = "bench_slot_to_fw_cycles"
max    = 8                     # update slot to frequency word at the output register

# Outline fixed at RTL freeze: die 2401.44 x 1723.68 um, from 54% starting
# utilization on a 1.4:1 rectangle
[[goal]]
figure = "die_area_um2"
max    = 4139320
