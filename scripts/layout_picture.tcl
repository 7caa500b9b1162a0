# ============================================================================
# layout_picture.tcl
# Small PNG picture of a placed or routed level
# ============================================================================
# Environment: DEF (the layout), PNG (the picture), LEFS (partition abstracts,
# space separated, may be empty), RESOLUTION (um a pixel), NETS (all, or
# clock for the clock nets alone, so that the tree shows over the
# partitions).

# Libraries
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach library {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a
                 asap7sc7p5t_28_SL_1x_220121a fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/$library.lef
}
foreach abstract [split [string trim $::env(LEFS)]] {
  read_lef $abstract
}
read_def $::env(DEF)

# Picture
# The supply straps hide the cells at this size, so they are left out.
set signal_nets [expr {$::env(NETS) eq "clock" ? "false" : "true"}]
save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $signal_nets] \
  -display_option {Nets/Clock true} \
  $::env(PNG)
