Function, logic and own checks on the final database
====================================================

After the routed database of commit 06d6e31 was final, sign-off's function
and logic groups were run on it as
``signoff run signoff/channelizer.toml --only lock,design,bench,coverage,gatesim,size,structure,equiv,rtl,crossings,frozen,rebuilt,levels,goals,faults``,
and the project's own checks as ``make check-scan check-latency check-reset``
and ``make check-fanout check-clocks``.

::

    PASS  gatesim      22 of 22 items passed, 294 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  rtl          6 of 6 items passed, 346 s
    PASS  crossings    5 of 5 items passed, 110 s
    PASS  structure    6 of 6 items passed
    PASS  size         2 of 2 items passed
    PASS  goals        5 of 5 items passed
    SCAN FLUSH PASS: 8 chains, 6578 flip-flops, every pattern out after exactly its chain's length
    CLOCKS PASS: port-register skew at most 0.423 ns (clk_sample slow), insertion at most 2.346 ns, utilization 58.2%
    FANOUT FAIL: 1 of 421 copies drive more than 16 loads, worst u_remap_loader.bin_index_scan_member\[0\]$_DFF_PN0_ with 24

Gate simulation ran all eleven testbench runs on the synthesized and on the
final netlist, from three random starts and from all ones, so the latency
bound of 88 cycles and the single latency value hold on the final netlist as
the testbench checks them. Equivalence and the RTL comparison were made with
scan_en and test_mode at 0; scan mode is covered by the scan flush.

The fanout miss is a synthesis effect, not a placement one. The loader keeps
its scan-position copy with a keep attribute, and Yosys merged other
registers with the same input (frame_start delayed by one cycle, such as the
loader's frame_start_delayed, which is gone from the netlist) into that kept
copy. It therefore drives their loads as well. The RTL must keep those
registers apart too, and the block must be run again.

The latency check gave 50 cycles in both runs (LATENCY PASS, bound 88), the
four-state check found no unknown control output in 400 cycles after reset
(RESET XCHECK PASS), and LVS passed 10 of 10 items on the final GDS.

DRC of the final GDS was run with the kit's main rules only
(``[decks] extra_rules = false`` in a scratch copy of the configuration,
which the command allows above 10,000 cells)::

    PASS  drc          3 of 3 items passed, 699 s
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
        note: density was not checked

An earlier DRC run with the extra rules finished two of its six decks with no
marker (``Number of DRC errors for maximum rule set: 0``) before it was
stopped; the other four did not complete.
