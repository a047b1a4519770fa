# Layout picture

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(PICTURE_DEF)

# Hide the supply grid and the regions, which cover the cells
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Regions false} $::env(PICTURE_PNG)
