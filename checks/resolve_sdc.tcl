# Writes one mode's constraints of one level with every helper and variable resolved, so that
# the hand-off's SDC reads without the files it sources. The routed netlist and its slow-corner
# parasitics give the clock arrivals that the port budgets count from.
foreach lib $::env(RESOLVE_LIBS) { read_liberty $lib }
read_verilog $::env(RESOLVE_NETLIST)
link_design $::env(RESOLVE_DESIGN)
read_spef $::env(RESOLVE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RESOLVE_SDC)
write_sdc -no_timestamp $::env(RESOLVE_OUT)
if {![file exists $::env(RESOLVE_OUT)] || [file size $::env(RESOLVE_OUT)] == 0} {
  puts "resolve_sdc: nothing written to $::env(RESOLVE_OUT)"
  exit 1
}
puts "resolve_sdc: wrote $::env(RESOLVE_OUT)"
