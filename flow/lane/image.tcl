read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# PICTURE
# Fillers and taps are hidden so that the routed cells show.
save_image -width 1600 -display_option [list "Instances/Physical/Fill cell" false] $::env(IMAGE_PNG)
