source [file dirname [info script]]/kit.tcl

read_kit_lefs $::env(MACROS)
if {[file exists $::env(SLICE_LEF)]} {
  read_lef $::env(SLICE_LEF)
}
read_def $::env(DEF)

# cells, memories and the supply grid; signal wires would only grey the picture
save_image -width $::env(WIDTH) -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Instances/Physical/Fill\ cell false} $::env(IMAGE)
