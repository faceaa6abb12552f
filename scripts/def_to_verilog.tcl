# Netlist of a placed DEF, for the equivalence check of the CI flow
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
write_verilog $::env(VERILOG_FILE)
