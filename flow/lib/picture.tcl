# Picture of a stage's DEF, drawn headless, without supply nets and tracks
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# about 1,400 pixels across, whatever the die
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set span [expr {max([$die dx], [$die dy]) / double($units)}]
set resolution [expr {max(0.05, $span / 1400.0)}]

save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  $::env(PICTURE_PNG)
