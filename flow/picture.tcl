read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Supply wiring and the reserved M6 and M7 tracks would hide the cells.
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  $::env(IMAGE_FILE)
