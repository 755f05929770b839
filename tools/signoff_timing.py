# Cell delays and routed nets for the sign-off checks

import json
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"

# sequential cells of the packed design and their clock ports
CLOCKED = {
    "TRELLIS_FF": "CLK",
    "TRELLIS_RAMW": "WCK",
    "DP16KD": None,
    "MULT18X18D": None,
    "ALU54B": None,
    "IOLOGIC": "CLK",
    "SIOLOGIC": "CLK",
}


class CellTiming:
    """Minimum and maximum cell delays of speed grade 8, in ps"""

    def __init__(self, path=DATABASE):
        try:
            self.data = json.load(open(path))
        except (OSError, ValueError) as error:
            sys.exit(f"signoff: cannot read the timing database {path}: {error}")
        self.missing = set()

    def arcs(self, entry_name):
        if entry_name not in self.data:
            self.missing.add(entry_name)
            return []
        return self.data[entry_name]

    def path(self, entry_name, from_pin, to_pin):
        """(min, max) of an IOPath arc, or None"""
        found = [entry for entry in self.arcs(entry_name)
                 if entry["type"] == "IOPath" and entry["from_pin"] == from_pin and entry["to_pin"] == to_pin]
        if not found:
            return None
        low = min(min(entry["rising"][0], entry["falling"][0]) for entry in found)
        high = max(max(entry["rising"][2], entry["falling"][2]) for entry in found)
        return low, high

    def check(self, entry_name, pin, clock="CLK"):
        """(setup max, hold max) of a pin, or None"""
        found = [entry for entry in self.arcs(entry_name)
                 if entry["type"] == "SetupHold" and entry["pin"] == pin and entry["clock"][1] == clock]
        if not found:
            return None
        return max(entry["setup"][2] for entry in found), max(entry["hold"][2] for entry in found)

    def worst_combinational(self, entry_names):
        """(min, max) over every data arc of the named entries"""
        low, high = None, None
        for entry_name in entry_names:
            for entry in self.arcs(entry_name):
                if entry["type"] != "IOPath" or entry["from_pin"] in ("CLK", "WCK"):
                    continue
                arc_low = min(entry["rising"][0], entry["falling"][0])
                arc_high = max(entry["rising"][2], entry["falling"][2])
                low = arc_low if low is None else min(low, arc_low)
                high = arc_high if high is None else max(high, arc_high)
        return low, high


class Routed:
    """Packed cells and routed nets written by flow/post_route.py"""

    def __init__(self, path):
        try:
            data = json.load(open(path))
        except (OSError, ValueError) as error:
            sys.exit(f"signoff: cannot read the routed dump {path}: {error}")
        if "cells" not in data or "nets" not in data:
            sys.exit(f"signoff: {path} is not a routed dump")
        self.cells = data["cells"]
        self.nets = data["nets"]
        self.trees = data.get("clock_trees", {})
        self.unrouted = data.get("unrouted", [])

        # sink delays by (cell, port)
        self.sink = {}
        for name, net in self.nets.items():
            for cell, port, wire, low, high in net["users"]:
                self.sink[(cell, port)] = (name, low, high, wire)

    def port_of(self, cell, port):
        """Packing moves a register input from DI to M when no LUT feeds it"""
        ports = self.cells.get(cell, {}).get("ports", {})
        if port == "DI" and "DI" not in ports and "M" in ports:
            return "M"
        if self.cells.get(cell, {}).get("type") in ("IOLOGIC", "SIOLOGIC"):
            gearing = {"RST": "LSR", "D0": "TXDATA0", "D1": "TXDATA1", "D2": "TXDATA2", "D3": "TXDATA3"}
            return gearing.get(port, port)
        return port

    def input_net(self, cell, port):
        entry = self.cells.get(cell, {}).get("ports", {}).get(port)
        return entry[1] if entry else None

    def clock_net(self, cell):
        info = self.cells[cell]
        for port in ("CLK", "WCK", "CLKA", "CLKB", "CLK0"):
            if port in info["ports"] and info["ports"][port][1]:
                return info["ports"][port][1]
        return None

    def clock_arrival(self, cell, port="CLK"):
        """(min, max) routed delay of the clock net to a cell, from its own driver"""
        entry = self.sink.get((cell, port))
        if entry is None or entry[1] is None:
            return None
        return entry[1], entry[2]
