# ROUTING
# TopMetal2 carries the supply alone, so signals route on Metal2 to TopMetal1.
set_routing_layers -signal Metal2-TopMetal1

# PLACEMENT
set place_density 0.60
# The placer's timing-driven passes buffered the rough placement against ideal clocks and
# kept 3,823 buffers. Placement repair buffers the final placement instead.
set place_repair_overflow 0

# SCAN CHAINS
# Each of the 8 chains runs through the partitions from u_stripe0 to u_stripe3 and ends
# with a segment of the top's own flops.
set scan_chains 8
set scan_last_block u_stripe3
# No chain ends in the register port or its reset synchronizers, whose reg_clk flops would
# reach scan_out, which is timed on clk, as a crossing in the functional modes.
set scan_unsafe_ends {*.stage1* u_csr.* u_register_reset.* u_core_reset_register.*}

# BUFFER TREES
# Nets into more than this many reset or scan enable pins get a tree by location.
set buffer_tree_pins {RESET_B SCE}
set buffer_tree_fanout 64

# CLOCK TRUNK
# Buffers every 600 um along the trunk, which runs 20 um under the partitions' clock pins.
set trunk_buffer sg13g2_buf_16
set trunk_step 600.0
set trunk_start 12.0
set trunk_below_pins 20.0
set gate_below_pin 8.0
set tap_buffer sg13g2_buf_8
set tap_beside_gate 12.0
set clock_mux_outputs {u_register_clock_mux.u_cell}
set tree_skew 0.3
# Cells that delay a branch, each used while more than its least gap is missing.
set delay_cells {sg13g2_dlygate4sd3_1 0.75 sg13g2_dlygate4sd1_1 0.35 sg13g2_buf_2 0.08}

# REPAIR
# Setup is repaired after the tree and in the ECO on extracted wires, not on global
# routes. There a -0.12 ns miss took 112 buffers and 254 resized cells, and the ECO closed
# the same endpoints with 4 resized cells.
set route_setup_repair 0
# Hold is repaired with 0.03 ns in hand, and 0.1 ns into the marker banks' SRAMs (flow.sdc).
set hold_margin 0.03
# The ECO's setup repair on the extracted wires keeps this much in hand of sign-off's extraction.
set setup_margin 0.1
# Long spine wires routed slower than their global routes foretold (2.68 ns against a 2.507 ns
# limit), so slew repair keeps 15% in hand.
set slew_margin 15
# Nets that the ECO routes again can come out a few percent heavier than their estimate.
# One such buffer drove 306.9 fF against its 300 fF limit at sign-off.
set cap_margin 10
# Extracted, an unbuffered net across 4 mm of the spine reached a 2.94 ns slew where the
# estimates gave 1.2 ns, so long wires get repeaters every 800 um however they estimate.
set max_wire_length 800

# ANTENNAS
set antenna_diode sg13g2_antennanp
set diode_below_pin 8.0

# GLOBAL ROUTE
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# SUPPLY CHECK
# The grid is fed at the ten TopMetal2 taps alone.
set power_grid_check {}
