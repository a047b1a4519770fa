# Routed layout picture

source flow/settings.tcl
source flow/settings/route.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(PICTURE_DEF)

# Leave out the VDD straps, which would cover half the signal wiring
# The picture takes one display option, so VSS stays.
save_image -resolution $picture_resolution -display_option {Nets/Power false} $::env(PICTURE_PNG)
