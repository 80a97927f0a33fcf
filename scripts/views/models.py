#!/usr/bin/env python3
"""Liberty models of the block against flat timing of its netlist and SPEF at one corner."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

# Port groups: name, direction, port pattern, clock
GROUPS = [
    ("in_*", "input", r"in_(valid|frame|i\[\d+\]|q\[\d+\])", "clk_sample"),
    ("bus_in", "input", r"bus_in\[\d+\]", "clk_fabric"),
    ("beam_id", "input", r"beam_id\[\d+\]", "clk_fabric"),
    ("out_*", "output", r"out_(valid|frame|slot\[\d+\]|i\[\d+\]|q\[\d+\])", "clk_sample"),
    ("bus_out", "output", r"bus_out\[\d+\]", "clk_fabric"),
    ("evt_frame_slip", "output", r"evt_frame_slip", "clk_sample"),
    ("evt_config_drop", "output", r"evt_config_drop", "clk_fabric"),
]
CLOCKS = ["clk_sample", "clk_fabric"]

# Flat session
# The models are written without the SDC's input driver, so this session
# drops it too; otherwise every clock arc would carry the driver's 0.16 to
# 0.18 ns at the clock pin.
FLAT_TIMING = r"""
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design channelizer
read_spef $::env(SPEF)
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
set_operating_conditions -analysis_type on_chip_variation

proc ns {seconds} {
    format %.6f [expr {$seconds * 1e9}]
}

# Clock insertion
foreach clock $::env(CLOCKS) {
    sta::redirect_string_begin
    report_clock_latency -clock [get_clocks $clock] -digits 6
    set text [sta::redirect_string_end]
    set found [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $text]
    if {[llength $found] != 6} {
        puts "flat none insertion $clock"
        continue
    }
    set early [expr {min([lindex $found 1], [lindex $found 4])}]
    set late [expr {max([lindex $found 2], [lindex $found 5])}]
    puts "flat insertion $clock early $early"
    puts "flat insertion $clock late $late"
}

# Inputs
# Setup is the data delay from the pin less the capture clock's latency
# plus the library setup time, and hold the other way round, as
# write_timing_model defines them. Uncertainty is left out of both.
foreach name $::env(INPUTS) {
    foreach side {setup hold} limit {max min} {
        set worst ""
        foreach end [find_timing_paths -from [get_ports $name] -path_delay $limit \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            set start [[lindex [get_property $end points] 0] arrival]
            set data [expr {[$end data_arrival_time] - $start}]
            set latency [$end target_clk_delay]
            set value [expr {$limit eq "max" ? $data - $latency : $latency - $data}]
            set value [expr {$value + [$end margin]}]
            if {$worst eq "" || $value > $worst} {
                set worst $value
                set endpoint [get_full_name [get_property $end endpoint]]
            }
        }
        if {$worst eq ""} {
            puts "flat none $side $name"
        } else {
            puts "flat $side $name [ns $worst] $endpoint"
        }
    }
}

# Outputs
# Clock to output counts from the launching edge at the clock pin.
foreach name $::env(OUTPUTS) {
    foreach side {late early} limit {max min} {
        set end [lindex [find_timing_paths -to [get_ports $name] -path_delay $limit] 0]
        if {$end eq "" || ![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) } [[$end path] tag] -> clock edge]} {
            puts "flat none $side $name"
            continue
        }
        set launch [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
        puts "flat $side $name [ns [expr {[$end data_arrival_time] - $launch}]] $clock"
    }
}
puts "flat end"
"""


class Fault(Exception):
    pass


# Liberty
# OpenSTA writes one statement per line, which is all this reader takes.
class Group:
    def __init__(self, kind, argument):
        self.kind = kind
        self.argument = argument
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]

    def walk(self, kind):
        for child in self.children:
            if child.kind == kind:
                yield child
            yield from child.walk(kind)


def read_liberty(path):
    root = Group("file", "")
    stack = [root]
    text = pathlib.Path(path).read_text().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        opened = re.fullmatch(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        simple = re.fullmatch(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;?', line)
        complex_attribute = re.fullmatch(r'(\w+)\s*\((.*)\)\s*;', line)
        if opened:
            group = Group(opened.group(1), opened.group(2))
            stack[-1].children.append(group)
            stack.append(group)
        elif line == "}":
            stack.pop()
            if not stack:
                raise Fault(f"{path}:{number}: unbalanced brace")
        elif simple:
            stack[-1].attributes[simple.group(1)] = simple.group(2)
        elif complex_attribute:
            stack[-1].attributes[complex_attribute.group(1)] = complex_attribute.group(2)
        else:
            raise Fault(f"{path}:{number}: unparsed line: {line}")
    if len(stack) != 1:
        raise Fault(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Fault(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?\d+)?", text)]


def table_at(group, templates, load):
    values = numbers(group.attributes.get("values", ""))
    if group.argument == "scalar":
        if len(values) != 1:
            raise Fault(f"scalar {group.kind} holds {len(values)} values")
        return values[0]
    template = templates.get(group.argument)
    if template is None or template.attributes.get("variable_1") != "total_output_net_capacitance" \
            or "variable_2" in template.attributes:
        raise Fault(f"{group.kind}({group.argument}) is not a table over output load")
    index = numbers(group.attributes.get("index_1") or template.attributes.get("index_1", ""))
    if len(index) != len(values) or len(index) < 2:
        raise Fault(f"{group.kind}({group.argument}) has {len(index)} loads and {len(values)} values")
    if not index[0] <= load <= index[-1]:
        raise Fault(f"load {load} pF is outside the table, {index[0]} to {index[-1]} pF")
    for i in range(len(index) - 1):
        if index[i] <= load <= index[i + 1]:
            share = (load - index[i]) / (index[i + 1] - index[i])
            return values[i] + share * (values[i + 1] - values[i])


def model_values(library, loads):
    """Per pin: setup, hold, late and early clock to output; per clock: insertion."""
    templates = {group.argument: group for group in library.find("lu_table_template")}
    if library.attributes.get("time_unit") != "1ns":
        raise Fault(f"time unit {library.attributes.get('time_unit')}, not 1ns")
    cells = [cell for cell in library.find("cell") if cell.argument == "channelizer"]
    if len(cells) != 1:
        raise Fault(f"{len(cells)} cells named channelizer")
    values = {}
    for pin in cells[0].walk("pin"):
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                side = kind.split("_")[0]
                found = [table_at(table, templates, 0.0) for table in timing.children
                         if table.kind in ("rise_constraint", "fall_constraint")]
                if not found:
                    raise Fault(f"{pin.argument} {kind} has no constraint")
                values[(side, pin.argument)] = (max(found), related)
            elif kind == "rising_edge":
                if pin.argument not in loads:
                    raise Fault(f"the SDC gives no load for {pin.argument}")
                found = [table_at(table, templates, loads[pin.argument]) for table in timing.children
                         if table.kind in ("cell_rise", "cell_fall")]
                if not found:
                    raise Fault(f"{pin.argument} {kind} has no delay")
                values[("late", pin.argument)] = (max(found), related)
                values[("early", pin.argument)] = (min(found), related)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                found = [table_at(table, templates, 0.0) for table in timing.children
                         if table.kind in ("cell_rise", "cell_fall")]
                side = "early" if kind.startswith("min") else "late"
                pick = min if side == "early" else max
                values[(side, "insertion " + pin.argument)] = (pick(found), pin.argument)
            else:
                values.setdefault(("other", kind), []).append(pin.argument)
    return values


# Port budgets
# The "Left inside" column of the specification's table, by port name
def list_table(text):
    lines = text.split(".. list-table::", 1)[1].splitlines()[1:]
    block = []
    for line in lines:
        if line.strip() and not line.startswith(" "):
            break
        block.append(line)
    rows = []
    for row in re.split(r"^\s*\* - ", "\n".join(block), flags=re.M)[1:]:
        rows.append([" ".join(cell.split()) for cell in re.split(r"^\s*- ", row, flags=re.M)])
    return rows


def read_budgets(path):
    text = pathlib.Path(path).read_text()
    section = re.search(r"^Port budgets\n~+\n(.*?)(?=^\S[^\n]*\n[~=\-^]{3,}\n)", text, re.S | re.M)
    if not section or ".. list-table::" not in section.group(1):
        raise Fault(f"{path}: no table in section Port budgets")
    rows = list_table(section.group(1))
    header = rows[0]
    if "Ports" not in header or "Left inside (ns)" not in header:
        raise Fault(f"{path}: Port budgets has columns {header}")
    budgets = {}
    for row in rows[1:]:
        left = float(row[header.index("Left inside (ns)")])
        for port in row[header.index("Ports")].split(","):
            budgets[port.strip()] = left
    return budgets


def budget_of(group, pattern, budgets):
    found = {left for port, left in budgets.items() if re.fullmatch(pattern, port + "[0]") or
             re.fullmatch(pattern, port)}
    if len(found) != 1:
        raise Fault(f"group {group} matches budgets {sorted(found)} in the specification")
    return found.pop()


def arguments_given():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="hand-off Liberty of the block")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="hand-off SDC of mode func at this corner")
    parser.add_argument("--liberty", required=True, nargs="+", help="kit Liberty of the same corner")
    parser.add_argument("--specification", required=True, help="for the port budgets")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True, help="folder for the table and the session log")
    return parser.parse_args()


def main(arguments):
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    print(f"Read: {arguments.model}")
    print(f"Read: {arguments.netlist}, {arguments.spef}, {arguments.sdc}")
    print(f"Read: {' '.join(arguments.liberty)}")
    print(f"Read: {arguments.specification} (Port budgets)")
    print("Not compared: scan_in, scan_out, the resets, scan_en and test_mode, pin capacitance, "
          "output transition, rise and fall apart (the worse is taken), the tables away from the SDC's load, "
          "modes shift and capture, the typical corner")

    budgets = read_budgets(arguments.specification)
    sdc_text = pathlib.Path(arguments.sdc).read_text()
    loads = {name: float(value) for value, name in
             re.findall(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", sdc_text, re.M)}
    library = read_liberty(arguments.model)
    model = model_values(library, loads)
    for (side, kind), names in sorted((key, value) for key, value in model.items() if key[0] == "other"):
        print(f"Not compared: {kind} arcs of {len(names)} pins")

    ports = {}
    for group, direction, pattern, clock in GROUPS:
        sides = ("setup", "hold") if direction == "input" else ("late", "early")
        names = sorted({name for side, name in model if side == sides[0] and re.fullmatch(pattern, name)})
        if not names:
            raise Fault(f"the model has no pin of group {group}")
        ports[group] = names

    # Flat timing
    program = out / f"flat_{arguments.corner}.tcl"
    program.write_text(FLAT_TIMING)
    environment = dict(os.environ, LIBERTY=" ".join(arguments.liberty), NETLIST=arguments.netlist,
                       SPEF=arguments.spef, SDC=arguments.sdc, CLOCKS=" ".join(CLOCKS),
                       INPUTS=" ".join(name for group, direction, *_ in GROUPS if direction == "input"
                                       for name in ports[group]),
                       OUTPUTS=" ".join(name for group, direction, *_ in GROUPS if direction == "output"
                                        for name in ports[group]))
    session = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(program)], env=environment,
                             capture_output=True, text=True)
    log = out / f"flat_{arguments.corner}.log"
    log.write_text(session.stdout + session.stderr)
    problems = [line for line in (session.stdout + session.stderr).splitlines()
                if re.match(r"(Warning|Error)", line) or line.startswith("flat none")]
    if session.returncode != 0 or "flat end" not in session.stdout or problems:
        raise Fault(f"flat session failed (exit {session.returncode}), see {log}: " + "; ".join(problems[:5]))
    flat = {}
    for line in session.stdout.splitlines():
        words = line.split()
        if words[:2] == ["flat", "insertion"]:
            flat[(words[3], "insertion " + words[2])] = float(words[4])
        elif words[:1] == ["flat"] and len(words) >= 4:
            flat[(words[1], words[2])] = float(words[3])

    # Table
    rows = []
    faults = []
    for group, direction, pattern, clock in GROUPS:
        budget = budget_of(group, pattern, budgets)
        sides = ("setup", "hold") if direction == "input" else ("late", "early")
        for side in sides:
            pick = min if side == "early" else max
            pairs = []
            for name in ports[group]:
                value, related = model[(side, name)]
                if related != clock:
                    faults.append(f"{name} {side} is related to {related}, not {clock}")
                if (side, name) not in flat:
                    raise Fault(f"flat timing gives no {side} for {name}")
                pairs.append((name, value, flat[(side, name)]))
            worst_model = pick(value for _, value, _ in pairs)
            worst_flat = pick(value for _, _, value in pairs)
            name, difference = max(((name, model_value - flat_value) for name, model_value, flat_value in pairs),
                                   key=lambda pair: abs(pair[1]))
            rows.append((group, side, budget, worst_model, worst_flat, difference, name))
    for clock in CLOCKS:
        budget = min(budget_of(group, pattern, budgets) for group, _, pattern, group_clock in GROUPS
                     if group_clock == clock)
        for side in ("early", "late"):
            key = (side, "insertion " + clock)
            if key not in model or key not in flat:
                raise Fault(f"no {side} insertion of {clock} in the model or in flat timing")
            rows.append((clock, "insertion " + side, budget, model[key][0], flat[key],
                         model[key][0] - flat[key], clock))

    table = [f"Models against flat timing, corner {arguments.corner} (ns; difference is model less flat, "
             "largest of any one pin)",
             f"{'group':<16} {'value':<17} {'budget':>6} {'model':>9} {'flat':>9} {'difference':>10} "
             f"{'of budget':>9}  pin"]
    for group, side, budget, worst_model, worst_flat, difference, name in rows:
        share = abs(difference) / budget
        mark = " over 5%" if share > 0.05 else ""
        table.append(f"{group:<16} {side:<17} {budget:6.2f} {worst_model:9.4f} {worst_flat:9.4f} "
                     f"{difference:+10.4f} {100 * share:8.1f}%  {name}{mark}")
        if share > 0.05:
            faults.append(f"{group} {side} differs by {difference:+.4f} ns at {name}")
    (out / f"models_{arguments.corner}.txt").write_text("\n".join(table) + "\n")
    print("\n".join(table))
    return faults


if __name__ == "__main__":
    arguments = arguments_given()
    try:
        faults = main(arguments)
    except (Fault, OSError, ValueError, KeyError) as error:
        print(f"MODELS FAIL {arguments.corner}: {error}")
        sys.exit(1)
    if faults:
        print(f"MODELS FAIL {arguments.corner}: " + "; ".join(faults))
        sys.exit(1)
    print(f"MODELS PASS {arguments.corner}")
