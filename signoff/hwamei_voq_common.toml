# Hwamei-VOQ sign-off settings that both levels share: macros, inserted
# scan, workload, allowed items and crossings. Each level's configuration
# (signoff/hwamei_voq.toml, signoff/hwamei_voq_950.toml) includes its locked
# limits and this file, and gives its own files and modes.

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis; the RTL ties scan_out low"

[power]
workload = "test=workload"

# AHB transfer type: only htrans[1] (NONSEQ or SEQ against IDLE or BUSY) is
# decoded, because every access is taken as a single transfer
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ are handled alike and IDLE and BUSY alike, so htrans[0] is not read"

# Resets are asynchronous at the pins and pass two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_rst_sync_core.u_sync.stage1"]
modes = ["func"]
reason = "core_rst_n is an asynchronous pin; its synchronizer drives the core's synchronous reset"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_rst_sync_fab.u_sync.stage1"]
modes = ["func"]
reason = "fab_rst_n is an asynchronous pin; its synchronizer drives the fabric side's synchronous reset"

# The core's reset state, seen by the fabric half of the bridge
[[crossing]]
scheme = "reset"
from = ["u_rst_sync_core.u_sync.q"]
reason = "the synchronized core reset enters the fabric domain through u_ahb.u_sync_core_rst, so the fabric side ends accesses with ERROR while the core is in reset"

# Bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.br_req", "u_csr.br_ack"]
reason = "four-phase request and acknowledge of the AHB bridge, each through a two-flop synchronizer"

# Bridge payloads, held stable while the other side samples them
[[crossing]]
scheme = "qualified"
from = ["u_ahb.br_addr", "u_ahb.br_wdata", "u_ahb.br_write"]
reason = "the request payload is held stable while br_req is up, and the core reads it only at the start of an access, which needs a fresh synchronized request and br_ack low"

[[crossing]]
scheme = "qualified"
from = ["u_csr.br_rdata", "u_csr.br_err"]
reason = "the reply payload is held stable while br_ack is up and can load at the edge that raises it; the fabric side samples it two synchronizer edges after it can first catch br_ack, within the max_delay bound"
