name = "gbb_capture_fix"
include = ["signoff/gbb.limits.toml", "signoff/gbb_power.toml"]
design = "design_capture_fix.json"

[vars]
layout = "build/capture_fix"
# the final layout is filled; -D final_def=gbb_routed.def names the unfilled routed layout
final_def = "gbb_filled.def"
# gbb_fix, whose outline and pins the stepping keeps
start = "build/fix"
# the faster revision's core period
core_period = "7.41"

[files]
synth = "build/capture_fix/synth/gbb_synth.v"
def = "$layout/$final_def"
gds = "$layout/gbb.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/gbb_func.sdc"]
vars = { CORE_PERIOD = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/gbb_shift.sdc"]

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

# the directed testbench of the derivative, whose ports are the same, with the stepping's ID
[[extra_bench]]
top = "gbb_compact_tb"
files = ["build/capture_fix/src/tb/gbb_model_pkg.sv", "build/capture_fix/src/tests/compact/gbb_compact_tb.sv"]
plusargs = ["+test=end_short +sample_cycles=33", "+test=end_long +sample_cycles=33", "+test=switch_even +sample_cycles=33", "+test=switch_odd +sample_cycles=33", "+test=segment7 +sample_cycles=33", "+test=restart +sample_cycles=33", "+test=single_sample +sample_cycles=33"]

# a stop written over the register port at every core-cycle offset of one sample period, for a stop on
# sample 0, on a sample opening a ring word, inside one and closing one, in keep and drop mode, at a full
# ring and with FLUSH in the same write
[[extra_bench]]
top = "capture_stop_tb"
files = ["build/capture_fix/src/tb/gbb_model_pkg.sv", "tests/capture_fix/capture_stop_tb.sv"]
plusargs = [
  "+test=keep +k=0", "+test=keep +k=7", "+test=keep +k=15", "+test=keep +k=16",
  "+test=drop +k=0", "+test=drop +k=7", "+test=drop +k=15", "+test=drop +k=16",
  "+test=full +k=16", "+test=flush_hold +k=7", "+test=flush_free +k=7",
]

# the capture term reverted with ID left at stepping 0x03; the locked bench passes with it, so the
# directed bench is the test that must fail with it
[[fault]]
name = "stop_term_revert"
patch = "tests/faults/capture_fix/stop_term_revert.patch"
command = "make capfix-directed"
says = "keep k=16 offset 0: samples 17 expected 16"

# port-level tests of the flush cycle, the hold at a window's end, the channel count of a window, the
# DUMP_READ accept rule, the full-ring drop and a stop that meets a window sample
[[extra_bench]]
top = "gbb_repair_tb"
files = ["build/capture_fix/src/tb/gbb_model_pkg.sv", "tests/repair/gbb_repair_tb.sv"]
plusargs = [
  "+test=flush_number", "+test=flush_release", "+test=flush_release_end", "+test=hold_end",
  "+test=channels_hold", "+test=dump_read", "+test=dump_read_wrap", "+test=full_ring",
  "+test=stop_sample +k=1", "+test=stop_sample +k=14", "+test=stop_sample +k=25",
]

# each mend of the RTL repair reverted in turn; the repair bench must fail on the reverted item
[[fault]]
name = "repair_flush_number"
patch = "tests/faults/repair/flush_number.patch"
command = "make repair-directed REPAIR_REVISION=capfix REPAIR_PLUSARGS=+test=flush_number"
says = "NEXT_SEQ 43 expected 44"

[[fault]]
name = "repair_flush_release"
patch = "tests/faults/repair/flush_release.patch"
command = "make repair-directed REPAIR_REVISION=capfix REPAIR_PLUSARGS=+test=flush_release"
says = "STATUS.EXTRAP_BUSY 1 expected 0 after FLUSH with HOLD_REQ 0"

[[fault]]
name = "repair_hold_end"
patch = "tests/faults/repair/hold_end.patch"
command = "make repair-directed REPAIR_REVISION=capfix REPAIR_PLUSARGS=+test=hold_end"
says = "STATUS.GAP_WAIT 0 expected 1 under the hold"

[[fault]]
name = "repair_window_channels"
patch = "tests/faults/repair/window_channels.patch"
command = "make repair-directed REPAIR_REVISION=capfix REPAIR_PLUSARGS=+test=channels_hold"
says = "window A wrote 24 dump records expected 36"

[[fault]]
name = "repair_dump_read"
patch = "tests/faults/repair/dump_read.patch"
command = "make repair-directed REPAIR_REVISION=capfix REPAIR_PLUSARGS=+test=dump_read"
says = "ERRORS 00 expected 08 after DUMP_READ 3"

[[fault]]
name = "repair_dump_read_wrap"
patch = "tests/faults/repair/dump_read_wrap.patch"
command = "make repair-directed REPAIR_REVISION=capfix REPAIR_PLUSARGS=+test=dump_read_wrap"
says = "ERRORS 00 expected 08 after DUMP_READ 4 with R 170 and W 3"

[[fault]]
name = "repair_full_ring_overrun"
patch = "tests/faults/repair/full_ring_overrun.patch"
command = "make repair-directed REPAIR_REVISION=capfix REPAIR_PLUSARGS=+test=full_ring"
says = "ERRORS 00 expected 01 after a window of"

[[fault]]
name = "repair_stop_sample"
patch = "tests/faults/repair/stop_sample.patch"
command = "make repair-directed REPAIR_REVISION=capfix REPAIR_PLUSARGS=+test=stop_sample"
says = "samples 26 expected 25"

# the revision's clock, 135.04 MHz as gbb_fix
[[goal]]
figure = "period_ns"
max = 7.41

[frozen]
# the stepping is a new layout on gbb_fix's floorplan and pins, so only the outline and the pins are held
# against gbb_fix's unfilled routed DEF
start = "$start/gbb_routed.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new set of base layers on gbb_fix's floorplan: the standard cells, the clock tree and the routing differ, while the die, the pin shapes, edges and order stay, so that the chip's floorplan takes it unchanged"
