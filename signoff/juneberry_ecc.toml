include = ["signoff/juneberry_ecc.limits.toml", "signoff/juneberry_ecc_power.toml"]
design = "design.json"

[files]
synth = "build/juneberry_ecc/synth/juneberry_ecc.v"
def = "build/juneberry_ecc/handoff/juneberry_ecc.def"
gds = "build/juneberry_ecc/handoff/juneberry_ecc.gds"

[[mode]]
name = "func"
sdc = ["constraints/juneberry_ecc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/juneberry_ecc_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/juneberry_ecc_mbist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "row_decoder"
lef = "build/row_decoder/handoff/row_decoder.lef"
gds = "build/row_decoder/handoff/row_decoder.gds"
lib = { slow = "build/row_decoder/handoff/row_decoder_slow.lib", typical = "build/row_decoder/handoff/row_decoder_typical.lib", fast = "build/row_decoder/handoff/row_decoder_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop but the TAP and reset synchronizer flops for its scan twin and stitches the chains by location"

# Core reset: synchronized on clk in both directions by u_reset_sync, and taken from the pin in scan test
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n is asynchronous to clk and reaches only the two flops of u_reset_sync, whose output resets the clk domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test_mode the reset synchronizer is bypassed, and the tester drives rst_n in step with the shift clock"

# TAP reset: clears the TAP at once and is released through the two flops of the TAP's own reset_sync on tck
[[crossing]]
scheme = "reset"
from = ["trst_n"]
modes = ["func", "mbist"]
reason = "trst_n is asynchronous to tck, clears the TAP without a clock edge as IEEE 1149.1 asks, and is released by u_jtag_tap.u_reset_sync"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["shift"]
reason = "in test_mode the TAP's reset synchronizer is bypassed too, and the tester holds trst_n"

# BIST handshake between tck and clk: two levels, each through sync_2ff, and the answer held until the request falls
[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.mbist_request*"]
reason = "the BIST request level from tck, taken on clk by u_mbist_controller.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_controller.acknowledge*"]
reason = "the BIST acknowledge level from clk, taken on tck by u_jtag_tap.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_controller.result*", "u_mbist_controller.fail_flags*"]
reason = "held stable from the rise of acknowledge until the controller sees the request low, through a core reset too, and loaded by the TAP only in a tck cycle in which its request and its synchronized acknowledge are high"
