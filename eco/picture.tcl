# Picture of release 1.1's change: the rotator's result rows at the partition's south edge, with
# the new cells highlighted, for openroad with QT_QPA_PLATFORM=offscreen

set platform $::env(PLATFORM)
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_128x64.lef} {
  read_lef [file join $platform lef $lef]
}
read_def $::env(DEF)

select -type Inst -name {u_rotator.floor_*} -highlight 0
save_image -width 900 -area {40 0 66 12} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(IMAGE)
exit
