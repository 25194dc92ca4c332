# ----------------------------------------------------------------------
# lusk_tdu_eco.toml  Sign-off configuration of the top after the ECO
# ----------------------------------------------------------------------

include  = ["signoff/lusk_tdu_eco.targets.toml", "signoff/lusk_tdu.limits.toml"]
design   = "design.json"
patience = 4

# The base layout that the ECO starts from, the ECO's own folder, and the
# ECO slice's folder and views
[vars]
base_out    = "build/lusk_tdu"
top_out     = "build/lusk_tdu_eco"
slice_out   = "build/tdu_slice_eco"
slice_views = "build/tdu_slice_eco"

[files]
synth = "$base_out/1_synth.v"
odb   = "$top_out/7_final.odb"
gds   = "$top_out/final.gds"

[frozen]
start  = "$base_out/7_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the late change is an ECO on the routed top: floorplan, pins, slice placement and clock tree stay as they are"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/lusk_tdu_eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lusk_tdu_eco_shift.sdc"]

# Hardened slice after its own ECO, and memories
[[macro]]
name   = "tdu_slice"
lef    = "$slice_views/tdu_slice.lef"
gds    = "$slice_out/final.gds"
lib    = { slow = "$slice_views/tdu_slice_SS.lib", typical = "$slice_views/tdu_slice_TT.lib", fast = "$slice_views/tdu_slice_FF.lib" }
report = "build/signoff/tdu_slice_eco/report.json"

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in at the floorplan and stitched after placement"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous assertion, release through the reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.request_q_reg", "u_apb_regs.ack_q_reg", "u_apb_regs.core_irq_reg"]
reason = "request and acknowledge of the APB four-phase handshake, and the interrupt level, each through tdu_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.hold_index[*]_reg", "u_apb_regs.hold_write_reg", "u_apb_regs.hold_wdata[*]_reg"]
reason = "APB address, write bit and data, held stable in pclk registers while the request is high; the clk side uses them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.read_hold[*]_reg"]
to     = ["u_apb_regs.rdata_q[*]_reg"]
reason = "read data held in a clk register from the acknowledge until the request falls; pclk loads it only after the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
modes  = ["func"]
reason = "scan data, read by the slices' scan flip-flops only while scan_en is 1; its setup in func is false by the structure that scripts/check_scan_false_path.py proves, and its hold stays timed"

# Structure
[[allow]]
what   = "constant_output"
names  = ["apb_rdata[16]", "apb_rdata[17]", "apb_rdata[18]", "apb_rdata[19]", "apb_rdata[20]", "apb_rdata[21]", "apb_rdata[22]", "apb_rdata[23]",
          "apb_rdata[24]", "apb_rdata[25]", "apb_rdata[26]", "apb_rdata[27]", "apb_rdata[28]", "apb_rdata[29]", "apb_rdata[30]", "apb_rdata[31]"]
reason = "every register is 16 bits wide or less, and the upper half reads 0 as the interface states"

[[allow]]
what   = "constant_output"
names  = ["eng*_ref_data[29]", "eng*_ref_data[30]", "eng*_ref_data[31]"]
reason = "tile bits 11 to 9 of a reference: a batch has at most 512 tiles, so they are always 0 as the interface states"

[[allow]]
what   = "unread_input"
names  = ["apb_enable"]
reason = "an access starts on apb_sel and apb_ready comes in the access phase at the earliest, so the enable carries nothing the slave needs"

[[allow]]
what   = "unread_input"
names  = ["apb_wdata[4]", "apb_wdata[5]", "apb_wdata[6]", "apb_wdata[7]", "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]",
          "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]",
          "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]",
          "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "writable fields end at bit 3 (interrupt enables); a counter clears on any write, whatever the data"
