include = "signoff/neiva_wse.limits.toml"
design = "designs/neiva_wse.json"

[vars]
stripe_views = "build/wse_stripe/views"    # -D stripe_views=FOLDER times the top against other views of the partition

[files]
synth = "build/neiva_wse/synth/neiva_wse.v"
def = "build/neiva_wse/patch/neiva_wse.def"
gds = "build/neiva_wse/final/neiva_wse.gds"

# The top is laid out anew. Its committed views must be those that this build writes, and make
# check-top-abstract holds the abstract to release 1.2's, antenna figures aside, so that the
# chip's floorplan and routing still fit.
[[rebuilt]]
committed = "views/1.8/neiva_wse.lef"
built = "build/neiva_wse/views/neiva_wse.lef"

[[rebuilt]]
committed = "views/1.8/neiva_wse_*.lib"
built = "build/neiva_wse/views/neiva_wse_*.lib"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/neiva_wse/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/neiva_wse/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/neiva_wse/scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/neiva_wse/mbist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/wse_sram_model.sv", "tb/wse_sram_macros.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/wse_sram_model.sv", "tb/wse_sram_macros.sv"]

[[macro]]
name = "wse_stripe"
lef = "$stripe_views/wse_stripe.lef"
gds = "$stripe_views/wse_stripe.gds"
lib = { slow = "$stripe_views/wse_stripe_slow_1p08V_125C.lib", typical = "$stripe_views/wse_stripe_typ_1p20V_25C.lib", fast = "$stripe_views/wse_stripe_fast_1p32V_m40C.lib" }

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "each reset asserts at once and is released through a two-flop reset synchronizer in every domain it clears (rst_n on clk and on the register port's clock, reg_rst_n on the register port's clock), and scan shift holds both inactive"

# REGISTER PORT HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.cross_request"]
reason = "request level from the register port to clk through two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.cross_ack"]
reason = "acknowledge level from clk back to the register port through two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.abort_hold"]
reason = "seed list hold level from clk to the register port through two stages, which marks a request raised in it"

[[crossing]]
scheme = "qualified"
from = ["u_csr.write_in", "u_csr.address_in", "u_csr.wdata_in", "u_csr.hold_in"]
reason = "the host holds the transfer stable while csr_req is high, and the port writes hold_in with the request and holds it while the request is high; clk captures it when it first sees the synchronized request and uses it only if the request is still seen in a sample taken one cycle after the capture, so a register port reset that reaches the fields and the request with any skew below one clk cycle drops the transfer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.cross_rdata"]
reason = "read data is written before the acknowledge rises and held while it is high; the register port captures it when it first sees the synchronized acknowledge and uses it only if the core is still seen out of reset in a sample taken one cycle after the capture, since a core reset clears the data"

# STRUCTURE
[[allow]]
what = "constant_output"
names = [
    "lab_tdata[9]", "lab_tdata[10]", "lab_tdata[11]", "lab_tdata[12]", "lab_tdata[13]", "lab_tdata[14]", "lab_tdata[15]",
    "lab_tdata[25]", "lab_tdata[26]", "lab_tdata[27]", "lab_tdata[28]", "lab_tdata[29]", "lab_tdata[30]", "lab_tdata[31]",
    "lab_tdata[41]", "lab_tdata[42]", "lab_tdata[43]", "lab_tdata[44]", "lab_tdata[45]", "lab_tdata[46]", "lab_tdata[47]",
    "lab_tdata[57]", "lab_tdata[58]", "lab_tdata[59]", "lab_tdata[60]", "lab_tdata[61]", "lab_tdata[62]", "lab_tdata[63]",
    "lab_tdata[73]", "lab_tdata[74]", "lab_tdata[75]", "lab_tdata[76]", "lab_tdata[77]", "lab_tdata[78]", "lab_tdata[79]",
    "lab_tdata[89]", "lab_tdata[90]", "lab_tdata[91]", "lab_tdata[92]", "lab_tdata[93]", "lab_tdata[94]", "lab_tdata[95]",
    "lab_tdata[105]", "lab_tdata[106]", "lab_tdata[107]", "lab_tdata[108]", "lab_tdata[109]", "lab_tdata[110]", "lab_tdata[111]",
    "lab_tdata[121]", "lab_tdata[122]", "lab_tdata[123]", "lab_tdata[124]", "lab_tdata[125]", "lab_tdata[126]", "lab_tdata[127]"
]
reason = "a label is at most 256, so bits [15:9] of each 16-bit label field are always 0"

# SCAN
# The bench's seed list and tile count tests fail on release 1.3's register port and labeler.
[[fault]]
patch = "tests/faults/rtl_1_3.patch"
fails = "bench"

# The bench's late BIST write test fails on release 1.5's register port.
[[fault]]
patch = "tests/faults/rtl_1_5.patch"
fails = "bench"

# The bench's test of a seed list write after a register port reset at the end of BIST fails on
# release 1.6's register port.
[[fault]]
patch = "tests/faults/rtl_1_6.patch"
fails = "bench"

# The bench's test of a seed list write held through both resets, with rst_n released first,
# fails on release 1.7's register port.
[[fault]]
patch = "tests/faults/rtl_1_7.patch"
fails = "bench"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement, while the RTL has the scan ports with scan_out tied low"

# SUPPLY TAPS
# Written by flow/neiva_wse/supply_taps.py from the top's DEF: the ten TopMetal2 tap pins that the
# floorplan places on the edge straps. Run it again whenever the die changes.
[power]
sources.VDD = [
    ["TopMetal2", 321.34, 1855.98], ["TopMetal2", 1606.68, 48.78], ["TopMetal2", 2892.02, 1855.98],
    ["TopMetal2", 4177.37, 48.78], ["TopMetal2", 5462.71, 1855.98]
]
sources.VSS = [
    ["TopMetal2", 964.01, 18.78], ["TopMetal2", 2249.35, 1825.98], ["TopMetal2", 3534.7, 18.78],
    ["TopMetal2", 4820.04, 1825.98], ["TopMetal2", 6105.38, 18.78]
]
