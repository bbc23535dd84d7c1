# Outside the build: the ECO of this stepping up to release 1.7, which ran last at commit 74da299, where it was
# included from the Makefile. The stepping is now a new layout (mk/steppings.mk).
# written by scripts/fix_except.py from the patch's and the rounds' records; make fix-except renews it

[frozen]
# the patch starts from the base's closed database; the start is its unfilled routed DEF, which the closing
# stage writes from that database and sign-off's OpenROAD reads
start = "$base/gbb_routed.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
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
  # new leaf buffers of core_clk, where no leaf within 300 um had room under the fanout limit of 8
  "fix_clkbuf_0",
  "fix_clkbuf_1",
  "fix_clkbuf_2",
  # spare flops: the clock tree item counts every added flop, though their clock pins are tied low
  "spare_00_sdfrbpq_1_0",
  "spare_01_sdfrbpq_1_0",
  "spare_02_sdfrbpq_1_0",
  "spare_03_sdfrbpq_1_0",
  "spare_04_sdfrbpq_1_0",
  "spare_05_sdfrbpq_1_0",
  "spare_06_sdfrbpq_1_0",
  "spare_07_sdfrbpq_1_0",
  "spare_08_sdfrbpq_1_0",
  "spare_09_sdfrbpq_1_0",
  "spare_10_sdfrbpq_1_0",
  "spare_11_sdfrbpq_1_0",
  "spare_12_sdfrbpq_1_0",
  "spare_13_sdfrbpq_1_0",
  "spare_14_sdfrbpq_1_0",
  "spare_15_sdfrbpq_1_0",
  "spare_16_sdfrbpq_1_0",
  "spare_17_sdfrbpq_1_0",
  "spare_18_sdfrbpq_1_0",
  "spare_19_sdfrbpq_1_0",
  "spare_20_sdfrbpq_1_0",
  "spare_21_sdfrbpq_1_0",
  "spare_22_sdfrbpq_1_0",
  "spare_23_sdfrbpq_1_0",
  "spare_24_sdfrbpq_1_0",
  "spare_25_sdfrbpq_1_0",
  "spare_26_sdfrbpq_1_0",
  "spare_27_sdfrbpq_1_0",
  "spare_28_sdfrbpq_1_0",
  "spare_30_sdfrbpq_1_0",
  "spare_31_sdfrbpq_1_0",
  "spare_32_sdfrbpq_1_0",
  "spare_33_sdfrbpq_1_0",
  "spare_34_sdfrbpq_1_0",
  "spare_35_sdfrbpq_1_0",
  "spare_36_sdfrbpq_1_0",
  "spare_37_sdfrbpq_1_0",
  "spare_38_sdfrbpq_1_0",
  "spare_39_sdfrbpq_1_0",
  "spare_40_sdfrbpq_1_0",
  "spare_41_sdfrbpq_1_0",
  "spare_42_sdfrbpq_1_0",
  "spare_43_sdfrbpq_1_0",
  "spare_44_sdfrbpq_1_0",
  "spare_45_sdfrbpq_1_0",
  "spare_46_sdfrbpq_1_0",
  "spare_47_sdfrbpq_1_0",
  "spare_48_sdfrbpq_1_0",
  "spare_49_sdfrbpq_1_0",
  "spare_50_sdfrbpq_1_0",
  "spare_51_sdfrbpq_1_0",
  "spare_56_sdfrbpq_1_0",
  "spare_57_sdfrbpq_1_0",
  "spare_58_sdfrbpq_1_0",
  "spare_59_sdfrbpq_1_0",
  "spare_60_sdfrbpq_1_0",
  "spare_61_sdfrbpq_1_0",
  "spare_62_sdfrbpq_1_0",
  "spare_63_sdfrbpq_1_0",
  "spare_64_sdfrbpq_1_0",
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
  "rebuffer7320",  # round 1, moved
  "u_port.xfer_addr[0]$_DFFE_PP_",  # round 1, moved
  "u_port.xfer_addr[10]$_DFFE_PP_",  # round 1, moved
  "u_port.xfer_addr[5]$_DFFE_PP_",  # round 1, moved
]
reason = "the patch adds the gap wait timeout to the register block of the closed base, so the logic changes; ports, pins, outline, clock tree and placement stay, except the new registers, which are new sinks of core_clk, the new leaf buffers where every leaf near the register block is full and a far leaf breaks the clock slew limit, the spare flops, which join no clock net but count as added flops, the cells of the old read and interrupt cones that the patch leaves dead, and the base cells that a timing round moved"
