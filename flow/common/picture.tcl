# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the whole outline at 20 pixels a micron
save_image -resolution 0.05 $::env(PICTURE_PNG)
