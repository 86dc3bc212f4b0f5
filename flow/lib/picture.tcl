# Picture of a stage's DEF, drawn headless, without supply nets and tracks
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 0.1 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  $::env(PICTURE_PNG)
