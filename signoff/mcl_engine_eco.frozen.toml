# written by eco/eco_targets.py from build/mcl_engine_eco/reports/patch.json (make eco-targets)
# The ECO's frozen table and own targets. The patch adds 853 cells (50 of them registers),
# removes 351 and touches 1463 nets.

[frozen]
start = "$start"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "rq_threshold[0]$_SDFFE_PP0P_", "rq_threshold[1]$_SDFFE_PP1P_", "rq_threshold[2]$_SDFFE_PP0P_",
  "rq_threshold[3]$_SDFFE_PP1P_", "rq_threshold[4]$_SDFFE_PP0P_", "rs_threshold[0]$_SDFFE_PP0P_",
  "rs_threshold[1]$_SDFFE_PP1P_", "rs_threshold[2]$_SDFFE_PP0P_", "rs_threshold[3]$_SDFFE_PP1P_",
  "rs_threshold[4]$_SDFFE_PP0P_", "u_regs.g_high_water[0].level_q[0]$_SDFF_PP0_",
  "u_regs.g_high_water[0].level_q[1]$_SDFF_PP0_", "u_regs.g_high_water[0].level_q[2]$_SDFF_PP0_",
  "u_regs.g_high_water[0].level_q[3]$_SDFF_PP0_", "u_regs.g_high_water[0].level_q[4]$_SDFF_PP0_",
  "u_regs.g_high_water[0].mark[0]$_SDFFE_PP0N_", "u_regs.g_high_water[0].mark[1]$_SDFFE_PP0N_",
  "u_regs.g_high_water[0].mark[2]$_SDFFE_PP0N_", "u_regs.g_high_water[0].mark[3]$_SDFFE_PP0N_",
  "u_regs.g_high_water[0].mark[4]$_SDFFE_PP0N_", "u_regs.g_high_water[1].level_q[0]$_SDFF_PP0_",
  "u_regs.g_high_water[1].level_q[1]$_SDFF_PP0_", "u_regs.g_high_water[1].level_q[2]$_SDFF_PP0_",
  "u_regs.g_high_water[1].level_q[3]$_SDFF_PP0_", "u_regs.g_high_water[1].level_q[4]$_SDFF_PP0_",
  "u_regs.g_high_water[1].mark[0]$_SDFFE_PP0N_", "u_regs.g_high_water[1].mark[1]$_SDFFE_PP0N_",
  "u_regs.g_high_water[1].mark[2]$_SDFFE_PP0N_", "u_regs.g_high_water[1].mark[3]$_SDFFE_PP0N_",
  "u_regs.g_high_water[1].mark[4]$_SDFFE_PP0N_", "u_regs.g_high_water[2].level_q[0]$_SDFF_PP0_",
  "u_regs.g_high_water[2].level_q[1]$_SDFF_PP0_", "u_regs.g_high_water[2].level_q[2]$_SDFF_PP0_",
  "u_regs.g_high_water[2].level_q[3]$_SDFF_PP0_", "u_regs.g_high_water[2].level_q[4]$_SDFF_PP0_",
  "u_regs.g_high_water[2].mark[0]$_SDFFE_PP0N_", "u_regs.g_high_water[2].mark[1]$_SDFFE_PP0N_",
  "u_regs.g_high_water[2].mark[2]$_SDFFE_PP0N_", "u_regs.g_high_water[2].mark[3]$_SDFFE_PP0N_",
  "u_regs.g_high_water[2].mark[4]$_SDFFE_PP0N_", "u_regs.g_high_water[3].level_q[0]$_SDFF_PP0_",
  "u_regs.g_high_water[3].level_q[1]$_SDFF_PP0_", "u_regs.g_high_water[3].level_q[2]$_SDFF_PP0_",
  "u_regs.g_high_water[3].level_q[3]$_SDFF_PP0_", "u_regs.g_high_water[3].level_q[4]$_SDFF_PP0_",
  "u_regs.g_high_water[3].mark[0]$_SDFFE_PP0N_", "u_regs.g_high_water[3].mark[1]$_SDFFE_PP0N_",
  "u_regs.g_high_water[3].mark[2]$_SDFFE_PP0N_", "u_regs.g_high_water[3].mark[3]$_SDFFE_PP0N_",
  "u_regs.g_high_water[3].mark[4]$_SDFFE_PP0N_", "_074295_", "_074299_", "_074303_", "_074304_", "_074307_",
  "_074308_", "_074309_", "_074311_", "_074312_", "_074313_", "_074314_", "_074315_", "_074320_", "_074321_",
  "_074323_", "_074324_", "_074326_", "_074327_", "_074328_", "_074329_", "_074336_", "_074345_", "_074348_",
  "_074349_", "_074350_", "_074351_", "_074352_", "_074353_", "_074354_", "_074355_", "_074356_", "_074357_",
  "_074358_", "_074359_", "_074431_", "_074432_", "_074435_", "_074436_", "_074437_", "_074438_", "_074440_",
  "_074441_", "_074443_", "_074444_", "_074445_", "_074447_", "_074448_", "_074450_", "_074451_", "_074452_",
  "_074453_", "_074464_", "_074470_", "_074472_", "_074473_", "_074474_", "_074475_", "_074476_", "_074479_",
  "_074480_", "_074481_", "_074482_", "_074483_", "_074484_", "_074994_", "_075011_", "_075017_", "_075021_",
  "_075031_", "_075032_", "_075042_", "_075046_", "_075048_", "_075049_", "_075050_", "_075051_", "_075055_",
  "_075056_", "_075059_", "_075060_", "_075063_", "_075064_", "_075065_", "_075066_", "_075067_", "_075083_",
  "_075086_", "_075088_", "_075089_", "_075090_", "_075091_", "_075092_", "_075093_", "_075094_", "_075095_",
  "_075096_", "_075097_", "_075098_", "_075099_", "_075100_", "_075102_", "_075103_", "_075104_", "_075105_",
  "_075106_", "_075107_", "_075108_", "_075109_", "_075244_", "_075270_", "_075271_", "_075281_", "_075282_",
  "_075284_", "_075295_", "_075297_", "_075301_", "_075302_", "_075303_", "_075305_", "_075306_", "_075311_",
  "_075312_", "_075317_", "_075318_", "_075319_", "_075320_", "_075336_", "_075337_", "_075348_", "_075349_",
  "_075350_", "_075352_", "_075353_", "_075354_", "_075355_", "_075358_", "_075359_", "_075360_", "_075361_",
  "_075362_", "_075363_", "_075382_", "_075383_", "_075384_", "_075385_", "_075386_", "_075387_", "_075388_",
  "_075389_", "_075390_", "_075391_", "_075392_", "_075393_", "_075399_", "_075400_", "_075402_", "_075403_",
  "_075404_", "_075405_", "_075406_", "_075407_", "_075408_", "_075409_", "_075410_", "_075411_", "_075412_",
  "_075413_", "_075420_", "_075421_", "_075496_", "_075497_", "_075498_", "_075499_", "_075500_", "_075501_",
  "_075502_", "_075503_", "_075504_", "_075505_", "_075506_", "_075507_", "_075515_", "_075516_", "_075517_",
  "_075518_", "_075519_", "_075520_", "_075521_", "_075522_", "_075523_", "_075524_", "_075525_", "_075526_",
  "_075527_", "_075528_", "_075529_", "_075538_", "_075539_", "_116455_", "_116456_", "_116565_", "_116569_",
  "_116573_", "_116578_", "_116582_", "_116583_", "_116584_", "_116590_", "_116594_", "_116595_", "_116596_",
  "_116601_", "_116605_", "_116609_", "_116613_", "_116617_", "_116641_", "_116654_", "_116655_", "_116657_",
  "_116659_", "_116660_", "_116661_", "_116662_", "_116682_", "_116683_", "_116688_", "_116689_", "_116691_",
  "_116702_", "_116704_", "_116705_", "_116706_", "_116707_", "_119985_", "_119986_", "_119987_", "_119991_",
  "_119993_", "_119996_", "_119997_", "_119998_", "_119999_", "_120042_", "_120043_", "_120052_", "_120053_",
  "_120056_", "_120057_", "_120109_", "_120110_", "_120146_", "_120147_", "_120148_", "_120150_", "_120151_",
  "_120153_", "_120154_", "_120155_", "_120157_", "_120158_", "_120159_", "_120160_", "_120167_", "_120168_",
  "_120170_", "_120171_", "_120240_", "_120245_", "_120246_", "_120247_", "_120248_", "_120249_", "_120365_",
  "_120367_", "_120368_", "_120369_", "_120370_", "_120371_", "_120372_", "_120373_", "_120374_", "_120375_",
  "_120376_", "_120377_", "_120492_", "_120493_", "_120494_", "_120501_", "_120502_", "_120503_", "_120504_",
  "_120505_", "_120615_", "_120616_", "_120617_", "_120618_", "_120619_", "place10577", "place10579", "place10610",
  "place10612", "place10644", "place10645", "place10647", "place10648", "place10649", "place10659", "place10660",
  "place10661", "place10700", "place10702", "place10703", "place10834", "place10835", "place10836", "place10837",
  "place10838", "place10839", "place10868", "place11144", "place11145", "place11146", "place11148", "place11149",
  "place11150", "place11152", "place11153", "place11154", "place11155", "place11156", "place11157", "place11507",
  "place11508", "place11510", "place11512", "place11513", "place11515", "place11516", "place11518", "place11519",
  "place11521", "place11916", "place11917", "place13230", "place14486", "place14625", "place15207", "place15209",
  "place15694"]
reason = "the patch's new registers join the clock tree's leaf nets, and its removed cells drove only logic that the patch replaced"

[[goal]]
figure = "cells_added"
max = 1279

[[goal]]
figure = "cells_removed"
max = 351

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4630
