# DESIGN
foreach lib $::env(SDF_LIBS) { read_liberty $lib }
read_verilog $::env(SDF_PARTITION_NETLIST)
read_verilog $::env(SDF_TOP_NETLIST)
link_design neiva_wse

# PARASITICS
read_spef $::env(SDF_TOP_SPEF)
foreach partition {u_stripe0 u_stripe1 u_stripe2 u_stripe3} {
  read_spef -path $partition $::env(SDF_PARTITION_SPEF)
}
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]

# DELAYS
write_sdf -digits 4 -no_timestamp $::env(SDF_OUT)
puts "SDF WRITTEN $::env(SDF_OUT)"
