# Layout picture

set kit $::env(PLATFORM_DIR)/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/fakeram_256x64.lef
read_lef $kit/fakeregfile_128x64.lef
foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -width 1600 $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
