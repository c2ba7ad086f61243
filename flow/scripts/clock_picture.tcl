foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# Every routing layer shows, but of the nets only those of the clock trees.
set options [list -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Clock true}]
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
