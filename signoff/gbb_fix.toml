name = "gbb_fix"
include = ["signoff/gbb.limits.toml", "signoff/gbb_power.toml"]
design = "design_fix.json"

[vars]
layout = "build/fix/round_1"
# the final layout is filled; -D final_def=gbb_routed.def names the unfilled routed layout
final_def = "gbb_filled.def"
base = "build/pnr"
# the faster revision's core period
core_period = "7.41"

[files]
synth = "build/fix/synth/gbb_synth.v"
def = "$layout/$final_def"
gds = "$layout/gbb.gds"

[frozen]
# the patch starts from the base's closed database; the start is its unfilled routed DEF, which the closing
# stage writes from that database and sign-off's OpenROAD reads
start = "$base/gbb_routed.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # written by scripts/fix_except.py from the patch's and the rounds' records
  # new registers, each a new sink on an existing leaf of core_clk
  "u_regs.errors[6]$_DFF_PP0_",
  "u_regs.gap_timeout[0]$_DFFE_PP0P_",
  "u_regs.gap_timeout[1]$_DFFE_PP0P_",
  "u_regs.gap_timeout[2]$_DFFE_PP0P_",
  "u_regs.gap_timeout[3]$_DFFE_PP0P_",
  "u_regs.gap_timeout[4]$_DFFE_PP0P_",
  "u_regs.gap_timeout[5]$_DFFE_PP0P_",
  "u_regs.gap_timeout[6]$_DFFE_PP0P_",
  "u_regs.gap_timeout[7]$_DFFE_PP0P_",
  "u_regs.irq_enable[7]$_DFFE_PP0P_",
  "u_regs.wait_count[0]$_DFFE_PP0P_",
  "u_regs.wait_count[1]$_DFFE_PP0P_",
  "u_regs.wait_count[2]$_DFFE_PP0P_",
  "u_regs.wait_count[3]$_DFFE_PP0P_",
  "u_regs.wait_count[4]$_DFFE_PP0P_",
  "u_regs.wait_count[5]$_DFFE_PP0P_",
  "u_regs.wait_count[6]$_DFFE_PP0P_",
  "u_regs.wait_count[7]$_DFFE_PP0P_",
  "u_regs.was_late$_DFF_PP0_",
  # cells of the old read and interrupt cones, dead once the patch has rewired them
  "_043701_",
  "_043707_",
  "_044072_",
  "_044075_",
  "_044076_",
  "_044078_",
  "_044079_",
  "_044083_",
  "_044084_",
  "_044085_",
  "_044097_",
  "_044098_",
  "_044100_",
  "_044102_",
  "_044105_",
  "_044106_",
  "_044107_",
  "_044110_",
  "_044111_",
  "_044113_",
  "_044115_",
  "_044116_",
  "_044118_",
  "_044124_",
  "_044125_",
  "_044126_",
  "_044127_",
  "_044128_",
  "_044131_",
  "_044133_",
  "_044134_",
  "_044140_",
  "_044141_",
  "_044142_",
  "_044144_",
  "_044145_",
  "_044146_",
  "_044150_",
  "_044153_",
  "_044154_",
  "_044155_",
  "_044156_",
  "_044157_",
  "_044158_",
  "_044159_",
  "_044306_",
  "_044307_",
  "_044308_",
  "_044309_",
  "_044310_",
  "_044311_",
  "_044312_",
  "_044313_",
  "_044314_",
  "_044315_",
  "_044316_",
  "_044317_",
  "_044318_",
  "_044319_",
  "_044320_",
  "_044322_",
  "_044323_",
  "_044324_",
  "_044325_",
  "_044327_",
  "_044328_",
  "_044329_",
  "_044330_",
  "_044332_",
  "_044333_",
  "_044334_",
  "_044335_",
  "_044336_",
  "_044337_",
  "_044356_",
  "_044357_",
  "_044359_",
  "_044360_",
  "_044361_",
  "_044363_",
  "_044364_",
  "_044365_",
  "_044366_",
  "_044367_",
  "_044368_",
  "_044369_",
  "_044370_",
  "_044371_",
  "_044373_",
  "_044374_",
  "_044375_",
  "_044376_",
  "_044378_",
  "_044379_",
  "_044380_",
  "_044381_",
  "_044382_",
  "_044383_",
  "_044384_",
  "_044385_",
  "_044386_",
  "_044387_",
  "_044388_",
  "_044389_",
  "_044390_",
  "_044391_",
  "_044392_",
  "_044393_",
  "_044394_",
  "_044395_",
  "_044396_",
  "_044397_",
  "_044398_",
  "_044399_",
  "_044400_",
  "_044401_",
  "_044402_",
  "_044403_",
  "_044461_",
  "_044462_",
  "_044463_",
  "_044464_",
  "_044465_",
  "_044466_",
  "_083644_",
  "_083645_",
  "_083646_",
  "_083647_",
  "_083648_",
  "rebuffer13177",
  "rebuffer13178",
  "rebuffer14766",
  "rebuffer3901",
  "rebuffer5599",
  "rebuffer5607",
  "rebuffer8372",
  "rebuffer8400",
  "rebuffer8694",
  "rebuffer8695",
  "rebuffer8696",
  "rebuffer8697",
  "rebuffer8698",
  "rebuffer8814",
  "rebuffer8857",
  "rebuffer8858",
  "rebuffer8876",
  "rebuffer8993",
  # base cells that a timing round moved or removed to fit its resized and added cells
  "rebuffer13316",  # round 1, moved
  "rebuffer7320",  # round 1, moved
  "u_port.xfer_addr[5]$_DFFE_PP_",  # round 1, moved
  # end of the written list
]
reason = "the patch adds the gap wait timeout to the register block of the closed base, so the logic changes; ports, pins, outline, clock tree and placement stay, except the new registers, which join existing leaves of core_clk as new sinks, the cells of the old read and interrupt cones that the patch leaves dead, and the base cells that a timing round moved"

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
to = ["u_core_reset.meta", "u_core_reset.released", "u_core_reset_port.meta", "u_core_reset_port.released"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_port_reset.meta", "u_port_reset.released", "u_port_reset_core.meta", "u_port_reset_core.released"]
modes = ["func"]
reason = "the port reset is asserted asynchronously and released through a two-flop synchronizer in each domain"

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

# the revision's clock, 135.04 MHz as the ECO revision
[[goal]]
figure = "period_ns"
max = 7.41
