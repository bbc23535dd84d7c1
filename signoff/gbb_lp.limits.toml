kind = "block"
kit = "ihp-sg13g2"

# planned size 32,000 logic cells, twice that as the ceiling; trial synthesis at four lanes,
# the count nearest the plan, gave about 48,000, which stays under it
cells = 64000

[limits]
# the specification's 3% per rail runs from the chip's supply to the cells, so the block keeps half
ir_drop_pct = 1.5

[timing]
# longest bound on a crossing or an asynchronous input: one core period after the ECO
max_delay_ns = 7.41

# functional clocks: 135.04 MHz core (33 cycles a sample), 50 MHz register port
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.41
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "port_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets, as fractions of the period
# front end: 3.0 ns of 7.41 ns
[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_pct = [0.0, 40.49]
driver = "sg13g2_buf_2"
load_ff = 20

# gap link: 3.6 ns of 7.41 ns, in and out
[[timing.port]]
name = ["gap_*"]
modes = ["func"]
input_pct = [0.0, 48.59]
output_pct = [0.0, 48.59]
driver = "sg13g2_buf_2"
load_ff = 20

# interrupt and epoch: 3.6 ns of 7.41 ns
[[timing.port]]
name = ["irq", "epoch"]
modes = ["func"]
output_pct = [0.0, 48.59]
driver = "sg13g2_buf_2"
load_ff = 20

# register port: 9 ns of 20 ns, in and out
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_2"
load_ff = 20

# scan data in shift: 16 ns of 40 ns
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20

# every other port, clocks and resets among them
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# replay throughput: cycles per replayed millisecond of one lane group, 1,023 plus 3% overhead
[[goal]]
figure = "bench_ms_cycles"
max = 1054

# outline of the base and of every drop-in stepping: die 2,297.28 x 1,542.24 um
[[goal]]
figure = "die_area_um2"
max = 3543000

# power at the typical corner on the testbench's workload: 20% below the 32.25 mW of gbb_metal (run metal-2)
[[goal]]
figure = "power_mw"
max = 25.8
