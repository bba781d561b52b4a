#!/usr/bin/env python3
# ============================================================================
# pair_latency.py: pair pipeline depth from a flat netlist
# ============================================================================
"""Usage: pair_latency.py NETLIST [--limit 26]

Reads a flat gate-level netlist of ASAP7 cells and checks that every register
of pair stage pNN is fed through logic only by stage pNN-1, by registers outside
the pipeline (control and configuration), or, in the last stage alone, by
itself. Every pair then takes the same number of cycles from the first stage
to the last, which is printed and held to the limit.
"""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
STAGE = re.compile(r"(?:^|[./\\])p(\d\d)_")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def parse(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text)
    module = text.split("endmodule")[0]
    cells = {}
    for match in INSTANCE.finditer(module):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def stage_of(name):
    found = STAGE.search(name)
    return int(found.group(1)) if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=int, default=26)
    args = parser.parse_args()

    cells = parse(args.netlist)
    if not cells:
        print(f"FAIL no cell read from {args.netlist}")
        return 1

    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = name

    registers = {name for name, (master, _) in cells.items() if REGISTER_CELL.match(master)}
    stage_registers = defaultdict(list)
    for name in registers:
        stage = stage_of(name)
        if stage is not None:
            stage_registers[stage].append(name)
    if not stage_registers:
        print("FAIL no register carries a pNN_ stage name")
        return 1

    # ------------------------------------------------------------------------
    # Register sources of each register's data input
    # ------------------------------------------------------------------------
    cone_cache = {}

    def sources(net):
        if net in cone_cache:
            return cone_cache[net]
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            cell = driver.get(current)
            if cell is None:
                continue
            if cell in registers:
                found.add(cell)
                continue
            for pin, net_in in cells[cell][1].items():
                if pin not in OUTPUT_PINS:
                    stack.append(net_in)
        cone_cache[net] = found
        return found

    stages = sorted(stage_registers)
    first, last = stages[0], stages[-1]
    failures = 0
    for expected, stage in zip(range(first, last + 1), stages):
        if stage != expected:
            print(f"FAIL stage p{expected:02d} has no register")
            failures += 1
            break

    for stage in stages:
        fed_by_previous = False
        for name in stage_registers[stage]:
            pins = cells[name][1]
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin in ("CLK", "SE", "SI"):
                    continue
                for source in sources(net):
                    source_stage = stage_of(source)
                    if source_stage is None:
                        continue
                    if source_stage == stage - 1:
                        fed_by_previous = True
                    elif not (source_stage == stage == last):
                        print(f"FAIL {name} (p{stage:02d}) is fed by {source} (p{source_stage:02d})")
                        failures += 1
        if stage > first and not fed_by_previous:
            print(f"FAIL stage p{stage:02d} is not fed by p{stage - 1:02d}")
            failures += 1
        print(f"stage p{stage:02d}  {len(stage_registers[stage]):5d} registers")

    latency = last - first
    print(f"pair latency {latency} cycles from p{first:02d} to p{last:02d}, limit {args.limit}")
    if latency > args.limit:
        print(f"FAIL pair latency {latency} is over {args.limit}")
        failures += 1
    if failures:
        print(f"PAIR LATENCY FAIL ({failures} findings)")
        return 1
    print(f"PAIR LATENCY PASS: every pair takes {latency} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
