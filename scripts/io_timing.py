#!/usr/bin/env python3
"""Routed delays at the package pins of a routed run, written as a reStructuredText table."""

import collections
import re

import check_crossings as crossings
import routed_design


def group(cell):
    return re.sub(r"\[\d+\]", "", cell.split("$")[0])


def measure(design, timing):
    found, inputs = crossings.find_crossings(design, timing)
    rows = collections.OrderedDict()

    def note(name, path, value, pins, timed):
        key = (name, path)
        if key not in rows or value > rows[key][0]:
            rows[key] = (value, pins, timed)

    def count(name):
        return sum(1 for cell, data in design.cells.items() if data["type"] == "TRELLIS_IO" and group(cell) == name)

    # Inputs into fabric flops, setup or recovery included
    for crossing in inputs:
        if crossing["dst_type"] != "TRELLIS_FF" or design.cells[crossing["src_cell"]]["type"] != "TRELLIS_IO":
            continue
        name = group(crossing["src_cell"])
        note(name, f"pad to first flop ({crossing['dst_pin']}), with its setup or recovery",
             crossing["delay"] + crossing["setup"], count(name), "reported, no limit")

    # Link data and clocks: nextpnr's own fixed figures for the I/O logic
    for name, cell in design.cells.items():
        if cell["type"] not in ("IOLOGIC", "SIOLOGIC") or not name.startswith("link_data["):
            continue
        pad = name[:-len("$IOL")]
        note("link_data", "pad to I/O logic", timing.wire((pad, "O"), (name, "PADDI")) / 1000.0,
             count("link_data"), "fixed figure")
        note("link_data", "input register setup at the I/O logic",
             timing.wire((name, "INDD"), (name, "DI")) / 1000.0 + timing.delays.check[name]["DI"] / 1000.0,
             count("link_data"), "fixed figure")
        note("link_data", "input register clock to output", timing.delays.arc[name][("CLK", "INFF")] / 1000.0,
             count("link_data"), "fixed figure")
        clock = design.net(name, "CLK")
        buffer = design.driver[clock][0]
        pad_out = design.driver[design.net(buffer, "CLKI")]
        note("link_clk", "pad to global buffer", timing.wire(pad_out, (buffer, "CLKI")) / 1000.0,
             count("link_clk"), "routed, no limit")
        note("link_clk", "global buffer to input register", timing.wire((buffer, "CLKO"), (name, "CLK")) / 1000.0,
             count("link_clk"), "modelled as zero")

    # Outputs
    for name, cell in design.cells.items():
        if cell["type"] != "TRELLIS_IO" or design.net(name, "I") is None:
            continue
        driver = design.driver.get(design.net(name, "I"))
        if driver is None:
            continue
        source = design.cells[driver[0]]
        if source["type"] == "TRELLIS_FF":
            delay = timing.delays.arc[driver[0]][("CLK", "Q")] + timing.wire(driver, (name, "I"))
            note(group(name), "flop clock to pad", delay / 1000.0, count(group(name)), "reported, no limit")
    for name, cell in design.cells.items():
        if cell["parameters"].get("ODDRXN.MODE") != "ODDR71":
            continue
        for pin in [f"TXDATA{i}" for i in range(7)]:
            bit = design.net(name, pin)
            if bit is None or bit not in design.driver:
                continue
            for domain, (delay, path) in timing.arrivals(*design.driver[bit]).items():
                if domain.startswith("pix_clk"):
                    arrival = delay + timing.wire(design.driver[bit], (name, pin)) + timing.delays.check[name][pin]
                    note(group(name[:-len("$IOL")]), "pixel flop to serializer input, with its setup",
                         arrival / 1000.0, count(group(name[:-len("$IOL")])), "yes, in the pixel clock")
    return rows


def write(run):
    rows = measure(run.design, run.timing)
    body = routed_design.table("Routed delays at the pins (worst pin of each port)",
                               ["Port", "Pins", "Path", "Delay (ns)", "Timed by nextpnr"],
                               [[f"``{name}``", pins, path, f"{value:.2f}", timed]
                                for (name, path), (value, pins, timed) in rows.items()],
                               [16, 8, 40, 12, 24])
    return body, f", {len(rows)} rows"


if __name__ == "__main__":
    routed_design.generate(__file__, __doc__, write)
