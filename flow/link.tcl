source [file join [file dirname [info script]] lib.tcl]

# DATABASE
# The netlist as synthesis wrote it, linked against the kit and the block views, with
# the constraints checked before any layout work.
read_lefs
read_libraries slow
read_verilog $out/$design.v
link_design $design
kit_settings
read_constraints
check_constraints
save_stage
