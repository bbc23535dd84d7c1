name = "gbb_compact"
include = ["signoff/gbb_compact.limits.toml", "signoff/gbb_compact_power.toml"]
design = "design_compact.json"

[vars]
layout = "build/compact"
# the final layout is filled; -D final_def=gbb_routed.def names the unfilled routed layout
final_def = "gbb_filled.def"

[files]
synth = "build/compact/synth/gbb_synth.v"
def = "$layout/$final_def"
gds = "$layout/gbb.gds"

# the snapshot pair; its simulation view gives an unknown (inverted) word through the cycle after a read,
# so that a read register loading one cycle early fails the bench
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = "rtl/compact/sim/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/gbb_compact_func.sdc"]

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

# directed tests of the derivative's capture writes against replay (write buffer, segment and group starts);
# sign-off runs them under coverage and mutants
[[extra_bench]]
top = "gbb_compact_tb"
files = ["tb/gbb_model_pkg.sv", "tests/compact/gbb_compact_tb.sv"]
plusargs = ["+test=end_short +sample_cycles=33", "+test=end_long +sample_cycles=33", "+test=switch_even +sample_cycles=33", "+test=switch_odd +sample_cycles=33", "+test=segment7 +sample_cycles=33", "+test=restart +sample_cycles=33", "+test=single_sample +sample_cycles=33"]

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

# planted faults of the two-cycle snapshot read; each must fail the bench (Design review, derivative rows)
[[fault]]
patch = "tests/faults/compact/early_load.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/compact/early_load_data.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/compact/write_after_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/compact/write_before_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/compact/reread_segment_start.patch"
fails = "bench"

# a window start that leaves the window number as it was (the first window after an arm is still numbered
# right, so only a bench that captures two windows on one arm sees it)
[[fault]]
patch = "tests/faults/compact/next_seq_hold.patch"
fails = "bench"

# sign-off runs the directed testbench only under coverage and mutants, where a failing run is an error
# rather than a failed item, so this fault is judged by the project's own run of it
[[fault]]
patch = "tests/faults/compact/one_word_buffer.patch"
command = "make compact-directed"
says = "directed run"

# each mend of the RTL repair reverted in turn; the repair bench must fail on the reverted item
[[fault]]
name = "repair_flush_number"
patch = "tests/faults/repair/compact/flush_number.patch"
command = "make repair-directed REPAIR_REVISION=compact REPAIR_PLUSARGS=+test=flush_number"
says = "NEXT_SEQ 43 expected 44"

[[fault]]
name = "repair_flush_release"
patch = "tests/faults/repair/flush_release.patch"
command = "make repair-directed REPAIR_REVISION=compact REPAIR_PLUSARGS=+test=flush_release"
says = "STATUS.EXTRAP_BUSY 1 expected 0 after FLUSH with HOLD_REQ 0"

[[fault]]
name = "repair_hold_end"
patch = "tests/faults/repair/hold_end.patch"
command = "make repair-directed REPAIR_REVISION=compact REPAIR_PLUSARGS=+test=hold_end"
says = "STATUS.GAP_WAIT 0 expected 1 under the hold"

[[fault]]
name = "repair_window_channels"
patch = "tests/faults/repair/window_channels.patch"
command = "make repair-directed REPAIR_REVISION=compact REPAIR_PLUSARGS=+test=channels_hold"
says = "window A wrote 24 dump records expected 36"

[[fault]]
name = "repair_dump_read"
patch = "tests/faults/repair/dump_read.patch"
command = "make repair-directed REPAIR_REVISION=compact REPAIR_PLUSARGS=+test=dump_read"
says = "ERRORS 00 expected 08 after DUMP_READ 3"

[[fault]]
name = "repair_dump_read_wrap"
patch = "tests/faults/repair/dump_read_wrap.patch"
command = "make repair-directed REPAIR_REVISION=compact REPAIR_PLUSARGS=+test=dump_read_wrap"
says = "ERRORS 00 expected 08 after DUMP_READ 4 with R 170 and W 3"

[[fault]]
name = "repair_full_ring_overrun"
patch = "tests/faults/repair/compact/full_ring_overrun.patch"
command = "make repair-directed REPAIR_REVISION=compact REPAIR_PLUSARGS=+test=full_ring"
says = "ERRORS 00 expected 01 after a window of"

[[fault]]
name = "repair_stop_sample"
patch = "tests/faults/repair/compact/stop_sample.patch"
command = "make repair-directed REPAIR_REVISION=compact REPAIR_PLUSARGS=+test=stop_sample"
says = "samples 26 expected 25"
