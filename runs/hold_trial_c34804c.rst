Trial: a delay cell where the ECO's hold repair stops, on c34804c
=================================================================

In run signoff_c34804c hold ended at +0.033 ns on the scan input of
u_tap_history.read_data[35], the head of chain 5, where the ECO's
repair_timing stopped at +0.078 ns, short of its 0.10 ns margin
(RSZ-0064). We tried the cure that is known for such leftovers: after the
hold repair, each register input (D or SCD) that is still under the margin
and has at least 0.5 ns of setup slack at the slow corner gets a
sg13g2_dlygate4sd1_1 in front of it, placed at the register and legalized
with the other new cells. The trial ran a copy of flow/eco.tcl with these
lines after ``repair_timing -hold``, on the routed database of the first
build of c34804c, at 8 threads::

    set targets {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100 \
            -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
        set name [get_full_name [get_property $path endpoint]]
        if {![regexp {/(D|SCD)$} $name]} continue
        lappend targets $name [get_property $path slack]
    }
    set added 0
    foreach {name hold} $targets {
        set pin [get_pins $name]
        set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0] slack]
        if {$setup < 0.5} continue
        set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
            -location [list [um [lindex $location 0]] [um [lindex $location 1]]] \
            -buffer_name holdfix$added -net_name holdfix_net$added
        incr added
    }

The paths must be read into names first. A first attempt that inserted
while it went through the path list crashed OpenROAD (signal 11), because
the netlist change left the remaining path objects stale.

Only one endpoint qualified, the head of chain 5::

    TRIAL delay cell at u_tap_history.read_data[35]$_DFF_P_/SCD, hold 0.0780, setup 0.852
    ECO: after repair, new nets without wire: setup 0.277 ns (slow), hold 0.100 ns (fast)
    ECO: 236 cells added, removed, resized or moved
    Detailed route: 0 violations, 1 antenna rounds

We read the rerouted database with its own extraction in OpenSTA, one corner
and one mode at a time with the sign-off SDC, the way that gave sign-off's
slacks exactly on the released database:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - signoff_c34804c
     - Trial
   * - hold, func, fast (worst)
     - +0.033 (head of chain 5)
     - +0.089 (even queue macro, B_ADDR[1])
   * - hold, shift, fast (worst)
     - +0.033 (head of chain 5)
     - +0.093 (bus_in[125])
   * - hold at the head of chain 5, fast
     - +0.033
     - +0.177
   * - setup, func, slow (worst)
     - +0.291
     - +0.297

The delay cell moved the worst hold from +0.033 to +0.089 ns and cost no
setup. The trial was not judged by sign-off, and it is not in the flow,
since any change to the ECO stage would make the build differ from the
released one. It is the first change to make with the next build.
