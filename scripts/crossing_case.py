#!/usr/bin/env python3
"""Cut a small crossing-check case out of a routed run: the worst crossing of every kind and
each cross-domain path of its nextpnr report."""

import argparse
import json
import re
import sys
from pathlib import Path

import check_crossings as crossings

SEQUENTIAL = {"TRELLIS_FF", "TRELLIS_IO", "DP16KD", "IOLOGIC", "SIOLOGIC", "MULT18X18D"} | crossings.Timing.CLOCK_CELLS
CLOCK_PINS = ("CLK", "CLKA", "CLKB", "WCK", "ECLK", "CLKI", "ECLKI")


def fan_in(design, cell, pin, keep):
    """Cells of the combinational cone behind one input pin, down to its launch points"""
    pending = [(cell, pin)]
    while pending:
        cell, pin = pending.pop()
        bit = design.net(cell, pin)
        if bit is None or bit not in design.driver:
            continue
        source = design.driver[bit][0]
        if source in keep:
            continue
        keep.add(source)
        cell_type = design.cells[source]["type"]
        if cell_type in SEQUENTIAL or design.cells[source]["parameters"].get("MODE") == "DPRAM":
            continue
        for port, direction in design.cells[source]["port_directions"].items():
            if direction == "input":
                pending.append((source, port))


def fan_out_to_flop(design, timing, cell, keep):
    """Cells from a LUT RAM output to the first flop that it reaches"""
    pending = [(design.net(cell, "F"), ())]
    seen = set()
    while pending:
        bit, path = pending.pop(0)
        if bit is None or bit in seen:
            continue
        seen.add(bit)
        for sink, pin in design.users.get(bit, []):
            if timing.endpoint(sink, pin):
                keep.update(path + (sink,))
                fan_in(design, sink, pin, keep)
                return
            for (inp, out) in timing.delays.arc.get(sink, {}):
                if inp == pin:
                    pending.append((design.net(sink, out), path + (sink,)))
    raise crossings.CheckError(f"LUT RAM {cell} reaches no flop")


def clock_trees(design, keep):
    """Every buffer and divider between a kept cell and its clock root"""
    pending = list(keep)
    while pending:
        cell = pending.pop()
        for pin in CLOCK_PINS:
            bit = design.net(cell, pin)
            if bit is None or bit not in design.driver:
                continue
            source = design.driver[bit][0]
            if design.cells[source]["type"] in ("DCCA", "TRELLIS_ECLKBUF", "TRELLIS_IO", "CLKDIVF", "ECLKSYNCB",
                                                "EHXPLLL") and source not in keep:
                keep.add(source)
                if design.cells[source]["type"] in ("DCCA", "TRELLIS_ECLKBUF"):
                    pending.append(source)


def select(design, timing):
    found, inputs = crossings.find_crossings(design, timing)
    worst = {}
    for crossing in found:
        kind = crossings.classify(crossing)
        if kind is None:
            continue
        margin = crossing["delay"] + crossing["setup"] - kind[5](crossing["src_domain"], crossing["dst_domain"])
        if kind[0] not in worst or margin > worst[kind[0]][0]:
            worst[kind[0]] = (margin, crossing)
    input_rows = [(c, crossings.input_kind(c)) for c in inputs]
    input_rows = [(c, kind) for c, kind in input_rows if kind is not None]
    for crossing, kind in input_rows:
        margin = crossing["delay"] + crossing["setup"] - crossings.period(crossing["dst_domain"])
        if kind[0] not in worst or margin > worst[kind[0]][0]:
            worst[kind[0]] = (margin, crossing)
    chosen = [entry[1] for entry in worst.values()]

    # Synchronizer chains as the check finds them, the one with the longest route between its
    # flops per kind
    receivers = {}
    for crossing, kind in [(c, crossings.classify(c)) for c in found] + input_rows:
        if kind is not None and kind[0] in crossings.CHAINED_KINDS:
            receivers.setdefault(kind[0], {})[crossing["dst_cell"]] = crossing
    partner = {}
    for name, cells in receivers.items():
        longest = None
        for first, crossing in sorted(cells.items()):
            if any(design.driver.get(design.net(first, pin), (None,))[0] in cells for pin in ("M", "DI")):
                continue
            second = crossings.second_cell(design, timing, first)
            partner[first], partner[second] = second, first
            domain, route, tiles = crossings.second_stage(design, timing, first)
            if longest is None or route / crossings.period(domain) > longest[0]:
                longest = (route / crossings.period(domain), crossing)
        chosen.append(longest[1])
    return chosen, partner


def report_paths(path):
    """Entries of the nextpnr report between two clocks or to an endpoint without one"""
    entries = json.loads(Path(path).read_text())["critical_paths"]
    entries = [entry for entry in entries if not entry["from"].startswith(crossings.ASYNC)
               and entry["from"] != entry["to"]]
    for entry in entries:
        for step in entry["path"]:
            step.pop("sources", None)
    return entries


def cut(design, timing, paths):
    keep = set()
    chosen, partner = select(design, timing)
    for crossing in chosen:
        keep.update((crossing["src_cell"], crossing["dst_cell"]))
        fan_in(design, crossing["dst_cell"], crossing["dst_pin"], keep)

    # The endpoint of every reported path with its whole cone, so that the check finds the
    # same worst path per clock pair as the report
    for entry in paths:
        end = entry["path"][-1]["to"]
        if end["cell"] in design.cells and design.cells[end["cell"]]["type"] != "TRELLIS_IO":
            keep.add(end["cell"])
            fan_in(design, end["cell"], end["port"], keep)

    # Both flops of every synchronizer chain that the cut touches, each with all its inputs
    pending = sorted(keep)
    while pending:
        other = partner.get(pending.pop())
        if other is None or other in keep:
            continue
        before = set(keep)
        keep.add(other)
        for pin in ("M", "DI", "LSR"):
            fan_in(design, other, pin, keep)
        pending += sorted(keep - before)

    # One dual-clock memory of every kind, with the path to a reading flop
    for name, cell_type, pattern, directions, protocol in crossings.STORAGE_KINDS:
        cell = next((cell for cell in sorted(design.cells) if design.cells[cell]["type"] == cell_type
                     and re.fullmatch(pattern, cell)), None)
        if cell is None:
            raise crossings.CheckError(f"no {name} cell to cut")
        keep.add(cell)
        if cell_type == "TRELLIS_COMB":
            fan_out_to_flop(design, timing, cell, keep)
    clock_trees(design, keep)
    return keep


def write_design(design, source, keep, path, note, moved):
    data = json.loads(Path(source).read_text())
    top = next(m for m in data["modules"].values() if m.get("attributes", {}).get("top"))
    module_of = {cell: moved.get(cell, design.module(cell)) for cell in keep}
    modules = sorted(set(module_of.values()) - {None})
    line_of = {name: number for number, name in enumerate(modules, 1)}
    cells = {}
    bits = set()
    for name in sorted(keep):
        cell = dict(top["cells"][name])
        attributes = {"NEXTPNR_BEL": cell["attributes"]["NEXTPNR_BEL"]} if "NEXTPNR_BEL" in cell["attributes"] else {}
        module = module_of[name]
        if module:
            attributes["src"] = f"rtl/modules.txt:{line_of[module]}.1"
        cell["attributes"] = attributes
        cell["parameters"] = {key: value for key, value in cell["parameters"].items() if not key.startswith("INITVAL")}
        cells[name] = cell
        for port_bits in cell["connections"].values():
            bits.update(bit for bit in port_bits if isinstance(bit, int))
    netnames = {name: {"hide_name": net.get("hide_name", 0), "bits": net["bits"]}
                for name, net in top["netnames"].items() if any(bit in bits for bit in net["bits"])}
    result = {"creator": f"scripts/crossing_case.py, cut from {note}",
              "modules": {"top": {"attributes": top["attributes"], "settings": top["settings"], "ports": {},
                                  "cells": cells, "netnames": netnames}}}
    Path(path).write_text(json.dumps(result, indent=1) + "\n")
    return modules


def write_sdf(source, keep, path, stretch, wires):
    program = " ".join(["scripts/crossing_case.py"] + [f"--stretch {cell}={ns}" for cell, ns in stretch.items()]
                       + [f"--wire {sink}={ns}" for sink, ns in wires.items()])
    interconnect = re.compile(r"\s*\(INTERCONNECT ((?:\\.|\S)+) ((?:\\.|\S)+) ")
    instance = re.compile(r"\s*\(INSTANCE ?((?:\\.|[^)])*)\)")
    out = []
    block = []

    def flush():
        if not block:
            return
        name = next((crossings.unescape(m.group(1)) for line in block for m in [instance.match(line)] if m), None)
        if name == "":
            for line in block:
                match = interconnect.match(line)
                if not match or all(crossings.split_pin(match.group(i))[0] in keep for i in (1, 2)):
                    source_pin = crossings.split_pin(match.group(1)) if match else None
                    sink_pin = crossings.split_pin(match.group(2)) if match else None
                    delay = None
                    if source_pin and source_pin[1] == "Q" and source_pin[0] in stretch \
                            and sink_pin[1] in ("M", "DI"):
                        delay = round(stretch[source_pin[0]] * 1000)
                    if sink_pin and ".".join(sink_pin) in wires:
                        delay = round(wires[".".join(sink_pin)] * 1000)
                    if delay is not None:
                        line = re.sub(r"\(\d+:\d+:\d+\)", f"({delay}:{delay}:{delay})", line)
                    out.append(line)
        elif name in keep:
            out.extend(block)

    with open(source) as lines:
        for line in lines:
            if line.rstrip() == "  (CELL":
                flush()
                block = [line]
            elif block:
                block.append(line)
            else:
                out.append(line.replace('(PROGRAM "nextpnr")', f'(PROGRAM "{program}")'))
    if block and block[-1].rstrip() == ")":
        block.pop()
    flush()
    out.append(")\n")
    Path(path).write_text("".join(out))


def pairs(values, parse):
    result = {}
    for value in values:
        cell, _, setting = value.rpartition("=")
        result[cell] = parse(setting)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="routed design written by nextpnr --write")
    parser.add_argument("--sdf", required=True, help="SDF written by nextpnr from that design")
    parser.add_argument("--root", default=".", help="checkout that holds rtl/")
    parser.add_argument("--note", required=True, help="the run that the case is cut from, recorded in the case")
    parser.add_argument("--out", required=True,
                        help="case folder, gets placed.json, routed.sdf, rtl/modules.txt and report.json")
    parser.add_argument("--base", help="case folder whose identical files are not written again")
    parser.add_argument("--report", help="nextpnr --report JSON of the run, whose cross-domain paths the case keeps")
    parser.add_argument("--stretch", action="append", default=[], metavar="CELL=NS",
                        help="route from this synchronizer flop to the next one, in ns")
    parser.add_argument("--wire", action="append", default=[], metavar="CELL.PIN=NS",
                        help="route into this input pin, in ns")
    parser.add_argument("--move", action="append", default=[], metavar="CELL=MODULE",
                        help="attribute the cell to another RTL module")
    args = parser.parse_args()

    try:
        design = crossings.Design(args.design, args.root)
        timing = crossings.Timing(design, crossings.Delays(args.sdf))
        paths = report_paths(args.report) if args.report else []
        keep = cut(design, timing, paths)
    except (crossings.CheckError, OSError, ValueError, KeyError) as error:
        print(f"crossing_case: {error}")
        return 1
    stretch = pairs(args.stretch, float)
    moved = pairs(args.move, str)
    wires = pairs(args.wire, float)
    for cell in list(stretch) + list(moved) + [sink.rpartition(".")[0] for sink in wires]:
        if cell not in keep:
            print(f"crossing_case: {cell} is not in the case")
            return 1
    for sink in wires:
        cell, _, pin = sink.rpartition(".")
        bit = design.net(cell, pin)
        if bit is None or design.driver.get(bit, (None,))[0] not in keep:
            print(f"crossing_case: {sink} has no routed input in the case")
            return 1

    out = Path(args.out)
    (out / "rtl").mkdir(parents=True, exist_ok=True)
    modules = write_design(design, args.design, keep, out / "placed.json", args.note, moved)
    write_sdf(args.sdf, keep, out / "routed.sdf", stretch, wires)
    (out / "rtl" / "modules.txt").write_text("".join(f"module {name}\n" for name in modules))
    names = ["placed.json", "routed.sdf", "rtl/modules.txt"]
    if args.report:
        (out / "report.json").write_text(json.dumps({"critical_paths": paths}, indent=1) + "\n")
        names.append("report.json")
    if args.base:
        for name in names:
            base = Path(args.base) / name
            if base.exists() and base.read_bytes() == (out / name).read_bytes():
                (out / name).unlink()
        if not any((out / "rtl").iterdir()):
            (out / "rtl").rmdir()
    print(f"crossing_case: {out}, {len(keep)} cells in {len(modules)} modules")
    return 0

if __name__ == "__main__":
    sys.exit(main())
