# ECO 1 of release 1.3

Release 1.3 is the layout of release 1.2 with ECO 1, a metal-only fix that
closes the remap FIFO's write side at the fall of rst_sample_n. The RTL has
carried that fix since release 1.4, so no layout needs these files and
neither the build nor CI reads them. They are kept as they ran, at commit
78efbe1, where the Makefile includes `eco/eco.mk`, the sign-off
configuration is `signoff/channelizer_eco1.toml` (here
`eco/channelizer_eco1.toml`), and `make signoff-eco1` rebuilds release 1.2,
applies the ECO and signs it off.

| File | Contents |
|---|---|
| channelizer_eco1.patch | RTL and testbench change of the ECO, applied to a copy |
| eco1.tcl, eco1_spares.tcl, eco1_wires.tcl, eco1_timing.tcl | the ECO on the routed release 1.2 database |
| eco1.sdc, eco1_settings.mk, eco.mk | its constraints, settings and make targets |
| design_json.py, eco1_compare.py, xor_image.py | the copy's design.json, the netlist comparison and the mask XOR picture |
| make_cases_eco1.py, cases/ | the extended reset_sample case and its generator |
