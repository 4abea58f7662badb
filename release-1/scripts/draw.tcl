# Layout picture from a DEF

set kit $::env(KIT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $::env(MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(DEF)

# draw cells and macros without the supply grid, the whole die or an area
set area {}
if {[info exists ::env(AREA)]} {
  set area [list -area $::env(AREA)]
}
set hidden {}
if {[info exists ::env(HIDDEN_LAYERS)]} {
  foreach layer $::env(HIDDEN_LAYERS) {
    lappend hidden -display_option [list Layers/$layer false]
  }
}
save_image -resolution $::env(RESOLUTION) {*}$area {*}$hidden -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Misc/Instances/Names false} $::env(IMAGE)
