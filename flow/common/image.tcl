# LAYOUT PICTURE

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# IMAGE_AREA (x0 y0 x1 y1 in um) draws part of the die.
set area_option {}
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  set area_option [list -area $::env(IMAGE_AREA)]
}
save_image -width $::env(IMAGE_WIDTH) {*}$area_option $::env(IMAGE)
