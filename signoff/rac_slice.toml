# Sign-off of rac_slice
include = "signoff/rac_slice.limits.toml"
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/rac_slice.v"
def = "$flow/results/13_fill.def"
gds = "$flow/results/rac_slice.gds"

# Feed points of the NIC's upper grid on the M7 straps
# One point of each net every 43.2 um across (every other strap of the net) and every 43.2 um up, the two nets
# interleaved, as bumps or upper straps of the chip grid would feed the slice.
[power]
sources.VDD = [
    ["M7", 8.28, 28.35], ["M7", 51.48, 28.35], ["M7", 94.68, 28.35], ["M7", 137.88, 28.35], ["M7", 181.08, 28.35], ["M7", 224.28, 28.35],
    ["M7", 8.28, 71.55], ["M7", 51.48, 71.55], ["M7", 94.68, 71.55], ["M7", 137.88, 71.55], ["M7", 181.08, 71.55], ["M7", 224.28, 71.55],
    ["M7", 8.28, 114.75], ["M7", 51.48, 114.75], ["M7", 94.68, 114.75], ["M7", 137.88, 114.75], ["M7", 181.08, 114.75], ["M7", 224.28, 114.75],
]
sources.VSS = [
    ["M7", 28.76, 28.35], ["M7", 71.96, 28.35], ["M7", 115.16, 28.35], ["M7", 158.36, 28.35], ["M7", 201.56, 28.35],
    ["M7", 28.76, 71.55], ["M7", 71.96, 71.55], ["M7", 115.16, 71.55], ["M7", 158.36, 71.55], ["M7", 201.56, 71.55],
    ["M7", 28.76, 114.75], ["M7", 71.96, 114.75], ["M7", 115.16, 114.75], ["M7", 158.36, 114.75], ["M7", 201.56, 114.75],
]

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/rac_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rac_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rac_slice_capture.sdc"]

# Kit memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x21"

# The register files' kit model has other ports than their LEF and Liberty
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Fixed fields of the AXI master
[[allow]]
what = "constant_output"
names = ["host_awid", "host_arid", "host_awsize", "host_arsize", "host_awburst", "host_arburst",
         "host_awlen[0]", "host_awlen[4]", "host_awlen[5]", "host_awlen[6]", "host_awlen[7]",
         "host_arlen[0]", "host_arlen[4]", "host_arlen[5]", "host_arlen[6]", "host_arlen[7]"]
reason = "writes use ID 0 and reads ID 1, every burst is INCR of full 16-byte beats, and its length is 2 or 16 beats, so these bits never change"

[[allow]]
what = "unread_input"
names = ["host_bid", "host_rid"]
reason = "each direction uses one ID and responses return in order per ID, so the response IDs carry nothing that the slice needs"

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_mux.cfg_owner", "u_cfg_mux.u_scan_owner", "u_ctrl_a.func_owner", "u_ctrl_a.u_scan_owner",
        "u_ctrl_b.func_owner", "u_ctrl_b.u_scan_owner"]
reason = "the clock muxes hand ownership between their two input clocks through synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_request_q", "u_regs.dma_request_q", "u_core.u_regs.ack_q", "u_dma.reg_ack"]
reason = "register accesses cross as request and acknowledge toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_spill_fifo.write_gray_q", "u_spill_fifo.read_gray_q", "u_fill_fifo.write_gray_q", "u_fill_fifo.read_gray_q"]
gated_by = ["u_spill_fifo.flush_request_q", "u_spill_fifo.flush_ack_q", "u_fill_fifo.flush_request_q", "u_fill_fifo.flush_ack_q"]
reason = "Gray-coded FIFO pointers, each into a two-flop synchronizer that the FIFO's flush clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_spill_fifo.flush_request_q", "u_spill_fifo.flush_ack_q", "u_spill_fifo.read_down_q", "u_spill_fifo.write_down_q",
        "u_fill_fifo.flush_request_q", "u_fill_fifo.flush_ack_q", "u_fill_fifo.read_down_q", "u_fill_fifo.write_down_q"]
reason = "the FIFO halves pass their reset and flush handshake through synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.command_addr_q", "u_regs.command_we_q", "u_regs.command_wdata_q"]
reason = "the register command is held stable until the request toggle, synchronized in the destination domain, has been seen there"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.rdata_q", "u_dma.reg_rdata"]
reason = "read data is held until the acknowledge toggle, synchronized in the cfg domain, captures it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_dma_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own synchronizer and those of the other domains"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.u_stage2", "u_rst_dma.u_stage2"]
reason = "each fast domain's synchronized reset is synchronized again into the other domains, which hold their crossing logic in reset with it"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_dma_n", "rst_cfg_n"]
modes = ["capture"]
reason = "in test mode the reset synchronizers are bypassed so that the tester drives each domain's reset, which it holds still during the capture pulses"
