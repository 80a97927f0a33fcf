include = "signoff/channelizer.limits.toml"
name = "channelizer-eco1"
design = "build/eco1/src/design.json"
patience = 4

# The patched RTL's netlist, and the release 1.2 database after the
# metal-only stage
[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

# Own model of the macro: the kit's behaviour, and a run fails where both ports meet on one address and one writes
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "tb/cells/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "eco/eco1.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[power]
workload = "test=workload"

# Scan chains are stitched by location after placement, so the RTL has the
# ports with scan_out tied low and the layout has the chains. ECO 1 puts its
# register on the clk_fabric chain after fifo_ready.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_out is tied low in the RTL"

# Crossings
# The new one comes first: write_open is the only clk_fabric register whose
# reset pin the sample reset reaches.
[[crossing]]
scheme = "other"
from = ["u_sample_reset.stage_last*"]
to = ["u_remap_crossing.write_open*"]
modes = ["func"]
reason = "the synchronized sample reset clears write_open at once, so the write side takes no remap before read_halted arrives; write_open is set again only by read_halted_seen, which has already taken fifo_ready low, so a late release cannot pass a push"

[[crossing]]
scheme = "reset"
from = ["rst_sample_n", "rst_fabric_n"]
modes = ["func"]
reason = "asserted asynchronously and released through each domain's reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_sample_n", "rst_fabric_n"]
modes = ["capture"]
reason = "test_mode passes each reset port straight to the reset pins of its own domain (and rst_sample_n to write_open), and the tester drives it in step with that clock, so capture times its recovery and removal"

[[crossing]]
scheme = "synchroniser"
from = ["u_remap_crossing.read_gray*", "u_remap_crossing.write_gray*", "u_remap_crossing.stop_request*", "u_remap_crossing.flush_ack*", "u_remap_crossing.read_halted*"]
reason = "Gray pointers and the flush handshake's levels, each bit through a two-stage bit_sync"

[[crossing]]
scheme = "qualified"
from = ["u_remap_crossing.g_entry*"]
reason = "FIFO words, loaded into the read side's output register only after the synchronized write pointer shows them"

# Metal only
# The stage connects spare cells and routes only the nets whose pins
# changed, so every cell stays where release 1.2 put it.
[frozen]
start = "build/flow/final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2", "Metal5", "Via4", "Metal4", "Via3"]
reason = "ECO 1 is a metal-only change on the released layout: the front-end layers, every cell, the pins and the supply grid stay as in release 1.2, and its wires use Metal1 to Metal3 only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16

# Faults in the new logic
# Each damages the patched copy of the RTL, and the bench must fail: the
# release 1.2 behaviour (write_open out of reset high), a write side that
# never opens again, and a snoop that ignores write_open.
[[fault]]
name = "write_open_reset_high"
build = "sed -i \"s/write_open <= 1'b0;/write_open <= 1'b1;/\" build/eco1/src/rtl/remap_crossing.sv"
fails = "bench"

[[fault]]
name = "write_open_never_set"
build = "sed -i 's/end else if (read_halted_seen) begin/end else if (1'\"'\"'b0) begin/' build/eco1/src/rtl/remap_crossing.sv"
fails = "bench"

[[fault]]
name = "fifo_open_without_write_open"
build = "sed -i 's/assign fifo_open = fifo_ready & write_open;/assign fifo_open = fifo_ready;/' build/eco1/src/rtl/remap_crossing.sv"
fails = "bench"

# DRC runs the kit's main rules. Its extra rules are left out, as at a
# release of a block over 10,000 cells: on this die each of their six decks
# took over 20 minutes, and a whole run did not complete them.
[decks]
extra_rules = false
