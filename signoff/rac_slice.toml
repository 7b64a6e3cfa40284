# Sign-off of rac_slice
include = "signoff/rac_slice.limits.toml"
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/rac_slice.v"
def = "$flow/results/6_place.def"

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
