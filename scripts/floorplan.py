#!/usr/bin/env python3
"""Measure where the units of a routed run sit and write the floorplan tables (reStructuredText)."""

import collections
import re
import statistics

import routed_design

# Display d reads link d (copy A) and link d + 4 (copy B).
LINKS = 8
DISPLAYS = 4

# Pin that marks where each unit meets the package
PINS = {**{f"g_link[{k}]": f"link_clk[{k}]$tr_io" for k in range(LINKS)},
        **{f"g_display[{d}]": f"lvds_clk[{d}]$tr_io" for d in range(DISPLAYS)},
        "u_reg_domain": "spi_sck$tr_io", "u_clock_reset": "osc_clk$tr_io"}


def unit_of(name):
    match = re.match(r"(g_link\[\d\]|g_display\[\d\]|u_reg_domain|u_clock_reset)\.", name)
    return match.group(1) if match else None


def spread(values):
    """Middle 90 % of the coordinates, so that a few outlying cells do not widen a unit"""
    values = sorted(values)
    return values[int(0.05 * (len(values) - 1))], values[int(0.95 * (len(values) - 1))]


def centre(points):
    return round(statistics.median(x for x, y in points)), round(statistics.median(y for x, y in points))


def apart(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def measure(design, delays):
    logic = collections.defaultdict(list)
    rams = collections.defaultdict(list)
    for name, cell in design.cells.items():
        unit = unit_of(name)
        if unit is None or cell["type"] not in ("TRELLIS_FF", "TRELLIS_COMB", "DP16KD", "MULT18X18D"):
            continue
        place = design.location(name)
        if cell["type"] == "DP16KD":
            rams[unit].append((name, place))
        logic[unit].append(place)
    names = [f"g_link[{k}]" for k in range(LINKS)] + [f"g_display[{d}]" for d in range(DISPLAYS)] + \
        ["u_reg_domain", "u_clock_reset"]
    for unit in names:
        if not logic[unit]:
            raise routed_design.CheckError(f"no placed cell of {unit}")

    # Units
    unit_rows = []
    for unit in names:
        points = logic[unit]
        x_range, y_range = spread([x for x, y in points]), spread([y for x, y in points])
        if PINS[unit] not in design.cells:
            raise routed_design.CheckError(f"no I/O cell {PINS[unit]}")
        pin = design.location(PINS[unit])
        unit_rows.append([f"``{unit}``", f"{len(points):,}", "X{}, Y{}".format(*centre(points)),
                          f"X{x_range[0]} to X{x_range[1]}", f"Y{y_range[0]} to Y{y_range[1]}", len(rams[unit]),
                          f"``{PINS[unit].split('$')[0]}``, X{pin[0]}, Y{pin[1]}", apart(pin, centre(points))])

    # Line stores against the selector that reads them
    store_rows = []
    for k in range(LINKS):
        display = k % DISPLAYS
        stores = [(name, place) for name, place in rams[f"g_link[{k}]"] if ".u_line_store.ram." in name]
        if not stores:
            raise routed_design.CheckError(f"no line-store block RAM of link {k}")
        selector = centre([design.location(name) for name, cell in design.cells.items()
                           if name.startswith(f"g_display[{display}].u_selector.")
                           and cell["type"] in ("TRELLIS_FF", "TRELLIS_COMB")])
        worst_route = 0
        for name, place in stores:
            for port, bits in design.cells[name]["connections"].items():
                if not re.fullmatch(r"DO[AB]\d+", port) or not isinstance(bits[0], int):
                    continue
                for sink, pin in design.users.get(bits[0], []):
                    worst_route = max(worst_route, delays.wire.get((name, port, sink, pin), 0))
        distances = [apart(place, selector) for name, place in stores]
        store_rows.append([f"{k}", f"{display}", len(stores), "X{}, Y{}".format(*centre([p for n, p in stores])),
                           "X{}, Y{}".format(*selector), min(distances), max(distances), f"{worst_route / 1000:.2f}"])
    return unit_rows, store_rows


def write(run):
    unit_rows, store_rows = measure(run.design, run.delays)
    body = "\n".join([".. units", "",
                      routed_design.table("Placed units (tiles, the middle 90% of each unit's cells)",
                                          ["Unit", "Cells", "Median", "Columns", "Rows", "Block RAMs", "Pin",
                                           "Pin to median (tiles)"],
                                          unit_rows, [14, 9, 11, 13, 12, 9, 20, 12]),
                      ".. line stores", "",
                      routed_design.table("Line stores and the selector that reads them",
                                          ["Link", "Display", "Line-store RAMs", "RAM median", "Selector median",
                                           "Nearest RAM (tiles)", "Farthest RAM (tiles)",
                                           "Worst read-data route (ns)"],
                                          store_rows, [8, 10, 12, 14, 14, 14, 14, 14])])
    return body, f" from {run.design_path}"


if __name__ == "__main__":
    routed_design.generate(__file__, __doc__, write)
