include = "signoff/ittiri_cfr.limits.toml"
design = "design.json"

[vars]
layout = "build/flow/orfs/results/asap7/ittiri_cfr/base/6_final"

[files]
synth = "build/flow/synth/ittiri_cfr.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Supply feed points: the chip's M8 straps are taken at a 50 um pitch, VDD and VSS alternating 25 um apart,
# and each crossing with one of the block's M7 straps of the same net is a via stack from above. The M7
# bands reserved for signal routing lie between the strap pairs, so every pair carries points.
[power]
sources.VDD = [
    ["M7", 5.504, 33.2], ["M7", 16.304, 33.2], ["M7", 27.104, 33.2], ["M7", 37.904, 33.2],
    ["M7", 48.704, 33.2], ["M7", 59.504, 33.2], ["M7", 70.304, 33.2], ["M7", 81.104, 33.2],
    ["M7", 91.904, 33.2], ["M7", 102.704, 33.2], ["M7", 113.504, 33.2], ["M7", 124.304, 33.2],
    ["M7", 135.104, 33.2], ["M7", 145.904, 33.2], ["M7", 156.704, 33.2], ["M7", 167.504, 33.2],
    ["M7", 178.304, 33.2], ["M7", 189.104, 33.2], ["M7", 199.904, 33.2], ["M7", 210.704, 33.2],
    ["M7", 221.504, 33.2], ["M7", 232.304, 33.2], ["M7", 243.104, 33.2], ["M7", 253.904, 33.2],
    ["M7", 5.504, 83.2], ["M7", 16.304, 83.2], ["M7", 27.104, 83.2], ["M7", 37.904, 83.2],
    ["M7", 48.704, 83.2], ["M7", 59.504, 83.2], ["M7", 70.304, 83.2], ["M7", 81.104, 83.2],
    ["M7", 91.904, 83.2], ["M7", 102.704, 83.2], ["M7", 113.504, 83.2], ["M7", 124.304, 83.2],
    ["M7", 135.104, 83.2], ["M7", 145.904, 83.2], ["M7", 156.704, 83.2], ["M7", 167.504, 83.2],
    ["M7", 178.304, 83.2], ["M7", 189.104, 83.2], ["M7", 199.904, 83.2], ["M7", 210.704, 83.2],
    ["M7", 221.504, 83.2], ["M7", 232.304, 83.2], ["M7", 243.104, 83.2], ["M7", 253.904, 83.2],
    ["M7", 5.504, 133.2], ["M7", 16.304, 133.2], ["M7", 27.104, 133.2], ["M7", 37.904, 133.2],
    ["M7", 48.704, 133.2], ["M7", 59.504, 133.2], ["M7", 70.304, 133.2], ["M7", 81.104, 133.2],
    ["M7", 91.904, 133.2], ["M7", 102.704, 133.2], ["M7", 113.504, 133.2], ["M7", 124.304, 133.2],
    ["M7", 135.104, 133.2], ["M7", 145.904, 133.2], ["M7", 156.704, 133.2], ["M7", 167.504, 133.2],
    ["M7", 178.304, 133.2], ["M7", 189.104, 133.2], ["M7", 199.904, 133.2], ["M7", 210.704, 133.2],
    ["M7", 221.504, 133.2], ["M7", 232.304, 133.2], ["M7", 243.104, 133.2], ["M7", 253.904, 133.2],
]
sources.VSS = [
    ["M7", 4.160, 8.2], ["M7", 14.960, 8.2], ["M7", 25.760, 8.2], ["M7", 36.560, 8.2],
    ["M7", 47.360, 8.2], ["M7", 58.160, 8.2], ["M7", 68.960, 8.2], ["M7", 79.760, 8.2],
    ["M7", 90.560, 8.2], ["M7", 101.360, 8.2], ["M7", 112.160, 8.2], ["M7", 122.960, 8.2],
    ["M7", 133.760, 8.2], ["M7", 144.560, 8.2], ["M7", 155.360, 8.2], ["M7", 166.160, 8.2],
    ["M7", 176.960, 8.2], ["M7", 187.760, 8.2], ["M7", 198.560, 8.2], ["M7", 209.360, 8.2],
    ["M7", 220.160, 8.2], ["M7", 230.960, 8.2], ["M7", 241.760, 8.2], ["M7", 252.560, 8.2],
    ["M7", 4.160, 58.2], ["M7", 14.960, 58.2], ["M7", 25.760, 58.2], ["M7", 36.560, 58.2],
    ["M7", 47.360, 58.2], ["M7", 58.160, 58.2], ["M7", 68.960, 58.2], ["M7", 79.760, 58.2],
    ["M7", 90.560, 58.2], ["M7", 101.360, 58.2], ["M7", 112.160, 58.2], ["M7", 122.960, 58.2],
    ["M7", 133.760, 58.2], ["M7", 144.560, 58.2], ["M7", 155.360, 58.2], ["M7", 166.160, 58.2],
    ["M7", 176.960, 58.2], ["M7", 187.760, 58.2], ["M7", 198.560, 58.2], ["M7", 209.360, 58.2],
    ["M7", 220.160, 58.2], ["M7", 230.960, 58.2], ["M7", 241.760, 58.2], ["M7", 252.560, 58.2],
    ["M7", 4.160, 108.2], ["M7", 14.960, 108.2], ["M7", 25.760, 108.2], ["M7", 36.560, 108.2],
    ["M7", 47.360, 108.2], ["M7", 58.160, 108.2], ["M7", 68.960, 108.2], ["M7", 79.760, 108.2],
    ["M7", 90.560, 108.2], ["M7", 101.360, 108.2], ["M7", 112.160, 108.2], ["M7", 122.960, 108.2],
    ["M7", 133.760, 108.2], ["M7", 144.560, 108.2], ["M7", 155.360, 108.2], ["M7", 166.160, 108.2],
    ["M7", 176.960, 108.2], ["M7", 187.760, 108.2], ["M7", 198.560, 108.2], ["M7", 209.360, 108.2],
    ["M7", 220.160, 108.2], ["M7", 230.960, 108.2], ["M7", 241.760, 108.2], ["M7", 252.560, 108.2],
    ["M7", 4.160, 158.2], ["M7", 14.960, 158.2], ["M7", 25.760, 158.2], ["M7", 36.560, 158.2],
    ["M7", 47.360, 158.2], ["M7", 58.160, 158.2], ["M7", 68.960, 158.2], ["M7", 79.760, 158.2],
    ["M7", 90.560, 158.2], ["M7", 101.360, 158.2], ["M7", 112.160, 158.2], ["M7", 122.960, 158.2],
    ["M7", 133.760, 158.2], ["M7", 144.560, 158.2], ["M7", 155.360, 158.2], ["M7", 166.160, 158.2],
    ["M7", 176.960, 158.2], ["M7", 187.760, 158.2], ["M7", 198.560, 158.2], ["M7", 209.360, 158.2],
    ["M7", 220.160, 158.2], ["M7", 230.960, 158.2], ["M7", 241.760, 158.2], ["M7", 252.560, 158.2],
]

# Crossings, as the interface specification describes them under Resets and the register mailbox
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.mailbox_request", "u_regs.mailbox_acknowledge"]
reason = "mailbox handshake: the request enters the core through u_regs.u_request_sync and the acknowledge returns through u_ahb.u_sync, two flip-flops each"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.mailbox_address", "u_ahb.mailbox_write", "u_ahb.mailbox_write_data"]
reason = "the AHB side holds the transfer bundle from before it raises the request until the acknowledge returns, and the core takes it only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.mailbox_read_data", "u_regs.mailbox_error"]
reason = "the core side holds the read data and error until the request falls, and the AHB side takes them only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.release_stage"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.retime_stage[1]"]
reason = "the core reset reaches the AHB side as a level through the second bit of u_ahb.u_sync, so that transfers during a core reset end with ERROR"

# Inputs that the logic does not read
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave serves NONSEQ and SEQ transfers alike, so only bit 1 of the transfer type is decoded"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is reserved: the interface specification leaves it unread, and the top ties it low"
