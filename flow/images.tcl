# Layout picture of one DEF (IMAGE_DEF) at 20 pixels a micron (IMAGE_FILE)

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x34.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(IMAGE_DEF)

# The power grid would cover the cells and signal wires, so it stays hidden.
set hidden {}
foreach control {Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $control false]
}
save_image -resolution 0.05 {*}$hidden $::env(IMAGE_FILE)
