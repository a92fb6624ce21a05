#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ABOVE_M7 = ("V7", "M8", "V8", "M9", "V9", "Pad")


class InputError(Exception):
    pass


def one_file(folder, pattern):
    found = sorted(glob.glob(os.path.join(folder, pattern)))
    if len(found) != 1:
        raise InputError(f"expected one {pattern} in {folder}, found {len(found)}")
    return found[0]


def read_text(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}") from error


# layer numbers of the kit, by name, from its layer properties, technology and DRC deck
def kit_layers(kit):
    properties = one_file(os.path.join(kit, "KLayout"), "*.lyp")
    technology = one_file(os.path.join(kit, "KLayout"), "*.lyt")
    deck = one_file(os.path.join(kit, "drc"), "*.lydrc")

    by_name = {}
    known = set()
    try:
        root = ElementTree.fromstring(read_text(properties))
    except ElementTree.ParseError as error:
        raise InputError(f"cannot parse {properties}: {error}") from error
    for entry in root.iter("properties"):
        source = entry.findtext("source") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if not match:
            continue
        number = (int(match.group(1)), int(match.group(2)))
        known.add(number)
        # names read "75 / 0 V7 drawing"
        name = re.match(r"\s*\d+\s*/\s*\d+\s+(\S+)", entry.findtext("name") or "")
        if name:
            by_name.setdefault(name.group(1), set()).add(number)
    if not known:
        raise InputError(f"no layer read from {properties}")

    mapped = {}
    text = read_text(technology)
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text):
        mapped[name] = (int(layer), int(datatype))
    for name, layer, datatype in re.findall(r"<symbols>(\w+)='(\d+)/(\d+)'</symbols>", text):
        mapped.setdefault(name, (int(layer), int(datatype)))
    if not mapped:
        raise InputError(f"no layer map read from {technology}")

    drc_inputs = {}
    for name, layer, datatype in re.findall(r"^\s*(\w+)\s*=\s*input\((\d+),\s*(\d+)\)", read_text(deck), re.M):
        drc_inputs[name.lower()] = (int(layer), int(datatype))
    if not drc_inputs:
        raise InputError(f"no layer input read from {deck}")
    known.update(mapped.values())
    known.update(drc_inputs.values())

    # the metal and via layers by their display names, the pad by the DRC deck; every file that names one agrees
    numbers = {}
    for name in ABOVE_M7:
        required = drc_inputs if name == "Pad" else by_name
        key = name.lower() if name == "Pad" else name
        if key not in required:
            raise InputError(f"layer {name} not found in {deck if name == 'Pad' else properties}")
        seen = set()
        if name in by_name:
            seen.update(layer for layer, _ in by_name[name])
        if name in mapped:
            seen.add(mapped[name][0])
        if name.lower() in drc_inputs:
            seen.add(drc_inputs[name.lower()][0])
        if len(seen) != 1:
            raise InputError(f"layer {name} has the numbers {sorted(seen)} in the kit files")
        numbers[name] = seen.pop()

    special = {}
    for tag in ("placement-blockage-layer", "region-layer", "cell-outline-layer"):
        match = re.search(rf"<{tag}>([^<]+)</{tag}>", text)
        if match:
            special[tag] = match.group(1)
    return numbers, known, set(special.values()), [properties, technology, deck]


# layers that the stream gives a number of its own, named by reading the DEF as the stream does
def stream_names(def_path, technology_path):
    tech = db.Technology()
    tech.load(technology_path)
    options = tech.load_layout_options
    options.lefdef_config.warn_level = 0
    layout = db.Layout()
    layout.read(def_path, options)
    return {(info.layer, info.datatype): info.name for info in layout.layer_infos() if info.name}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", default="lpm_slice")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lyt")
    args = parser.parse_args()

    lines = []
    failures = []

    def note(line):
        lines.append(line)
        print(line)

    def verdict(name, problems, summary):
        if problems:
            failures.append(name)
            note(f"FAIL {name}: {'; '.join(problems)}")
        else:
            note(f"PASS {name}: {summary}")

    try:
        numbers, known, stream_only, kit_files = kit_layers(args.kit)
        note("kit layers above M7: " + ", ".join(f"{name} {number}" for name, number in numbers.items()))
        note("kit files: " + " ".join(kit_files))

        if not os.path.isfile(args.gds):
            raise InputError(f"no GDS at {args.gds}")
        layout = db.Layout()
        try:
            layout.read(args.gds)
        except RuntimeError as error:
            raise InputError(f"cannot read {args.gds}: {error}") from error
        top = layout.cell(args.top)
        if top is None:
            raise InputError(f"{args.gds} has no cell {args.top}")
        tops = [cell.name for cell in layout.top_cells()]
        note(f"GDS {args.gds}: {layout.cells()} cells, top {', '.join(tops)}, "
             f"{len(layout.layer_indexes())} layers, dbu {layout.dbu} um")
        if tops != [args.top]:
            note(f"other top cells: {', '.join(name for name in tops if name != args.top)}")

        # every shape of every cell in the file counts, placed or not
        counts = {}
        where = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            total = 0
            for cell in layout.each_cell():
                size = cell.shapes(index).size()
                if size and (info.layer, info.datatype) not in where:
                    where[(info.layer, info.datatype)] = cell.name
                total += size
            if total:
                counts[(info.layer, info.datatype)] = total

        problems = []
        above_numbers = {number: name for name, number in numbers.items()}
        for (layer, datatype), total in sorted(counts.items()):
            if layer in above_numbers:
                problems.append(f"{total} shapes on {above_numbers[layer]} ({layer}/{datatype}), "
                                f"first in cell {where[(layer, datatype)]}")
        verdict("no shape above M7 in the GDS", problems,
                f"no shape on {', '.join(f'{name} ({number})' for name, number in numbers.items())}")

        # A DEF layer that the stream's map has no number for gets a free number of its
        # own, so a shape on such a layer would pass unseen above.
        unmapped = {key: total for key, total in counts.items() if key not in known}
        names = {}
        if unmapped and args.def_path and args.lyt:
            for path in (args.def_path, args.lyt):
                if not os.path.isfile(path):
                    raise InputError(f"no file {path}")
            names = stream_names(args.def_path, args.lyt)
        problems = []
        explained = []
        for (layer, datatype), total in sorted(unmapped.items()):
            name = names.get((layer, datatype))
            if name in stream_only:
                explained.append(f"{layer}/{datatype} {name} ({total})")
            else:
                problems.append(f"{total} shapes on {layer}/{datatype}, "
                                f"{'named ' + name if name else 'not named by any kit file'}")
        verdict("every GDS layer is a kit layer", problems,
                f"{len(counts)} layers with shapes"
                + (f", stream-only layers {', '.join(explained)}" if explained else ""))
    except (InputError, OSError, RuntimeError) as error:
        failures.append("input")
        note(f"FAIL input: {error}")

    if failures:
        note(f"GDS LAYER CHECK FAIL: {', '.join(failures)}")
    else:
        note("GDS LAYER CHECK PASS")
    try:
        with open(args.report, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"GDS LAYER CHECK FAIL: cannot write {args.report}: {error}")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
