set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CASE_DEF)
write_db $::env(CASE_DB)
