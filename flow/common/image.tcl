# LAYOUT PICTURE

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

save_image -resolution 0.12 $::env(IMAGE)
