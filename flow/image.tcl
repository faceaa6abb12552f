# Picture of one stage's DEF, for the run records

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*P_*x*_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set options {}
if {[info exists ::env(IMAGE_AREA)]} {
  lappend options -area $::env(IMAGE_AREA)
}
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  lappend options -resolution $::env(IMAGE_RESOLUTION)
}
save_image {*}$options $::env(IMAGE_PNG)
