# Parts of the sign-off configuration that the base and ECO revisions share: SRAM models, the second
# testbench, scan, crossings and unread inputs

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Core resets below the minimum length, restarts after a core reset at any point of a symbol, and the
# stream handshakes while the core reset acts
[[extra_bench]]
top = "ittiri_cfr_reset_tb"
files = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/cfr_tb_pkg.sv", "tb/cfr_tb_ahb_master.sv", "tb/ittiri_cfr_reset_tb.sv"]
plusargs = ["+test=short_reset +seed=2", "+test=restart +seed=1", "+test=ports +seed=3"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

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
