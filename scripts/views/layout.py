#!/usr/bin/env python3
"""Hand-off LEF against the GDS, the routed database and the floorplan's pin plan."""

import argparse
import math
import os
import pathlib
import re
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

SIGNAL_LAYERS = ["Metal2", "Metal3"]
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_ONLY = ["TopVia2", "TopMetal2"]
SUPPLY_LAYER = "TopMetal1"
TRACK_PITCH = {"north": 0.48, "south": 0.48, "west": 0.42, "east": 0.42}

# Database and floorplan
# The pin lists are taken by running the floorplan's own place_edge calls
# against a stand-in that prints them, so that each list, free places
# included, is the one that the flow builds.
DATABASE_FACTS = r"""
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
puts "database units [$block getDbUnitsPerMicron]"
puts "database die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach term [$block getBTerms] {
    set pins [$term getBPins]
    if {![llength $pins]} {
        puts "database bare [$term getName] [$term getIoType] [$term getSigType]"
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            puts "database pin [$term getName] [$term getIoType] [$term getSigType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}

set channel [open $::env(FLOORPLAN)]
set text [read $channel]
close $channel
set command ""
set edges {}
foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*proc bits } $command]} {
        eval $command
    } elseif {[regexp {^\s*place_edge } $command]} {
        lappend edges $command
    }
    set command ""
}
proc place_edge {side layer from to pins} {
    foreach pin $pins {
        puts "floorplan $side $layer $pin"
    }
}
foreach command $edges {
    foreach {match name} [regexp -all -inline {\$(\w+)} $command] {
        set $name 0
    }
    eval $command
}
puts "database end"
"""


class Fault(Exception):
    pass


# LEF
# Only the statements that an abstract of this block holds are taken; any
# other statement stops the check.
def read_lef(path):
    text = re.sub(r"#[^\n]*", "", pathlib.Path(path).read_text())
    tokens = text.split()
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Fault(f"{path}: ends early")
        position += 1
        return tokens[position - 1]

    def statement():
        words = []
        while (word := take()) != ";":
            words.append(word)
        return words

    def geometry(end):
        shapes = []
        layer = None
        while (word := take()) != "END":
            if word == "LAYER":
                layer = statement()[0]
            elif word == "RECT" and layer:
                values = [float(value) for value in statement() if value != "MASK"]
                if len(values) not in (4, 5):
                    raise Fault(f"{path}: RECT with {len(values)} numbers")
                shapes.append((layer, values[-4:]))
            else:
                raise Fault(f"{path}: {word} in {end} not read")
        return shapes

    abstract = {"units": None, "macros": {}}
    while position < len(tokens):
        word = take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif word == "UNITS":
            while (word := take()) != "END":
                if word == "DATABASE":
                    abstract["units"] = int(statement()[1])
                else:
                    raise Fault(f"{path}: {word} in UNITS not read")
            take()
        elif word == "MACRO":
            name = take()
            macro = {"size": None, "class": None, "pins": {}, "obstructions": []}
            while (word := take()) != "END":
                if word == "SIZE":
                    width, _, height = statement()
                    macro["size"] = (float(width), float(height))
                elif word == "CLASS":
                    macro["class"] = " ".join(statement())
                elif word in ("FOREIGN", "ORIGIN", "SYMMETRY"):
                    statement()
                elif word == "PIN":
                    pin_name = take()
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    while (word := take()) != "END":
                        if word == "DIRECTION":
                            pin["direction"] = statement()[0]
                        elif word == "USE":
                            pin["use"] = statement()[0]
                        elif word == "PORT":
                            pin["shapes"] += geometry("PORT")
                        else:
                            raise Fault(f"{path}: {word} in PIN {pin_name} not read")
                    if take() != pin_name:
                        raise Fault(f"{path}: PIN {pin_name} ends under another name")
                    macro["pins"][pin_name] = pin
                elif word == "OBS":
                    macro["obstructions"] += geometry("OBS")
                else:
                    raise Fault(f"{path}: {word} in MACRO {name} not read")
            if take() != name:
                raise Fault(f"{path}: MACRO {name} ends under another name")
            abstract["macros"][name] = macro
        elif word == "END" and take() == "LIBRARY":
            break
        else:
            raise Fault(f"{path}: {word} not read")
    if abstract["units"] is None or len(abstract["macros"]) != 1:
        raise Fault(f"{path}: expected the units and one macro")
    return abstract


# Pin plan of the integration notes
def read_pin_table(path):
    text = pathlib.Path(path).read_text()
    section = re.search(r"^Pins\n-+\n(.*?)(?=^\S[^\n]*\n[~=\-^]{3,}\n)", text, re.S | re.M)
    if not section or ".. list-table::" not in section.group(1):
        raise Fault(f"{path}: no table in section Pins")
    lines = section.group(1).split(".. list-table::", 1)[1].splitlines()[1:]
    block = []
    for line in lines:
        if line.strip() and not line.startswith(" "):
            break
        block.append(line)
    rows = [[" ".join(cell.split()) for cell in re.split(r"^\s*- ", row, flags=re.M)]
            for row in re.split(r"^\s*\* - ", "\n".join(block), flags=re.M)[1:]]
    header = rows[0]
    for column in ("Edge", "Layer", "Pins in order"):
        if column not in header:
            raise Fault(f"{path}: Pins table has no column {column}")
    counts = {"one": 1, "two": 2, "three": 3, "four": 4}
    plan = {}
    for row in rows[1:]:
        cell = dict(zip(header, row))
        listed = cell["Pins in order"]
        stated = re.search(r"\((\d+) pins\)\s*$", listed)
        listed = re.sub(r"\(\d+ pins\)\s*$", "", listed)
        names = []
        for item in [item.strip() for item in listed.split(",")]:
            bits = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", item)
            free = re.fullmatch(r"(\w+) free places?", item)
            if bits:
                low, high = int(bits.group(2)), int(bits.group(3))
                names += [f"{bits.group(1)}[{bit}]" for bit in range(low, high + 1)]
            elif free and free.group(1) in counts:
                names += [None] * counts[free.group(1)]
            elif re.fullmatch(r"\w+", item):
                names.append(item)
            else:
                raise Fault(f"{path}: pin list item '{item}' not read")
        pins = [name for name in names if name]
        if stated and int(stated.group(1)) != len(pins):
            raise Fault(f"{path}: {cell['Edge']} says {stated.group(1)} pins and lists {len(pins)}")
        places = int(cell["Places"]) if "Places" in cell else None
        stretch = re.search(r"from ([0-9.]+) to ([0-9.]+)", cell.get("Stretch (um)", ""))
        plan[cell["Edge"]] = {"layer": cell["Layer"], "pins": pins, "slots": names, "places": places,
                              "stretch": tuple(float(value) for value in stretch.groups()) if stretch else None}
    return plan


def kit_layers(path):
    layers = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and re.fullmatch(r"\d+/\d+", source):
            layers[name] = tuple(int(value) for value in source.split("/"))
    return layers


def side_of(box, width, height):
    x1, y1, x2, y2 = box
    touching = [side for side, touches in (("west", x1 == 0), ("east", x2 == width), ("south", y1 == 0),
                                           ("north", y2 == height)) if touches]
    return touching[0] if len(touching) == 1 else "+".join(touching) or "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--database", required=True, help="routed database (odb)")
    parser.add_argument("--floorplan", required=True, help="the floorplan script with the place_edge calls")
    parser.add_argument("--integration", required=True, help="integration notes with the Pins table")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    arguments = parser.parse_args()
    faults = []

    print(f"Read: {arguments.lef}")
    print(f"Read: {arguments.gds}")
    print(f"Read: {arguments.database}")
    print(f"Read: {arguments.floorplan} (place_edge calls), {arguments.integration} (Pins)")
    print(f"Read: {arguments.layers} (GDS layer numbers)")
    print("Not compared: GDS geometry other than the outline, the pins, their labels and TopMetal2 "
          "(no XOR against the database), connectivity (LVS), DRC, the LEF's obstructions against "
          "the real routing, pin places where the notes give no stretch")

    abstract = read_lef(arguments.lef)
    (name, macro), = abstract["macros"].items()
    units = abstract["units"]

    def dbu(value):
        return round(value * units)

    width, height = (dbu(value) for value in macro["size"])
    pins = {pin_name: pin for pin_name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {pin_name: pin for pin_name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}

    # Database
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as program:
        program.write(DATABASE_FACTS)
    session = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", program.name],
                             env=dict(os.environ, DATABASE=arguments.database, FLOORPLAN=arguments.floorplan),
                             capture_output=True, text=True)
    os.unlink(program.name)
    output = session.stdout + session.stderr
    if session.returncode != 0 or "database end" not in session.stdout or re.search(r"^\[?(ERROR|Error)", output, re.M):
        raise Fault("database session failed: " + " | ".join(output.strip().splitlines()[-5:]))
    database = {"pins": {}, "supplies": set(), "units": None, "die": None}
    floorplan = {}
    for line in session.stdout.splitlines():
        words = line.split()
        if words[:2] == ["database", "units"]:
            database["units"] = int(words[2])
        elif words[:2] == ["database", "die"]:
            database["die"] = [int(word) for word in words[2:]]
        elif words[:2] in (["database", "pin"], ["database", "bare"]):
            term, direction, use = words[2:5]
            if use in ("POWER", "GROUND"):
                database["supplies"].add(term)
            elif words[1] == "bare":
                faults.append(f"database port {term} has no pin shape")
            else:
                database["pins"].setdefault(term, []).append((direction, words[5], [int(word) for word in words[6:]]))
        elif words[:1] == ["floorplan"] and len(words) in (3, 4):
            entry = floorplan.setdefault(words[1], {"layer": words[2], "pins": []})
            if len(words) == 4:
                entry["pins"].append(words[3])
    if not database["units"] or not database["die"] or database["units"] % units:
        raise Fault(f"database units {database['units']} per um and die {database['die']}, LEF units {units}")
    scale = database["units"] // units
    if not floorplan:
        raise Fault(f"no place_edge call found in {arguments.floorplan}")

    # Outline
    gds = kdb.Layout()
    gds.read(arguments.gds)
    tops = gds.top_cells()
    if len(tops) != 1 or tops[0].name != name:
        raise Fault(f"GDS top cells {[cell.name for cell in tops]}, expected {name}")
    top = tops[0]
    gds_scale = round(1 / (gds.dbu * units))
    if abs(gds_scale * gds.dbu * units - 1) > 1e-9:
        raise Fault(f"GDS unit {gds.dbu} um is not a fraction of the LEF's")
    layers = kit_layers(arguments.layers)
    boundary = kdb.Region()
    for purpose in ("prBoundary.drawing", "prBoundary.boundary"):
        index = gds.find_layer(*layers[purpose])
        if index is not None:
            boundary.insert(top.shapes(index))
    extent = top.bbox()
    outline = [
        ("LEF SIZE", [0, 0, width, height]),
        ("database die area", [value / scale for value in database["die"]]),
        ("GDS prBoundary", [value / gds_scale for value in (boundary.bbox().left, boundary.bbox().bottom,
                                                              boundary.bbox().right, boundary.bbox().top)]
         if not boundary.is_empty() else None),
        ("GDS extent of the top cell", [value / gds_scale for value in (extent.left, extent.bottom,
                                                                         extent.right, extent.top)]),
    ]
    for label, box in outline:
        shown = " ".join(f"{value / units:.3f}" for value in box) if box else "none"
        print(f"Outline {label:<28} {shown}")
        if box != [0, 0, width, height]:
            faults.append(f"{label} differs from the LEF SIZE")
    if macro["class"] != "BLOCK":
        faults.append(f"LEF CLASS {macro['class']}, not BLOCK")

    # Signal pins
    if set(pins) != set(database["pins"]):
        faults.append(f"signal pins only in the LEF: {sorted(set(pins) - set(database['pins']))[:5]}, "
                      f"only in the database: {sorted(set(database['pins']) - set(pins))[:5]}")
    sides = {}
    for pin_name, pin in sorted(pins.items()):
        shapes = [(layer, [dbu(value) for value in box]) for layer, box in pin["shapes"]]
        if len(shapes) != 1:
            faults.append(f"LEF pin {pin_name} has {len(shapes)} shapes")
            continue
        layer, box = shapes[0]
        side = side_of(box, width, height)
        sides[pin_name] = (side, layer, box)
        stored = database["pins"].get(pin_name, [])
        if [(layer, box)] != [(stored_layer, [value / scale for value in stored_box])
                              for _, stored_layer, stored_box in stored]:
            faults.append(f"{pin_name}: LEF {layer} {box} against database {stored}")
        elif {"INPUT": "INPUT", "OUTPUT": "OUTPUT"}.get(pin["direction"]) != stored[0][0]:
            faults.append(f"{pin_name}: LEF direction {pin['direction']}, database {stored[0][0]}")

    # Floorplan intent
    plan = read_pin_table(arguments.integration)
    for source, intent in (("floorplan", floorplan), ("integration notes", plan)):
        for edge, entry in intent.items():
            for pin_name in entry["pins"]:
                if pin_name not in sides:
                    faults.append(f"{source}: {pin_name} is not a LEF pin")
                elif sides[pin_name][:2] != (edge, entry["layer"]):
                    faults.append(f"{pin_name}: LEF {sides[pin_name][0]} {sides[pin_name][1]}, "
                                  f"{source} {edge} {entry['layer']}")
        planned = [pin_name for entry in intent.values() for pin_name in entry["pins"]]
        if sorted(planned) != sorted(sides):
            faults.append(f"{source} places {len(planned)} pins ({len(set(planned))} different), the LEF has {len(sides)}")
    print(f"{'Edge':<6} {'Layer':<7} {'LEF pins':>8} {'first':>9} {'last':>9}  order against floorplan, notes; places")
    for edge in ("north", "south", "west", "east"):
        along = 0 if edge in ("north", "south") else 1
        placed = sorted((box[along] + box[along + 2], pin_name) for pin_name, (side, _, box) in sides.items()
                        if side == edge)
        order = [pin_name for _, pin_name in placed]
        layers_used = sorted({sides[pin_name][1] for pin_name in order})
        verdicts = []
        for source, intent in (("floorplan", floorplan), ("integration notes", plan)):
            if edge not in intent:
                faults.append(f"{source} has no {edge} edge")
                verdicts.append("missing")
            elif intent[edge]["pins"] != order:
                faults.append(f"{edge} edge: LEF order differs from the {source}")
                verdicts.append("differs")
            else:
                verdicts.append("same")
        entry = plan.get(edge, {})

        # Places along the stretch, spread as the floorplan spreads them
        places = "not given"
        if entry.get("places") is not None and entry["places"] != len(entry["slots"]):
            faults.append(f"integration notes: {edge} has {entry['places']} places and lists {len(entry['slots'])}")
            places = "differ"
        elif entry.get("stretch") and entry.get("places"):
            low, high = entry["stretch"]
            step = (high - low) / entry["places"]
            pitch = TRACK_PITCH[edge]
            centres = {pin_name: centre for centre, pin_name in placed}
            moved = []
            for index, pin_name in enumerate(entry["slots"]):
                expected = dbu(math.floor((low + (index + 0.5) * step) / pitch + 0.5) * pitch)
                if pin_name and pin_name in centres and centres[pin_name] != 2 * expected:
                    moved.append(pin_name)
            places = "differ" if moved else "same"
            if moved:
                faults.append(f"{edge}: {len(moved)} pins off their place in the notes' stretch, {moved[:3]}")
        first = placed[0][0] / 2 / units if placed else 0
        last = placed[-1][0] / 2 / units if placed else 0
        print(f"{edge:<6} {'/'.join(layers_used):<7} {len(order):8d} {first:9.2f} {last:9.2f}  {', '.join(verdicts)}; {places}")
    odd = sorted({layer for side, layer, _ in sides.values()} - set(SIGNAL_LAYERS))
    if odd:
        faults.append(f"signal pins on {odd}")

    # Bus heights, for the record
    level = [bit for bit in range(136) if f"bus_in[{bit}]" in sides and f"bus_out[{bit}]" in sides
             and sides[f"bus_in[{bit}]"][2][1] == sides[f"bus_out[{bit}]"][2][1]]
    offsets = [(sides[f"bus_out[{bit}]"][2][1] - sides[f"bus_in[{bit}]"][2][1], bit) for bit in range(136)
               if f"bus_in[{bit}]" in sides and f"bus_out[{bit}]" in sides]
    if offsets:
        largest = max(offsets, key=lambda pair: abs(pair[0]))
        print(f"Bus: bus_out[k] at the height of bus_in[k] for {len(level)} of 136 bits, largest offset "
              f"{largest[0] / units:+.2f} um (bit {largest[1]})")

    # Supply pins
    if set(supplies) != database["supplies"]:
        faults.append(f"supply pins {sorted(supplies)} in the LEF, {sorted(database['supplies'])} in the database")
    for pin_name, pin in sorted(supplies.items()):
        used = sorted({layer for layer, _ in pin["shapes"]})
        print(f"Supply {pin_name}: {len(pin['shapes'])} shapes on {', '.join(used) or 'nothing'}")
        if used != [SUPPLY_LAYER]:
            faults.append(f"supply pin {pin_name} on {used}")

    # Obstructions
    die = kdb.Region(kdb.Box(0, 0, width, height))
    covered = {}
    for layer, box in macro["obstructions"]:
        covered.setdefault(layer, kdb.Region()).insert(kdb.Box(*[dbu(value) for value in box]))
    for layer in OBSTRUCTED:
        whole = layer in covered and (die - covered[layer]).is_empty()
        print(f"Obstruction {layer:<10} {'whole outline' if whole else 'NOT the whole outline'}")
        if not whole:
            faults.append(f"LEF obstruction on {layer} does not cover the outline")
    extra = sorted(set(covered) - set(OBSTRUCTED))
    if extra:
        faults.append(f"LEF obstructions on {extra}")

    # Layers of the chip
    lef_chip = [layer for pin in macro["pins"].values() for layer, _ in pin["shapes"]
                if layer in CHIP_ONLY] + [layer for layer, _ in macro["obstructions"] if layer in CHIP_ONLY]
    gds_chip = []
    for entry, (layer, datatype) in sorted(layers.items()):
        if entry.split(".")[0] in CHIP_ONLY:
            index = gds.find_layer(layer, datatype)
            if index is not None and not kdb.Region(top.begin_shapes_rec(index)).is_empty():
                gds_chip.append(f"{entry} {layer}/{datatype}")
    print(f"TopMetal2, TopVia2: {len(lef_chip)} LEF shapes, GDS layers with shapes: {', '.join(gds_chip) or 'none'}")
    if lef_chip or gds_chip:
        faults.append("TopMetal2 or TopVia2 is used")

    # GDS pins and labels
    missing = []
    for pin_name, (side, layer, box) in sorted(sides.items()):
        shape = kdb.Box(*[value * gds_scale for value in box])
        pin_index = gds.find_layer(*layers[f"{layer}.pin"])
        text_index = gds.find_layer(*layers[f"{layer}.text"])
        boxes = [item.box for item in top.shapes(pin_index).each(kdb.Shapes.SBoxes)] if pin_index is not None else []
        labels = [item.text for item in top.shapes(text_index).each(kdb.Shapes.STexts)] if text_index is not None else []
        if shape not in boxes or not any(label.string == pin_name and shape.contains(kdb.Point(label.x, label.y))
                                         for label in labels):
            missing.append(pin_name)
    for pin_name, pin in sorted(supplies.items()):
        pin_index = gds.find_layer(*layers[f"{SUPPLY_LAYER}.pin"])
        text_index = gds.find_layer(*layers[f"{SUPPLY_LAYER}.text"])
        drawn = kdb.Region(top.shapes(pin_index)) if pin_index is not None else kdb.Region()
        wanted = kdb.Region()
        for layer, box in pin["shapes"]:
            wanted.insert(kdb.Box(*[dbu(value) * gds_scale for value in box]))
        labelled = text_index is not None and any(item.text.string == pin_name
                                                  for item in top.shapes(text_index).each(kdb.Shapes.STexts))
        if not (wanted - drawn).is_empty() or not labelled:
            missing.append(pin_name)
    print(f"GDS pin shapes and labels: {len(sides) + len(supplies) - len(missing)} of {len(sides) + len(supplies)} "
          "LEF pins found")
    if missing:
        faults.append(f"GDS lacks the pin shape or label of {missing[:5]}")
    return faults


if __name__ == "__main__":
    try:
        faults = main()
    except (Fault, OSError, ValueError, KeyError, RuntimeError) as error:
        print(f"LAYOUT FAIL: {error}")
        sys.exit(1)
    if faults:
        for fault in faults[:40]:
            print(f"  {fault}")
        print(f"LAYOUT FAIL: {len(faults)} differences")
        sys.exit(1)
    print("LAYOUT PASS")
