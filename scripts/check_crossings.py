#!/usr/bin/env python3
"""Check every clock-domain crossing of the routed image against its delay bound."""

import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


# Clock roots as they appear after routing: a clock pin or the cell that makes the clock
CLOCKS = [
    (r"link_clk\[(\d)\]", r"link_clk[\1]"),
    (r"osc_clk", "reg_clk"),
    (r"u_clock_reset\.u_div_l", "pix_clk_l"),
    (r"u_clock_reset\.u_div_r", "pix_clk_r"),
    (r"u_clock_reset\.u_eclk_l", "eclk_l"),
    (r"u_clock_reset\.u_eclk_r", "eclk_r"),
]

FREQUENCIES = [(r"link_clk\[\d\]", 106.25), (r"reg_clk", 50.0), (r"pix_clk_[lr]", 65.0), (r"eclk_[lr]", 227.5)]

# Share of the destination period that the route between the first and second flop of a
# synchronizer may take from the metastability resolution time
ADJACENT_SHARE = 0.10

# Metastability of a fabric flop, assumed because the family has no published figure. The
# data rate of a pin is that of the fastest host clock edge, the SPI clock's. The PLL lock gets
# the same rate, far above its own.
TAU_NS = 0.100
T0_NS = 0.020
PIN_TRANSITIONS_MHZ = 10.0

# Synchronizer failures of the whole image: 30 years of service, 10,000 units, and at most 0.01
# expected failures over the fleet's life. Every chain gets an equal share.
IMAGE_MTBF_YEARS = 30 * 10000 / 0.01

START_UP_CYCLES = 16
SHADOW_CYCLES = 3


def period(domain):
    for pattern, mhz in FREQUENCIES:
        if re.fullmatch(pattern, domain):
            return 1000.0 / mhz
    raise CheckError(f"no frequency for clock {domain}")


def mtbf_years(resolution, clock_period, data_rate):
    """MTBF of one two-flop chain with the given resolution time, in years"""
    if resolution <= 0:
        return 0.0
    failures = T0_NS * 1e-9 * (1000.0 / clock_period) * 1e6 * data_rate * 1e6
    return math.exp(resolution / TAU_NS) / failures / (365.25 * 24 * 3600)


def side(domain):
    return re.sub(r"\[\d\]|_[lr]$", "", domain)


# Kinds of crossing, each a known list of source modules, receiving module and pins. A
# crossing belongs to the first kind that matches it. Bounds are in ns and include the setup
# or recovery time of the receiving pin.
def one_destination_period(source, destination):
    return period(destination)


def faster_period(source, destination):
    return min(period(source), period(destination))


def shadow_hold(source, destination):
    return SHADOW_CYCLES * period(source)


def start_up_step(source, destination):
    return START_UP_CYCLES * period("reg_clk")


FIRST_FLOP = ("M", "DI")
LEVEL_SOURCES = {"line_selector", "vashon_top", "link_reset_ctrl", "link_capture", "link_clock_monitor",
                 "reset_sync"}
PATH_KINDS = [
    ("sync_bit level", LEVEL_SOURCES, {"sync_bit"}, FIRST_FLOP, "pix>link reg>pix pix>reg link>reg link>pix",
     one_destination_period, "one destination period"),
    ("pulse_sync toggle", {"pulse_sync"}, {"sync_bit"}, FIRST_FLOP, "link>reg reg>link reg>pix",
     one_destination_period, "one destination period"),
    ("bus_sync request and acknowledge", {"bus_sync"}, {"sync_bit"}, FIRST_FLOP,
     "reg>pix pix>reg link>reg reg>link",
     one_destination_period, "one destination period"),
    ("record FIFO Gray pointer", {"record_fifo"}, {"sync_bit"}, FIRST_FLOP, "link>pix pix>link",
     faster_period, "one period of the faster clock"),
    ("bus_sync data, configuration", {"bus_sync"}, {"bus_sync"}, FIRST_FLOP, "reg>pix",
     one_destination_period, "one destination period"),
    ("bus_sync data, display status and events", {"bus_sync"}, {"bus_sync"}, FIRST_FLOP, "pix>reg",
     one_destination_period, "one destination period"),
    # The reset epoch stamped on a word travels with it and gates its capture.
    ("bus_sync data, link counters", {"bus_sync"}, {"bus_sync"},
     FIRST_FLOP + ("CE",), "link>reg",
     one_destination_period, "one destination period"),
    ("configuration shadow", {"vashon_top"}, {"vashon_top"}, FIRST_FLOP, "reg>link",
     shadow_hold, f"{SHADOW_CYCLES} reg_clk periods of request stretch"),
    ("reset assertion", {"link_reset_ctrl", "vashon_top", "reg_bank", "clock_reset"}, {"reset_sync"}, ("LSR",),
     "reg>link reg>pix", one_destination_period, "one destination period"),
    ("display reset status", {"reset_sync"}, {"reg_domain"}, FIRST_FLOP, "pix>reg",
     one_destination_period, "one destination period"),
    ("start-up sequence", {"clock_reset"}, {"ODDR71B", "clock_reset"}, ("LSR", "RST", "STOP"),
     "reg>pix reg>eclk", start_up_step, f"{START_UP_CYCLES} reg_clk periods between sequence steps"),
]

# Inputs without a launching flop, each a source, receiving modules, pins and destinations. The
# link data are sampled by their own recovered clock in the I/O cell, and every other input pin
# enters a synchronizer. The PLL lock enters the start-up sequence's sync_bit in clock_reset.
INPUT_KINDS = [
    ("pin into synchronizer", "pin", {"sync_bit", "reset_sync"}, ("M", "DI", "LSR"), "link reg",
     "one destination period"),
    ("PLL lock", "EHXPLLL.LOCK", {"sync_bit"}, ("M", "DI"), "reg", "one destination period"),
]

# Kinds whose receiving flop is the first of a two-flop synchronizer
CHAINED_KINDS = ("sync_bit level", "pulse_sync toggle", "bus_sync request and acknowledge", "record FIFO Gray pointer",
                 "reset assertion", "display reset status", "pin into synchronizer", "PLL lock")

# Dual-clock storage, written on one clock and read on another. No routed path crosses it,
# and the protocol named here keeps write and read apart.
STORAGE_KINDS = [
    ("line-store block RAM", "DP16KD", r"g_link\[\d\]\.u_path\.u_line_store\.ram\..*", "link>pix",
     "slot busy flag and guard"),
    ("fail-pattern block RAM", "DP16KD", r"g_display\[\d\]\.u_formatter\.pattern\..*", "reg>pix",
     "host writes, a pixel read may see the old or new word"),
    ("record FIFO storage", "TRELLIS_COMB", r"g_link\[\d\]\.u_path\.u_line_store\.u_records\.mem\..*", "link>pix",
     "entry written before its Gray pointer moves"),
]


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    text = unescape(text)
    cut = text.rfind("/")
    if cut <= 0:
        raise CheckError(f"SDF pin '{text}' has no instance")
    return text[:cut], text[cut + 1:]


class Design:
    def __init__(self, path, root):
        self.root = Path(root)
        self.modules = {}
        try:
            data = json.loads(Path(path).read_text())
            modules = data["modules"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise CheckError(f"cannot read the routed design {path}: {error}")
        tops = [m for m in modules.values() if m.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise CheckError(f"{path}: expected one top module, found {len(tops)}")
        top = tops[0]
        if "route" not in top.get("settings", {}):
            raise CheckError(f"{path}: the design is not routed")
        self.cells = top["cells"]
        self.net_name = {}
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.net_name[bit] = name
        self.driver = {}
        self.users = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if cell["port_directions"][port] == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.users[bit].append((name, port))

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port) or []
        return bits[0] if bits and isinstance(bits[0], int) else None

    def location(self, cell):
        match = re.match(r"X(\d+)/Y(\d+)/", self.cells[cell]["attributes"].get("NEXTPNR_BEL", ""))
        if not match:
            raise CheckError(f"cell {cell} is not placed")
        return int(match.group(1)), int(match.group(2))

    def module(self, cell):
        """RTL module that holds the cell, from its source attribute"""
        source = self.cells[cell]["attributes"].get("src", "").split("|")[0]
        match = re.fullmatch(r"(rtl/[^:]+):(\d+)\.\d+(-\d+\.\d+)?", source)
        if not match:
            return None
        path, line = match.group(1), int(match.group(2))
        if path not in self.modules:
            try:
                text = (self.root / path).read_text().splitlines()
            except OSError as error:
                raise CheckError(f"cannot read {path} to place cell {cell}: {error.strerror}")
            starts = [(number, m.group(1)) for number, text_line in enumerate(text, 1)
                      for m in [re.match(r"\s*module\s+(\w+)", text_line)] if m]
            self.modules[path] = starts
        owner = None
        for number, name in self.modules[path]:
            if number <= line:
                owner = name
        if owner is None:
            raise CheckError(f"{cell}: {source} lies outside every module")
        return owner


class Delays:
    TRIPLE = r"\((-?\d+):(-?\d+):(-?\d+)\)"

    def __init__(self, path):
        self.wire = {}
        self.arc = collections.defaultdict(dict)
        self.check = collections.defaultdict(dict)
        interconnect = re.compile(r"\s*\(INTERCONNECT ((?:\\.|\S)+) ((?:\\.|\S)+) %s %s\)" % (self.TRIPLE, self.TRIPLE))
        instance = re.compile(r"\s*\(INSTANCE ?((?:\\.|[^)])*)\)")
        iopath = re.compile(r"\s*\(IOPATH (\S+) (\S+) %s %s\)" % (self.TRIPLE, self.TRIPLE))
        setuphold = re.compile(r"\s*\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) \S+\) %s"
                               % self.TRIPLE)
        current = None
        try:
            lines = open(path)
        except OSError as error:
            raise CheckError(f"cannot read the SDF {path}: {error.strerror}")
        with lines:
            first = lines.readline()
            if not first.startswith("(DELAYFILE"):
                raise CheckError(f"{path} is not an SDF file")
            timescale = None
            for line in lines:
                match = interconnect.match(line)
                if match:
                    key = split_pin(match.group(1)) + split_pin(match.group(2))
                    self.wire[key] = max(int(match.group(5)), int(match.group(8)))
                    continue
                match = instance.match(line)
                if match:
                    current = unescape(match.group(1))
                    continue
                match = iopath.match(line)
                if match:
                    self.arc[current][(match.group(1), match.group(2))] = max(int(match.group(5)), int(match.group(8)))
                    continue
                match = setuphold.match(line)
                if match:
                    pin = match.group(1)
                    self.check[current][pin] = max(self.check[current].get(pin, 0), int(match.group(4)))
                    continue
                if "TIMESCALE" in line:
                    timescale = line.split()[-1].rstrip(")")
                elif line.strip().strip(")") and not line.strip().startswith("("):
                    raise CheckError(f"{path}: unparsed line: {line.strip()[:120]}")
                elif line.strip().startswith("(") and not re.match(
                        r"\s*\((CELL|CELLTYPE|DELAY|ABSOLUTE|TIMINGCHECK|SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER)\b",
                        line):
                    raise CheckError(f"{path}: unparsed line: {line.strip()[:120]}")
        if timescale != "1ps":
            raise CheckError(f"{path}: timescale {timescale}, expected 1ps")
        if not self.wire:
            raise CheckError(f"{path}: no interconnect delays")


class Timing:
    CLOCK_CELLS = {"CLKDIVF", "ECLKSYNCB", "EHXPLLL", "ECLKBRIDGECS", "DCCA", "TRELLIS_ECLKBUF"}

    def __init__(self, design, delays):
        self.design = design
        self.delays = delays
        self.arrival = {}
        self.clock_nets = set()
        for name, cell in design.cells.items():
            if self.reset_buffer(name):
                continue
            for pin in ("CLK", "CLKA", "CLKB", "WCK", "ECLK", "CLKI", "ECLKI", "CLK0", "CLKFB"):
                bit = design.net(name, pin)
                if bit is not None and (cell["type"] not in ("TRELLIS_COMB",) or pin == "WCK"):
                    self.clock_nets.add(bit)

    def reset_buffer(self, cell):
        # A primary clock buffer fed by a reset synchronizer is a buffer on a data path. One
        # fed by any other flop would be a divided clock, which the check does not model.
        if self.design.cells[cell]["type"] != "DCCA":
            return False
        bit = self.design.net(cell, "CLKI")
        source = self.design.driver.get(bit)
        if source is None or self.design.cells[source[0]]["type"] != "TRELLIS_FF":
            return False
        if self.design.module(source[0]) != "reset_sync":
            raise CheckError(f"primary clock buffer {cell} is fed by flop {source[0]}, not by a reset synchronizer")
        return True

    def root(self, bit):
        design = self.design
        while True:
            if bit not in design.driver:
                raise CheckError(f"clock net {design.net_name.get(bit)} has no driver")
            cell, port = design.driver[bit]
            kind = design.cells[cell]["type"]
            if kind == "DCCA":
                bit = design.net(cell, "CLKI")
                continue
            if kind == "TRELLIS_ECLKBUF":
                bit = design.net(cell, "ECLKI")
                continue
            name = cell.split("$")[0] if kind == "TRELLIS_IO" else cell
            for pattern, domain in CLOCKS:
                if re.fullmatch(pattern, name):
                    return re.sub(pattern, domain, name)
            raise CheckError(f"clock root {name} ({kind}) is not a known clock")

    def clock_pin(self, cell, pin):
        kind = self.design.cells[cell]["type"]
        if kind == "TRELLIS_FF":
            return "CLK" if pin in ("DI", "M", "CE", "LSR", "Q") else None
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return None if pin in ("CLK", "ECLK", "PADDI", "IOLDO", "IOLTO", "INDD") else "CLK"
        if kind == "DP16KD":
            match = re.fullmatch(r"(DI|AD|CE|OCE|WE|CS|RST|DO)([AB])\d*", pin)
            return "CLK" + match.group(2) if match else None
        if kind == "TRELLIS_COMB" and self.design.cells[cell]["parameters"].get("MODE") == "DPRAM":
            return "WCK" if re.fullmatch(r"WD|WAD\d|WRE", pin) else None
        if kind == "MULT18X18D" and any(self.design.net(cell, f"CLK{i}") is not None for i in range(4)):
            raise CheckError(f"registered multiplier {cell} is not modelled")
        return None

    def domain(self, cell, pin):
        clock = self.clock_pin(cell, pin)
        if clock is None:
            return None
        bit = self.design.net(cell, clock)
        if bit is None:
            raise CheckError(f"{cell}.{pin} is clocked by {clock}, which is not connected")
        return self.root(bit)

    def endpoint(self, cell, pin):
        kind = self.design.cells[cell]["type"]
        if kind == "TRELLIS_IO":
            return "pin"
        if self.reset_buffer(cell):
            return None
        if kind in self.CLOCK_CELLS:
            out = {"CLKDIVF": "CDIVX", "ECLKSYNCB": "ECLKO"}.get(kind)
            if out is None:
                raise CheckError(f"{kind} {cell} has a fabric input {pin}, which is not modelled")
            for pattern, domain in CLOCKS:
                if re.fullmatch(pattern, cell):
                    return domain
            raise CheckError(f"{kind} {cell} makes no known clock")
        return self.domain(cell, pin)

    def launch(self, cell, pin):
        """Arrival of a start point: {domain: (delay, ((cell, pin),))}"""
        kind = self.design.cells[cell]["type"]
        if kind == "TRELLIS_IO":
            return {"pin": (0, ((cell, pin),))}
        if self.reset_buffer(cell):
            return None
        if kind in self.CLOCK_CELLS:
            return {"clock cell": (0, ((cell, pin),))}
        if kind in ("IOLOGIC", "SIOLOGIC") and pin in ("INDD", "IOLDO", "IOLTO"):
            return {"pin": (0, ((cell, pin),))} if pin == "INDD" else {}
        clock = self.clock_pin(cell, pin)
        if clock is not None:
            return {self.domain(cell, pin): (self.delays.arc.get(cell, {}).get((clock, pin), 0), ((cell, pin),))}
        return None

    def arrivals(self, cell, pin):
        """Latest arrival at an output pin, per launching domain, with its path"""
        key = (cell, pin)
        if key in self.arrival:
            if self.arrival[key] is None:
                raise CheckError(f"combinational loop through {cell}.{pin}")
            return self.arrival[key]
        self.arrival[key] = None
        result = self.launch(cell, pin)
        if result is None:
            result = {}
            arcs = [(inp, d) for (inp, out), d in self.delays.arc.get(cell, {}).items() if out == pin]
            if not arcs and self.design.cells[cell]["type"] not in ("TRELLIS_COMB", "TRELLIS_RAMW"):
                raise CheckError(f"no timing arc to {cell}.{pin} ({self.design.cells[cell]['type']})")
            for inp, cell_delay in arcs:
                bit = self.design.net(cell, inp)
                if bit is None or bit not in self.design.driver or bit in self.clock_nets:
                    continue
                source = self.design.driver[bit]
                wire = self.wire(source, (cell, inp))
                for domain, (delay, path) in self.arrivals(*source).items():
                    total = delay + wire + cell_delay
                    if domain not in result or total > result[domain][0]:
                        result[domain] = (total, path + ((cell, inp),))
        self.arrival[key] = result
        return result

    def wire(self, source, sink):
        try:
            return self.delays.wire[source + sink]
        except KeyError:
            raise CheckError(f"no routed delay for {source[0]}.{source[1]} -> {sink[0]}.{sink[1]}")

    def sources(self, cell, pin, domain):
        """Every launching flop of one domain behind an input pin, with its worst delay"""
        bit = self.design.net(cell, pin)
        driver = self.design.driver[bit]
        found = {}
        arrival = self.arrivals(*driver)
        if domain not in arrival:
            return found
        wire = self.wire(driver, (cell, pin))
        start = self.launch(*driver)
        if start is not None:
            if domain in start:
                found[driver] = start[domain][0] + wire
            return found
        for (inp, out), cell_delay in self.delays.arc.get(driver[0], {}).items():
            if out != driver[1]:
                continue
            inner = self.design.net(driver[0], inp)
            if inner is None or inner not in self.design.driver or inner in self.clock_nets:
                continue
            for source, delay in self.sources(driver[0], inp, domain).items():
                found[source] = max(found.get(source, 0), delay + cell_delay + wire)
        return found


def domain_class(domain):
    return {"link_clk": "link", "reg_clk": "reg", "pix_clk": "pix", "eclk": "eclk"}[side(domain)]


def find_crossings(design, timing):
    crossings = []
    pins = []
    for bit, sinks in design.users.items():
        if bit not in design.driver or bit in timing.clock_nets:
            continue
        driver = design.driver[bit]
        launches = timing.arrivals(*driver)
        if not launches:
            continue
        for cell, pin in sinks:
            target = timing.endpoint(cell, pin)
            if target is None or target == "pin":
                continue
            for launch in launches:
                if launch == target:
                    continue
                for (source_cell, source_pin), delay in timing.sources(cell, pin, launch).items():
                    record = describe(design, timing, source_cell, source_pin, cell, pin, launch, target, delay)
                    (pins if launch in ("pin", "clock cell") else crossings).append(record)
    return crossings, pins


def describe(design, timing, source_cell, source_pin, cell, pin, launch, target, delay):
    out = next((design.net(cell, port) for port in ("Q", "INFF", "F") if design.net(cell, port) is not None), None)
    return {
        "src_cell": source_cell, "src_name": design.net_name.get(design.net(source_cell, source_pin), "?"),
        "src_port": f"{design.cells[source_cell]['type']}.{source_pin}",
        "src_module": design.module(source_cell) if design.cells[source_cell]["type"] == "TRELLIS_FF" else None,
        "src_domain": launch,
        "dst_cell": cell, "dst_pin": pin, "dst_type": design.cells[cell]["type"], "dst_domain": target,
        "dst_name": design.net_name.get(out, cell) if out is not None else cell,
        "dst_module": "ODDR71B" if design.cells[cell]["parameters"].get("ODDRXN.MODE") == "ODDR71"
                      else design.module(cell),
        "delay": delay / 1000.0, "setup": timing.delays.check.get(cell, {}).get(pin, 0) / 1000.0,
    }


def direction(crossing):
    return domain_class(crossing["src_domain"]) + ">" + domain_class(crossing["dst_domain"])


def classify(crossing):
    for kind in PATH_KINDS:
        name, sources, receivers, pins, directions = kind[:5]
        if crossing["src_module"] in sources and crossing["dst_module"] in receivers and crossing["dst_pin"] in pins \
                and direction(crossing) in directions.split():
            return kind
    return None


def input_kind(crossing):
    for kind in INPUT_KINDS:
        name, source, receivers, pins, destinations = kind[:5]
        launched = crossing["src_domain"] == "pin" if source == "pin" else \
            crossing["src_domain"] == "clock cell" and crossing["src_port"] == source
        if launched and crossing["dst_module"] in receivers and crossing["dst_pin"] in pins \
                and domain_class(crossing["dst_domain"]) in destinations.split():
            return kind
    return None


def second_pin(design, timing, first):
    bit = design.net(first, "Q")
    domain = timing.domain(first, "Q")
    stages = [(cell, pin) for cell, pin in design.users.get(bit, [])
              if design.cells[cell]["type"] == "TRELLIS_FF" and pin in ("M", "DI")
              and timing.domain(cell, pin) == domain]
    if len(stages) != 1:
        raise CheckError(f"synchronizer flop {first} feeds {len(stages)} flops of its own clock, expected one")
    return stages[0]


def second_cell(design, timing, first):
    return second_pin(design, timing, first)[0]


def second_stage(design, timing, first):
    """Route from the first flop of a synchronizer to its second, and the tiles between them"""
    domain = timing.domain(first, "Q")
    cell, pin = second_pin(design, timing, first)
    a, b = design.location(first), design.location(cell)
    return domain, timing.wire((first, "Q"), (cell, pin)) / 1000.0, abs(a[0] - b[0]) + abs(a[1] - b[1])


def storage(design, timing):
    found = []
    for name, cell in design.cells.items():
        kind = cell["type"]
        if kind == "DP16KD":
            clocks = [design.net(name, pin) for pin in ("CLKA", "CLKB")]
            if None not in clocks:
                write, read = (timing.root(bit) for bit in clocks)
                if write != read:
                    found.append((name, kind, write, read))
        elif kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
            write = timing.domain(name, "WD")
            readers = set()
            pending = [design.net(name, "F")]
            seen = set()
            while pending:
                bit = pending.pop()
                if bit is None or bit in seen:
                    continue
                seen.add(bit)
                for sink, pin in design.users.get(bit, []):
                    target = timing.endpoint(sink, pin)
                    if target:
                        readers.add(target)
                        continue
                    for (inp, out) in timing.delays.arc.get(sink, {}):
                        if inp == pin:
                            pending.append(design.net(sink, out))
            for read in sorted(readers - {write, "pin"}):
                found.append((name, kind, write, read))
    return found


# nextpnr's name for an endpoint without a clock
ASYNC = "<async>"


def report_pairs(path, timing, design):
    """Worst cross-domain path per clock pair in the nextpnr report, in ns"""
    try:
        data = json.loads(Path(path).read_text())
        paths = data["critical_paths"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read the report {path}: {error}")
    by_name = {name: bit for bit, name in design.net_name.items()}
    pairs = {}
    for entry in paths:
        ends = []
        for key in ("from", "to"):
            words = entry[key].split()
            if words[0] == ASYNC:
                ends.append(ASYNC)
                continue
            if words[0] != "posedge" or len(words) != 2 or words[1] not in by_name:
                raise CheckError(f"{path}: clock '{entry[key]}' not understood")
            ends.append(timing.root(by_name[words[1]]))
        if ends[0] != ASYNC and ends[0] != ends[1]:
            pairs[tuple(ends)] = sum(step["delay"] for step in entry["path"])
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="routed design written by nextpnr --write")
    parser.add_argument("--sdf", required=True, help="SDF written by nextpnr from that design")
    parser.add_argument("--report", help="nextpnr --report JSON of the same run, cross-checked if given")
    parser.add_argument("--root", default=".", help="checkout that holds rtl/, for the cell source lines")
    parser.add_argument("--table", help="write the result tables (Markdown) to this file")
    parser.add_argument("--list", action="store_true", help="print every crossing")
    args = parser.parse_args()

    try:
        design = Design(args.design, args.root)
        timing = Timing(design, Delays(args.sdf))
        crossings, inputs = find_crossings(design, timing)
        stores = storage(design, timing)
        pairs = report_pairs(args.report, timing, design) if args.report else None
        problems, text = judge(design, timing, crossings, inputs, stores, pairs)
    except CheckError as error:
        print(f"FAIL  input: {error}")
        return 1

    print(text)
    if args.table:
        Path(args.table).write_text(text)
    if args.list:
        for crossing in sorted(crossings, key=lambda c: (direction(c), c["src_name"])):
            print(f"{direction(crossing):10} {crossing['delay'] + crossing['setup']:6.2f}  {crossing['src_name']} "
                  f"({crossing['src_module']}) -> {crossing['dst_cell']}.{crossing['dst_pin']} "
                  f"({crossing['dst_module']})")
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        print(f"FAIL  crossings: {len(problems)} problems in {len(crossings)} crossings")
        return 1
    print(f"PASS  crossings: {len(crossings)} crossings, {len(inputs)} inputs and {len(stores)} dual-clock "
          "memories, all listed and within their bounds")
    return 0


def judge(design, timing, crossings, inputs, stores, pairs):
    problems = []
    if not crossings:
        problems.append("no clock-domain crossing found, so this cannot be the image")

    # Paths between flops
    members = collections.OrderedDict((kind[0], []) for kind in PATH_KINDS)
    for crossing in crossings:
        kind = classify(crossing)
        if kind is None:
            problems.append(f"unlisted crossing {direction(crossing)}: {crossing['src_name']} "
                            f"({crossing['src_module']}) -> {crossing['dst_cell']}.{crossing['dst_pin']} "
                            f"({crossing['dst_module']})")
            continue
        crossing["kind"] = kind[0]
        crossing["bound"] = kind[5](crossing["src_domain"], crossing["dst_domain"])
        members[kind[0]].append(crossing)

    # Inputs
    for kind in INPUT_KINDS:
        members[kind[0]] = []
    for crossing in inputs:
        # With the input delay the path starts at the delay line inside the same I/O logic.
        link_bit = re.fullmatch(r"link_data\[(\d+)\]\$tr_io(?:\$IOL)?", crossing["src_cell"])
        if link_bit and crossing["dst_type"] in ("IOLOGIC", "SIOLOGIC") and \
                crossing["dst_domain"] == f"link_clk[{int(link_bit.group(1)) // 20}]":
            continue
        kind = input_kind(crossing)
        if kind is None:
            problems.append(f"unlisted input {crossing['src_cell']} -> {crossing['dst_cell']}.{crossing['dst_pin']} "
                            f"({crossing['dst_module']}, {crossing['dst_domain']})")
            continue
        crossing["kind"] = kind[0]
        crossing["bound"] = one_destination_period(None, crossing["dst_domain"])
        members[kind[0]].append(crossing)
    basis = {kind[0]: kind[6] for kind in PATH_KINDS}
    basis.update((kind[0], kind[5]) for kind in INPUT_KINDS)

    lines = ["| Kind | Crossings | Receiving flops | Worst path (ns) | Bound (ns) | Bound | Worst crossing |",
             "| --- | --- | --- | --- | --- | --- | --- |"]
    for name, rows in members.items():
        if not rows:
            problems.append(f"kind '{name}' has no crossing in this design")
            continue
        for crossing in rows:
            arrival = crossing["delay"] + crossing["setup"]
            if arrival > crossing["bound"]:
                problems.append(f"{name}: {crossing['src_name']} -> {crossing['dst_cell']}.{crossing['dst_pin']} "
                                f"{arrival:.2f} ns, bound {crossing['bound']:.2f} ns")
        worst = max(rows, key=lambda c: c["delay"] + c["setup"] - c["bound"])
        receivers = len({c["dst_cell"] for c in rows})
        source = worst["src_name"] if worst["src_module"] else worst["src_cell"].split("$")[0]
        lines.append(f"| {name} | {len(rows)} | {receivers} | {worst['delay'] + worst['setup']:.2f} | "
                     f"{worst['bound']:.2f} | {basis[name]} | {source} ({worst['src_domain']}) to "
                     f"{worst['dst_domain']} |")

    # Dual-clock storage
    found = collections.OrderedDict((kind[0], []) for kind in STORAGE_KINDS)
    for cell, cell_type, write, read in stores:
        for name, kind_type, pattern, directions, protocol in STORAGE_KINDS:
            if cell_type == kind_type and re.fullmatch(pattern, cell) and \
                    f"{domain_class(write)}>{domain_class(read)}" in directions.split():
                found[name].append(cell)
                break
        else:
            problems.append(f"unlisted dual-clock storage {cell} ({cell_type}, written on {write}, read on {read})")
    for name, kind_type, pattern, directions, protocol in STORAGE_KINDS:
        if not found[name]:
            problems.append(f"storage kind '{name}' has no cell in this design")
        lines.append(f"| {name} | {len(found[name])} cells | | no routed path | | {protocol} | |")

    # Synchronizer chains: the flops close together, and the time left to resolve metastability
    chains = []
    for name in CHAINED_KINDS:
        receivers = {c["dst_cell"] for c in members[name]}
        seconds = {cell for cell in receivers for pin in ("M", "DI")
                   if design.net(cell, pin) is not None
                   and design.driver.get(design.net(cell, pin), (None,))[0] in receivers}
        for first in sorted(receivers - seconds):
            domain, route, tiles = second_stage(design, timing, first)
            second, pin = second_pin(design, timing, first)
            clock_to_out = timing.delays.arc.get(first, {}).get(("CLK", "Q"))
            if clock_to_out is None:
                raise CheckError(f"no clock-to-out delay for synchronizer flop {first}")
            data_rate = max(PIN_TRANSITIONS_MHZ if c["src_domain"] in ("pin", "clock cell")
                            else 1000.0 / period(c["src_domain"]) for c in members[name] if c["dst_cell"] == first)
            resolution = period(domain) - clock_to_out / 1000.0 - route - \
                timing.delays.check.get(second, {}).get(pin, 0) / 1000.0
            chains.append({"kind": name, "first": first, "domain": domain, "route": route, "tiles": tiles,
                           "resolution": resolution, "mtbf": mtbf_years(resolution, period(domain), data_rate)})
    chain_bound = IMAGE_MTBF_YEARS * len(chains)
    image_rate = sum(1.0 / chain["mtbf"] if chain["mtbf"] > 0 else float("inf") for chain in chains)
    lines += ["", "| Synchronizer | Chains | Route over the limit | Worst route between the flops (ns) | Limit (ns) | "
              "Tiles apart | Shortest resolution time (ns) | Lowest MTBF (years) |",
              "| --- | --- | --- | --- | --- | --- | --- | --- |"]
    for name in CHAINED_KINDS:
        rows = [chain for chain in chains if chain["kind"] == name]
        if not rows:
            continue
        over = 0
        for chain in rows:
            limit = ADJACENT_SHARE * period(chain["domain"])
            if chain["route"] > limit:
                over += 1
                problems.append(f"{name}: {chain['first']} is {chain['route']:.2f} ns from its second flop "
                                f"({chain['tiles']} tiles), limit {limit:.2f} ns")
            if chain["mtbf"] < chain_bound:
                problems.append(f"{name}: {chain['first']} leaves {chain['resolution']:.2f} ns to resolve, MTBF "
                                f"{chain['mtbf']:.2g} years, bound {chain_bound:.2g} years")
        worst = max(rows, key=lambda c: c["route"] / period(c["domain"]))
        shortest = min(rows, key=lambda c: c["mtbf"])
        lines.append(f"| {name} | {len(rows)} | {over} | {worst['route']:.2f} | "
                     f"{ADJACENT_SHARE * period(worst['domain']):.2f} | {worst['tiles']} | "
                     f"{min(c['resolution'] for c in rows):.2f} | {shortest['mtbf']:.2g} |")
    image = 1.0 / image_rate if image_rate > 0 else float("inf")
    lines += ["", f"MTBF with the assumed flop figures (tau {TAU_NS * 1000:.0f} ps, T0 {T0_NS * 1000:.0f} ps): "
              f"{len(chains)} chains, each at least {chain_bound:.2g} years, the image {image:.2g} years against "
              f"{IMAGE_MTBF_YEARS:.2g} years."]
    if chains and image < IMAGE_MTBF_YEARS:
        problems.append(f"image synchronizer MTBF {image:.2g} years, bound {IMAGE_MTBF_YEARS:.2g} years")

    # Agreement with the nextpnr report. nextpnr times a divider reset or an edge clock stop as
    # an endpoint without a clock, so those crossings appear only in the report's worst path from
    # their source clock to <async>, which also covers the output pins, and must not exceed it.
    if pairs is not None:
        worst_pair = {}
        unclocked = {}
        for crossing in crossings:
            arrival = crossing["delay"] + crossing["setup"]
            if crossing["dst_type"] in Timing.CLOCK_CELLS:
                unclocked[crossing["src_domain"]] = max(unclocked.get(crossing["src_domain"], 0), arrival)
            else:
                key = (crossing["src_domain"], crossing["dst_domain"])
                worst_pair[key] = max(worst_pair.get(key, 0), arrival)
        clocked = {key: reported for key, reported in pairs.items() if key[1] != ASYNC}
        agree = True
        for key, reported in sorted(clocked.items()):
            found_delay = worst_pair.get(key)
            if found_delay is None or abs(found_delay - reported) > 0.01:
                agree = False
                problems.append(f"{key[0]} -> {key[1]}: report {reported:.3f} ns, SDF "
                                + (f"{found_delay:.3f} ns" if found_delay is not None else "no path"))
        for key in sorted(set(worst_pair) - set(clocked)):
            agree = False
            problems.append(f"{key[0]} -> {key[1]} is missing from the report")
        for source, found_delay in sorted(unclocked.items()):
            reported = pairs.get((source, ASYNC))
            if reported is None or found_delay > reported + 0.01:
                agree = False
                problems.append(f"{source} -> clock cell: SDF {found_delay:.3f} ns, report's worst path to {ASYNC} "
                                + (f"{reported:.3f} ns" if reported is not None else "missing"))
        lines += ["", f"The nextpnr report's worst path for each of its {len(clocked)} clock pairs "
                  + ("agrees with the SDF within 10 ps, and no crossing into a clock cell exceeds the report's worst "
                     f"path from its source clock to {ASYNC}." if agree else "disagrees with the SDF.")]
    return problems, "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
