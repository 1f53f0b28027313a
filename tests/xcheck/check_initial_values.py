#!/usr/bin/env python3
"""Initial values of the reset tree against the flops that synthesis makes of them.

Synthesis stops once the flops are mapped, because the later steps rename most of
their outputs and change no REGSET.
"""
import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")

# top, its files, parameters
UNITS = [
    ("reset_sync", ["rtl/gray_pkg.sv", "rtl/cdc.sv"], {}),
    ("sync_bit", ["rtl/gray_pkg.sv", "rtl/cdc.sv"], {}),
    ("sync_bit", ["rtl/gray_pkg.sv", "rtl/cdc.sv"], {"RESET_VALUE": "1'b1"}),
    ("clock_reset", ["rtl/gray_pkg.sv", "rtl/cdc.sv", "rtl/clock_reset.sv"], {}),
    ("link_reset_ctrl", ["rtl/gray_pkg.sv", "rtl/cdc.sv", "rtl/link_reset_ctrl.sv"], {}),
]

FLOP_TYPES = ("$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce")


def bit_names(module):
    """Map every bit id to the (name, index) pairs of the public nets that carry it."""
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index))
    return names


def initial_bits(module):
    """(name, index) of every flop bit before synthesis, with its initial and reset values,
    and the number of flop bits."""
    names = bit_names(module)
    result = {}
    count = 0
    for cell in module["cells"].values():
        if cell["type"] not in FLOP_TYPES:
            continue
        # The front end writes an asynchronous reset as an asynchronous load of a constant.
        if cell["type"].startswith("$adff"):
            reset = cell["parameters"]["ARST_VALUE"][::-1]
        elif cell["type"].startswith("$aldff"):
            reset = [bit if bit in ("0", "1") else None for bit in cell["connections"]["AD"]]
        else:
            reset = None
        for position, bit in enumerate(cell["connections"]["Q"]):
            count += 1
            # A flop output often has several names, and the initial value sits on one of them.
            values = set()
            for name, index in names.get(bit, []):
                init = module["netnames"][name]["attributes"].get("init")
                if init is not None and init[len(init) - 1 - index] in "01":
                    values.add(init[len(init) - 1 - index])
            value = values.pop() if len(values) == 1 else ("x" if not values else "conflict")
            reset_value = reset[position] if reset is not None else None
            for key in names.get(bit, []):
                result[key] = (value, reset_value)
    return result, count


def check(top, files, parameters, out):
    label = top + "".join(f" {key}={value}" for key, value in parameters.items())
    stem = os.path.join(out, top + "".join(f"_{value[-1]}" for value in parameters.values()))
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                           check=True).stdout.strip() + "/ecp5/cells_bb.v"
    chparam = "".join(f" -G{key}={value}" for key, value in parameters.items())
    script = (f"read_slang -v {cells} {' '.join(files)} --top {top}{chparam}; "
              f"hierarchy -top {top}; proc; flatten; opt_clean; write_json {stem}_rtl.json; "
              f"synth_ecp5 -top {top} -run :map_luts; select {top}; "
              f"write_json -selected {stem}_synth.json")
    run = subprocess.run(["yosys", "-q", "-l", stem + ".log", "-p", script], cwd=ROOT,
                         capture_output=True, text=True)
    if run.returncode != 0:
        print(f"FAIL  {label}: yosys failed ({stem}.log)")
        print(run.stderr.strip()[-600:])
        return False

    with open(stem + "_rtl.json") as handle:
        before = json.load(handle)["modules"][top]
    with open(stem + "_synth.json") as handle:
        after = json.load(handle)["modules"][top]

    flops, count = initial_bits(before)
    problems = []
    for (name, index), (value, reset_value) in sorted(flops.items()):
        if value == "conflict":
            problems.append(f"{name}[{index}] has two different initial values")
        elif value not in ("0", "1"):
            problems.append(f"{name}[{index}] has no initial value")
        elif reset_value is not None and value != reset_value:
            problems.append(f"{name}[{index}] starts at {value} but resets to {reset_value}")

    names = bit_names(after)
    matched = 0
    unnamed = 0
    for cell in after["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        regset = "1" if cell["parameters"].get("REGSET") == "SET" else "0"
        found = [key for key in names.get(cell["connections"]["Q"][0], []) if key in flops]
        if not found:
            unnamed += 1
            continue
        matched += 1
        for name, index in found:
            value = flops[(name, index)][0]
            if value in ("0", "1") and value != regset:
                problems.append(f"{name}[{index}] starts at {value} but synthesis sets REGSET to {regset}")

    if matched == 0:
        problems.append("no flop of the netlist traced back to the RTL")
    if unnamed:
        problems.append(f"{unnamed} TRELLIS_FF cells not traced back to an RTL flop")

    if problems:
        print(f"FAIL  {label}: " + "; ".join(problems[:6])
              + (f"; {len(problems) - 6} more" if len(problems) > 6 else ""))
        return False
    print(f"pass  {label}: {count} flop bits start at their reset values, "
          f"{matched} TRELLIS_FF cells with REGSET to match")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the netlists and logs")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)

    passed = failed = 0
    for top, files, parameters in UNITS:
        try:
            good = check(top, files, parameters, out)
        except (OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
            print(f"FAIL  {top}: {error}")
            good = False
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
