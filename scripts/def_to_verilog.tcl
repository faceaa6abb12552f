# Netlist of a placed DEF, for the equivalence check of the CI flow
# The layout is built on the platform's technology and cell views, whose via rules the DEF names.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  set lef $platform/lef/$master.lef
  if {![file exists $lef]} {
    set lef $kit/sg13g2_sram/lef/$master.lef
  }
  read_lef $lef
}
read_def $::env(DEF_FILE)
write_verilog $::env(VERILOG_FILE)
