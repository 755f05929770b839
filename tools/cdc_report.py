#!/usr/bin/env python3
# Routed delays of every clock crossing against its bound

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import signoff_timing  # noqa: E402

# combinational cells of the packed design
COMBINATIONAL = {"TRELLIS_COMB"}


def source_delay(timing, routed, cell, port):
    """Maximum launch delay of a source cell output, in ps"""
    kind = routed.cells[cell]["type"]
    mode = routed.cells[cell]["params"].get("MODE", "")
    if kind == "TRELLIS_FF":
        return timing.path("SLOGICB", "CLK", "Q0")[1]
    if kind == "TRELLIS_COMB" and "DPRAM" in mode:
        return timing.path("SDPRAME", "WCK", "F0")[1]
    if kind in ("IOLOGIC", "SIOLOGIC"):
        return timing.path("IOLOGIC:MODE=IDDRX2F", "CLK", "RXDATA0")[1]
    if kind == "EHXPLLL":
        # lock is asynchronous, so its delay counts from the PLL output
        return 0
    return None


class Tracer:
    def __init__(self, routed, timing):
        self.routed = routed
        self.timing = timing
        self.logic = timing.worst_combinational(["SLOGICB", "SCCU2C", "SDPRAME"])[1]
        self.problems = []

    def matches(self, cell, sources):
        # packing renames LUT memories, so a source memory matches by prefix
        return cell in sources or any(cell.startswith(source + "$") for source in sources)

    def arrival(self, cell, port, sources, depth=0):
        """Worst delay from any source cell to a cell input, in ps, or None"""
        routed = self.routed
        entry = routed.sink.get((cell, port))
        if entry is None:
            self.problems.append(f"no routed net into {cell}.{port}")
            return None
        net, _, route, _ = entry
        if route is None:
            self.problems.append(f"net {net} into {cell}.{port} has no routed delay")
            return None
        driver = routed.nets[net]["driver"]
        if driver is None:
            return None
        driver_cell, driver_port = driver
        kind = routed.cells[driver_cell]["type"]
        if self.matches(driver_cell, sources):
            launch = source_delay(self.timing, routed, driver_cell, driver_port)
            if launch is None:
                self.problems.append(f"no launch delay for {kind} {driver_cell}.{driver_port}")
                return None
            return route + launch
        if kind not in COMBINATIONAL:
            return None
        if depth > 64:
            self.problems.append(f"logic deeper than 64 cells behind {cell}.{port}")
            return None
        worst = None
        for input_port, (direction, input_net) in routed.cells[driver_cell]["ports"].items():
            if direction != "in" or input_net is None or input_port in ("WCK", "WRE") \
                    or input_port.startswith(("WAD", "WD")):
                continue
            behind = self.arrival(driver_cell, input_port, sources, depth + 1)
            if behind is not None:
                worst = behind if worst is None else max(worst, behind)
        return None if worst is None else worst + route + self.logic


def find_cell(routed, name):
    if name in routed.cells:
        return name
    candidates = [cell for cell in routed.cells if cell.startswith(name + "$") or cell.startswith(name + ".")]
    return candidates[0] if len(candidates) == 1 else None


def clock_periods(report):
    periods = {}
    for clock, entry in report.get("fmax", {}).items():
        periods[clock] = 1000.0 / entry["constraint"]
    return periods


def period_of(domain, periods):
    """Period in ns of a netlist domain, from the routed report's clock names"""
    stripped = {clock_name(clock): period for clock, period in periods.items()}
    if domain in stripped:
        return stripped[domain]
    return None


def main():
    parser = argparse.ArgumentParser(description="routed clock crossing report")
    parser.add_argument("crossings", help="crossing list written by cdc_check.py --json")
    parser.add_argument("routed", help="routed dump written by flow/post_route.py")
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("log", help="nextpnr log")
    parser.add_argument("--database", default=signoff_timing.DATABASE)
    args = parser.parse_args()

    try:
        crossings = json.load(open(args.crossings))["crossings"]
        report = json.load(open(args.report))
        log = open(args.log).read()
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"cdc_report: {error}")
    routed = signoff_timing.Routed(args.routed)
    timing = signoff_timing.CellTiming(args.database)
    tracer = Tracer(routed, timing)
    periods = clock_periods(report)
    failures = []
    print(f"cdc_report: {len(crossings)} crossing inputs, clocks {sorted(periods)}")

    # worst routed delay of each crossing input
    groups = {}
    worst_at = {}
    for crossing in crossings:
        destination = find_cell(routed, crossing.get("routed_cell") or crossing["cell"])
        if destination is None:
            failures.append(f"{crossing['destination']}: cell {crossing['cell']} not in the routed design")
            continue
        sources = {source for source in crossing["source_cells"] if not source.startswith("pin ")}
        pins = [source for source in crossing["source_cells"] if source.startswith("pin ")]
        if pins:
            arrival = routed.sink.get((destination, routed.port_of(destination, crossing["port"])))
            delay = None if arrival is None else arrival[2]
            # pins on the register bus are LVCMOS33, so add that input buffer
            io_delay = timing.path("PIO:IOTYPE=LVCMOS33", "PAD", "PADDI")
            delay = None if delay is None or io_delay is None else delay + io_delay[1]
        else:
            delay = tracer.arrival(destination, routed.port_of(destination, crossing["port"]), sources)
        if delay is None:
            failures.append(f"{crossing['destination']}: no routed path from {sorted(sources)[:2]} found")
            continue
        if "violation" in crossing:
            failures.append(f"{crossing['destination']}: {crossing['violation']}, {delay / 1000.0:.2f} ns routed")
            worst_at[destination] = max(worst_at.get(destination, 0.0), delay / 1000.0)
            continue

        # bound in ns
        target = period_of(crossing["to"], periods)
        origin = period_of(crossing["from"][0], periods) if len(crossing["from"]) == 1 else None
        if "bound_ns" in crossing:
            bound = crossing["bound_ns"]
        elif crossing.get("bound") == "gray" and target and origin:
            bound = min(target, origin)
        elif "bound_periods" in crossing and target:
            bound = crossing["bound_periods"] * target
        else:
            failures.append(f"{crossing['destination']}: no bound (clock {crossing['to']} has no period)")
            continue
        key = (crossing["from"][0] if len(crossing["from"]) == 1 else "+".join(crossing["from"]),
               crossing["to"], re.sub(r"(\[\d+\])+$", "", crossing["destination"]), crossing["method"])
        group = groups.setdefault(key, {"count": 0, "worst": 0.0, "bound": bound, "cells": []})
        group["count"] += 1
        group["bound"] = min(group["bound"], bound)
        if delay / 1000.0 > group["worst"]:
            group["worst"] = delay / 1000.0
        group["cells"].append(destination)
        worst_at[destination] = max(worst_at.get(destination, 0.0), delay / 1000.0)

    # Gray pointer bits also differ in their launch clock arrival, so add the spread
    for key, group in groups.items():
        if not key[3].startswith("Gray pointer"):
            continue
        arrivals = [routed.clock_arrival(cell) for cell in group["cells"]]
        arrivals = [a for a in arrivals if a is not None]
        if arrivals:
            group["worst"] += (max(a[1] for a in arrivals) - min(a[0] for a in arrivals)) / 1000.0

    print(f"{'from':16s} {'to':14s} {'bits':>4s} {'delay ns':>8s} {'bound ns':>8s}  destination / method")
    for key in sorted(groups):
        group = groups[key]
        verdict = "met" if group["worst"] <= group["bound"] else "EXCEEDED"
        if verdict != "met":
            failures.append(f"{key[2]}: {group['worst']:.2f} ns over its bound of {group['bound']:.2f} ns")
        print(f"{key[0][:16]:16s} {key[1][:14]:14s} {group['count']:4d} {group['worst']:8.2f} "
              f"{group['bound']:8.2f}  {verdict} {key[2]}")
        print(f"{'':56s}{key[3]}")

    # every clock pair nextpnr saw must be a listed crossing
    listed = {(c["from"][0], c["to"]) for c in crossings if len(c["from"]) == 1}
    endpoints = {find_cell(routed, c.get("routed_cell") or c["cell"]) for c in crossings}
    seen = re.findall(r"Critical path report for cross-domain path '([^']*)' -> '([^']*)'", log)
    paths = report.get("critical_paths", [])
    cross = 0
    for path in paths:
        origin, target = path.get("from", ""), path.get("to", "")
        if origin == target or "<async>" in (origin, target):
            continue
        cross += 1
        end = path["path"][-1]["to"]["cell"] if path.get("path") else None
        pair = (clock_name(origin), clock_name(target))
        if end not in endpoints:
            failures.append(f"nextpnr path {origin} -> {target} ends at {end}, which is not a listed crossing")
        elif pair not in listed:
            failures.append(f"nextpnr clock pair {pair} is not in the crossing list")

        # nextpnr's own delay of the path must not exceed this report's
        theirs = sum(step["delay"] for step in path["path"]
                     if step["type"] in ("clk-to-q", "routing", "logic"))
        ours = worst_at.get(end)
        if ours is not None:
            print(f"  {pair[0]} -> {pair[1]}: nextpnr {theirs:.2f} ns, this report {ours:.2f} ns at {end}")
            if theirs > ours + 0.05:
                failures.append(f"delay model below nextpnr's at {end}: {ours:.2f} against {theirs:.2f} ns")
    if len(seen) < cross:
        failures.append(f"the log has {len(seen)} cross-domain sections, the report {cross}")
    print(f"cdc_report: nextpnr reported {cross} cross-domain clock pairs, each checked against the list")

    failures += tracer.problems
    if timing.missing:
        failures.append(f"timing database entries missing: {sorted(timing.missing)}")
    for failure in failures:
        print(f"cdc_report: FAIL {failure}")
    if failures:
        print(f"cdc_report: FAILED, {len(failures)} problems")
        return 1
    print("cdc_report: passed, every crossing is within its bound")
    return 0


def clock_name(label):
    """Net name of a nextpnr clock label such as 'posedge core_clk$glbnet'"""
    name = label.split(" ", 1)[-1]
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    return re.sub(r"\$.*$", "", name)


if __name__ == "__main__":
    sys.exit(main())
