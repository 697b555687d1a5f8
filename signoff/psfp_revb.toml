include = "signoff/psfp.limits.toml"
name = "psfp_revb"
design = "build/revb/design_revb.json"

[vars]
flow = "build/flow_revb"
start = "build/flow/psfp.def"

[files]
synth = "build/revb/synth/psfp.v"
def = "$flow/psfp.def"
gds = "$flow/psfp.gds"

[frozen]
start = "$start"
keep = ["pins", "pin_order", "outline"]
reason = "revision B keeps revision A's outline and every pin position, as the requirements ask; everything inside is laid out again by the ECO on revision A's database"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# the kit's LEF with a gate area on each input pin, which the flow writes and routes to
lef = "$flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
# the kit's view with the address and mask pins held to 0.5 ns, its own default, in place of 0.04 ns
lib = { typical = "$flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
# the kit's view with the address and mask pins held to 0.5 ns, its own default, in place of 0.04 ns
lib = { typical = "$flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
[[mode]]
name = "func"
sdc = ["build/revb/constraints/psfp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/revb/constraints/psfp_shift.sdc"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset pin is released through a two-flop reset synchronizer in every domain that it clears (psfp_reset_sync)"

[[crossing]]
scheme = "static"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode takes the reset pins past their synchronizers, and the tester holds both resets high for the whole shift"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cross_req", "u_regs.cross_ack"]
reason = "request and acknowledge of the four-phase register handshake, each through a two-flop synchronizer (psfp_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_write", "u_regs.hold_addr", "u_regs.hold_wdata", "u_regs.access_rdata"]
reason = "the access is held while the request is up and the read data while the acknowledge is up, and each is loaded on the other side only once the synchronized handshake is seen"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement, and the RTL ties scan_out low"
