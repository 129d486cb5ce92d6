set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog [file dirname [info script]]/slvt_heavy.v
link_design slvt_heavy
initialize_floorplan -die_area {0 0 15 10} -core_area {1.08 1.08 13.92 8.92} -site asap7sc7p5t
write_db $::env(CASE_ODB)
