name = "gbb_fast"
include = ["signoff/gbb.limits.toml", "signoff/gbb_power.toml"]
design = "design_fast.json"

[vars]
layout = "build/eco_fast/round_3"
# the final layout is filled; -D final_def=gbb_routed.def names the unfilled routed layout
final_def = "gbb_filled.def"
base = "build/pnr"
# the speed grade's core period, 143.27 MHz for 35 cycles a sample, and its bound on crossings
core_period = "6.98"
crossing_bound = "6.98"
# the frozen start, the base's unfilled routed DEF, which the closing stage writes from the base's closed
# database (sign-off's OpenROAD can't read the router's database schema); -D frozen_start=... names another start
frozen_start = "build/pnr/gbb_routed.def"

[files]
synth = "build/synth/gbb_synth.v"
def = "$layout/$final_def"
gds = "$layout/gbb.gds"

[frozen]
# the ECO rounds start from the base's closed database, which round 0 copies; its routed DEF is the same layout
start = "$frozen_start"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the speed grade's ECO rounds may only resize, buffer and move cells of the closed base layout; ports are kept as well, because chip integration reuses the base revision's abstract"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/gbb_func.sdc"]
vars = { CORE_PERIOD = "$core_period", CROSSING_BOUND = "$crossing_bound" }

[[mode]]
name = "shift"
sdc = ["constraints/gbb_shift.sdc"]
vars = { CROSSING_BOUND = "$crossing_bound" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# crossings between core_clk and port_clk, and the two resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.released", "u_core_reset_port.meta"]
modes = ["func"]
reason = "the core reset is asserted at once in the core domain and released through a two-flop synchronizer there; its copy in the port domain is a two-flop synchronizer of port_clk, which the raw reset enters at the first stage"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_port_reset.meta", "u_port_reset.released", "u_port_reset_core.meta"]
modes = ["func"]
reason = "the port reset is asserted at once in the port domain and released through a two-flop synchronizer there; its copy in the core domain is a two-flop synchronizer of core_clk, which the raw reset enters at the first stage"

[[crossing]]
scheme = "synchroniser"
from = ["u_port.xfer_req", "u_regs.xfer_ack"]
reason = "request and acknowledge of the four-phase register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_port.xfer_addr", "u_port.xfer_wdata", "u_port.xfer_we"]
reason = "held stable by the port side from the request until the acknowledge returns; the core samples them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xfer_rdata"]
to = ["u_port.reg_rdata"]
reason = "held by the core side from its acknowledge until the request falls; the port side takes it only after its synchronized acknowledge"

# each mend of the RTL repair reverted in turn; the repair bench must fail on the reverted item
[[fault]]
name = "repair_flush_number"
patch = "tests/faults/repair/flush_number.patch"
command = "make repair-directed REPAIR_REVISION=fast REPAIR_PLUSARGS=+test=flush_number"
says = "NEXT_SEQ 43 expected 44"

[[fault]]
name = "repair_flush_release"
patch = "tests/faults/repair/flush_release.patch"
command = "make repair-directed REPAIR_REVISION=fast REPAIR_PLUSARGS=+test=flush_release"
says = "STATUS.EXTRAP_BUSY 1 expected 0 after FLUSH with HOLD_REQ 0"

[[fault]]
name = "repair_hold_end"
patch = "tests/faults/repair/hold_end.patch"
command = "make repair-directed REPAIR_REVISION=fast REPAIR_PLUSARGS=+test=hold_end"
says = "STATUS.GAP_WAIT 0 expected 1 under the hold"

[[fault]]
name = "repair_window_channels"
patch = "tests/faults/repair/window_channels.patch"
command = "make repair-directed REPAIR_REVISION=fast REPAIR_PLUSARGS=+test=channels_hold"
says = "window A wrote 24 dump records expected 36"

[[fault]]
name = "repair_dump_read"
patch = "tests/faults/repair/dump_read.patch"
command = "make repair-directed REPAIR_REVISION=fast REPAIR_PLUSARGS=+test=dump_read"
says = "ERRORS 00 expected 08 after DUMP_READ 3"

[[fault]]
name = "repair_dump_read_wrap"
patch = "tests/faults/repair/dump_read_wrap.patch"
command = "make repair-directed REPAIR_REVISION=fast REPAIR_PLUSARGS=+test=dump_read_wrap"
says = "ERRORS 00 expected 08 after DUMP_READ 4 with R 170 and W 3"

[[fault]]
name = "repair_full_ring_overrun"
patch = "tests/faults/repair/full_ring_overrun.patch"
command = "make repair-directed REPAIR_REVISION=fast REPAIR_PLUSARGS=+test=full_ring"
says = "ERRORS 00 expected 01 after a window of"

[[fault]]
name = "repair_stop_sample"
patch = "tests/faults/repair/stop_sample.patch"
command = "make repair-directed REPAIR_REVISION=fast REPAIR_PLUSARGS=+test=stop_sample"
says = "samples 26 expected 25"

# the speed grade's clock, 143.27 MHz
[[goal]]
figure = "period_ns"
max = 6.98

# port-level tests of the flush cycle, the hold at a window's end, the channel count of a window, the
# DUMP_READ accept rule, the full-ring drop and a stop that meets a window sample
[[extra_bench]]
top = "gbb_repair_tb"
files = ["tb/gbb_model_pkg.sv", "tests/repair/gbb_repair_tb.sv"]
plusargs = [
  "+test=flush_number", "+test=flush_release", "+test=flush_release_end", "+test=hold_end",
  "+test=channels_hold", "+test=dump_read", "+test=dump_read_wrap", "+test=full_ring",
  "+test=stop_sample +k=1", "+test=stop_sample +k=14", "+test=stop_sample +k=25",
]
