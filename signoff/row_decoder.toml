include = "signoff/row_decoder.limits.toml"
design = "designs/row_decoder.json"

[files]
synth = "build/row_decoder/synth/row_decoder.v"
def = "build/row_decoder/handoff/row_decoder.def"
gds = "build/row_decoder/handoff/row_decoder.gds"

[[mode]]
name = "func"
sdc = ["constraints/row_decoder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/row_decoder_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/row_decoder_mbist.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's scan interface carries test_mode as the architecture's port list gives it, but the tile has no reset synchronizer to bypass, since its reset arrives synchronized from the top"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the decoder's chains (DECODER_CHAINS of the design package, six with two decoders) by location"

# Every port is registered at the boundary. The top's channel register, its wire along the channel to the tile edge and the
# hold buffers that flat timing adds take 60% of the period, which leaves 0.35 ns inside for a pin buffer and the boundary
# flop's setup or clock-to-output.
[[timing.port]]
name = ["ld_*", "ctl_*", "res_*", "bist_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.570]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

# Reset and scan ports, and every port in scan shift: half of the clock period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0
