include = "signoff/mslsu.limits.toml"
design = "design.json"

# The timing audit traces each of the 2,373 ports on its own, before and after the exceptions. On the frozen
# netlist it took 16 minutes to start and had done 3,974 of its 4,760 searches at the slow corner of func 93
# minutes later (run release-2), so it needs more than the 120 minutes that patience 6 allows.
patience = 12

[files]
synth = "build/final/mslsu_synth.v"
def = "build/final/mslsu.def"
gds = "build/final/mslsu.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# SRAM macros, from the platform that flow/platform.sh builds; each has a typical view only
[[macro]]
name = "fakeram_256x128"
lef = "build/platform/asap7/lef/fakeram_256x128.lef"
lib = { typical = "build/platform/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "build/platform/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "build/platform/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "build/platform/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/platform/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

# Clock-domain crossings of the L2 link
[[crossing]]
scheme = "synchroniser"
from = ["u_l2_link.u_request_fifo.wr_gray", "u_l2_link.u_request_fifo.rd_gray", "u_l2_link.u_response_fifo.wr_gray", "u_l2_link.u_response_fifo.rd_gray"]
gated_by = ["u_l2_link.u_core_handshake.phase", "u_l2_link.u_fabric_handshake.phase"]
reason = "Gray-coded pointers of the two mslsu_async_fifo, each bit through a two-flop mslsu_sync, whose copy is held at zero by the reset handshake's phase while the FIFOs clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_l2_link.u_core_handshake.phase", "u_l2_link.u_fabric_handshake.phase"]
reason = "Gray-coded phase of the reset handshake of the L2 link (one bit changes a step), each side's through a two-flop mslsu_sync of the other"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stages", "u_l2_link.u_fabric_handshake.shown"]
reason = "a reset seen by one side of the L2 link, shown to the other through a two-flop mslsu_sync: the core's synchronized reset, and the fabric side's reset or stay-stopped register"

[[crossing]]
scheme = "qualified"
from = ["u_l2_link.u_request_fifo.g_word[*].word", "u_l2_link.u_response_fifo.g_word[*].word"]
reason = "FIFO words of mslsu_async_fifo, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "asynchronous resets, released through the mslsu_reset_sync of each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["scan_shift"]
reason = "test_mode holds every synchronized reset released during shift"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
