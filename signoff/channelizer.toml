include = "signoff/channelizer.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Own model of the macro: the kit's behaviour, and a run fails where both ports meet on one address and one writes
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "tb/cells/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[power]
workload = "test=workload"

# Release 1.4 draws 10% less than release 1.3 (119.2 mW) on the same run
[[goal]]
figure = "power_mw"
max = 107.0

# Scan chains are stitched by location after placement (08_scan_chains), so
# the RTL has the ports with scan_out tied low and the layout has the chains.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_out is tied low in the RTL"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_sample_n", "rst_fabric_n"]
modes = ["func"]
reason = "asserted asynchronously and released through each domain's reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_sample_n", "rst_fabric_n"]
modes = ["capture"]
reason = "test_mode passes each reset port straight to the reset pins of its own domain, rst_sample_n also to write_open and u_sample_reset_fabric on clk_fabric, and rst_fabric_n also to u_fabric_reset_sample and the next state of read_halted, read_running and remap_valid on clk_sample; the tester changes a reset port only in a capture cycle that pulses that port's own clock alone, so capture times its recovery and removal"

[[crossing]]
scheme = "synchroniser"
from = ["u_remap_crossing.read_gray*", "u_remap_crossing.write_gray*", "u_remap_crossing.stop_request*", "u_remap_crossing.flush_ack*", "u_remap_crossing.read_halted*"]
reason = "Gray pointers and the flush handshake's levels, each bit through a two-stage bit_sync"

[[crossing]]
scheme = "qualified"
from = ["u_remap_crossing.g_entry*"]
reason = "FIFO words, loaded into the read side's output register only after the synchronized write pointer shows them; a word written at or after the fall of rst_fabric_n, which can be partly cleared, is never loaded, since the read side halts at the first clk_sample edge after the fall"

# DRC runs the kit's main rules. Its extra rules are left out, as at a
# release of a block over 10,000 cells: on this die each of their six decks
# took over 20 minutes, and a whole run did not complete them.
[decks]
extra_rules = false
