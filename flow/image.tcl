# Layout picture

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Draw cells, macros and pins, without the supply wires
save_image -resolution 0.25 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(IMAGE)
