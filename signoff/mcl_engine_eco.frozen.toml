# written by eco/eco_targets.py from build/mcl_engine_eco/reports/patch.json (make eco-targets)
# The ECO's frozen table and own targets. The patch adds 407 cells (50 of them registers),
# removes 12 and touches 541 nets.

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
  "u_regs.g_high_water[3].mark[4]$_SDFFE_PP0N_", "_074285_", "_074287_", "_074290_", "_074291_", "_074982_",
  "_074983_", "_074984_", "_074985_", "_074988_", "_116455_", "_116456_", "place13230"]
reason = "the patch's new registers join the clock tree's leaf nets, and its removed cells drove only logic that the patch replaced"

[[goal]]
figure = "cells_added"
max = 610

[[goal]]
figure = "cells_removed"
max = 12

[[goal]]
figure = "cells_resized"
max = 105

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1894
