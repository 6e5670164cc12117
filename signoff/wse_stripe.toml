include = "signoff/wse_stripe.limits.toml"
design = "designs/wse_stripe.json"

[files]
synth = "build/wse_stripe/synth/wse_stripe.v"
def = "build/wse_stripe/patch/wse_stripe.def"
gds = "build/wse_stripe/final/wse_stripe.gds"

# ECO
# The partition is unchanged since release 1.2: its layout, netlist and parasitics are release
# 1.2's, built again from its commit by make base and held to its hashes. The frozen check
# compares the final layout with release 1.2's netlist for the four kinds that a netlist start
# allows. With release 1.2's DEF as the start, sign-off stops ("frozen.start is the final layout
# itself"), since the partition's layout is that DEF unchanged; so placement, base_layers, pins,
# pin_order and outline are not judged here, and make check-partition-unchanged holds the DEF,
# netlist, database, GDS and views to release 1.2's hashes instead.
[frozen]
start = "build/base/source/build/wse_stripe/patch/wse_stripe.v"
keep = ["ports", "netlist", "clock_tree", "logic"]

# The abstract and timing views must stay release 1.2's, which the top was built against.
[[rebuilt]]
committed = "build/base/source/build/wse_stripe/views/wse_stripe.lef"
built = "build/wse_stripe/views/wse_stripe.lef"

[[rebuilt]]
committed = "build/base/source/build/wse_stripe/views/wse_stripe_*.lib"
built = "build/wse_stripe/views/wse_stripe_*.lib"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/wse_stripe/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/wse_stripe/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/wse_stripe/scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/wse_stripe/mbist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/wse_sram_model.sv", "tb/wse_sram_macros.sv"]

# The partition's bench is the top's, which also holds the marker banks.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/wse_sram_model.sv", "tb/wse_sram_macros.sv"]

# EXTRA BENCHES
# The collar's own bench drives its compares, fail bits and their clear at the partition's BIST port,
# beside the top's bench, whose mbist run fails memories through the memory models' stuck bits.
[[extra_bench]]
top = "stripe_bist_tb"
files = [
    "rtl/wse_sram_512x64.v", "rtl/wse_clock_gate.v", "rtl/wse_reset_sync.v", "rtl/stripe_window.v",
    "rtl/stripe_arrow.v", "rtl/stripe_plateau.v", "rtl/stripe_halo.v", "rtl/stripe_jump.v",
    "rtl/stripe_xbar_port.v", "rtl/stripe_io.v", "rtl/stripe_control.v", "rtl/stripe_bist.v",
    "rtl/wse_stripe.v", "tests/stripe_bist/stripe_bist_tb.sv"
]

# PORT BUDGETS
# The top takes 60% of the period on functional ports and 25% on scan ports, as derived beside the partition's port
# constraints.
[[timing.port]]
name = ["clk"]
driver = "sg13g2_slgcp_1"       # the partition's clock gate at the top

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["rst_n", "stripe_id", "mbist_en", "ld_*", "out_*", "seed_*", "seq_*", "halo_*", "xbar_*", "remote_*", "bist_*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
    "halo_*_in_data[2]", "halo_*_in_data[3]", "halo_*_in_data[4]", "halo_*_in_data[5]",
    "halo_*_in_data[18]", "halo_*_in_data[19]", "halo_*_in_data[20]", "halo_*_in_data[21]",
    "halo_*_in_data[34]", "halo_*_in_data[35]", "halo_*_in_data[36]", "halo_*_in_data[37]",
    "halo_*_in_data[50]", "halo_*_in_data[51]", "halo_*_in_data[52]", "halo_*_in_data[53]"
]
reason = "bits [5:2] of every distance byte are always 0, so the halo words' copies of them are not stored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch, open while the clock is low, so the top's next segment takes the last bit half a cycle later"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement, while the RTL has the scan ports with scan_out tied low"
