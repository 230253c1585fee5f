# ============================================================================
# layout_picture.tcl : PNG of a placed or routed DEF
# ============================================================================
# Env: DEF, PNG, RESOLUTION (um per pixel) and optionally BLOCK_LEF for a
# hardened slice. Run headless with QT_QPA_PLATFORM=offscreen.

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64} {
    read_lef $lef_dir/$memory.lef
}
if {[info exists ::env(BLOCK_LEF)]} {
    read_lef $::env(BLOCK_LEF)
}

read_def $::env(DEF)
save_image -resolution $::env(RESOLUTION) $::env(PNG)
exit
