# Routed delay dump for the sign-off checks

import json
import os
import sys
import time

# nextpnr passes no arguments to a hook script, so the path comes from the
# environment. Cell delays are not exposed to Python, so only routing is
# written here and the checks add cell delays from the timing database.
output = os.environ.get("ROUTE_DUMP")
if not output:
    sys.exit("post_route: set ROUTE_DUMP to the output file")

CLOCK_PORTS = {
    "CLK", "ECLK", "SCLK", "WCK", "CLKA", "CLKB", "CLKI", "ECLKI",
    "CLK0", "CLK1", "CLK2", "CLK3", "CLKFB",
}

start = time.time()
print(f"post_route: dumping to {output}")


def pip_delay(pip):
    delay = ctx.getPipDelay(pip)
    return delay.minDelay(), delay.maxDelay()


# collect cells
cells = {}
for item in ctx.cells:
    name, cell = item.first, item.second
    ports = {}
    for port_item in cell.ports:
        port = port_item.second
        direction = {"PortType.PORT_IN": "in", "PortType.PORT_OUT": "out"}.get(str(port.type), "inout")
        ports[port_item.first] = [direction, port.net.name if port.net else None]
    params = {}
    for param in cell.params:
        params[param.first] = str(param.second)
    attrs = {}
    for attr in cell.attrs:
        if attr.first in ("src", "hdlname"):
            attrs[attr.first] = str(attr.second)
    cells[name] = {
        "type": cell.type,
        "bel": str(cell.bel) if cell.bel else None,
        "params": params,
        "attrs": attrs,
        "ports": ports,
    }

# walk every routed net from its sinks back to the source wire
nets = {}
trees = {}
unrouted = []
for item in ctx.nets:
    name, net = item.first, item.second
    parent = {}
    for wire_item in net.wires:
        wire, pip_map = wire_item.first, wire_item.second
        if pip_map.pip is None:
            parent[str(wire)] = None
        else:
            low, high = pip_delay(pip_map.pip)
            parent[str(wire)] = (str(ctx.getPipSrcWire(pip_map.pip)), low, high)

    cumulative = {}

    def arrival(wire):
        chain = []
        while wire not in cumulative:
            step = parent.get(wire, "missing")
            if step == "missing":
                return None
            if step is None:
                cumulative[wire] = (0, 0)
                break
            chain.append(wire)
            wire = step[0]
        for node in reversed(chain):
            source, low, high = parent[node]
            base = cumulative[source]
            cumulative[node] = (base[0] + low, base[1] + high)
        return cumulative[chain[0]] if chain else cumulative[wire]

    driver = net.driver
    users = []
    is_clock = False
    for user in net.users:
        cell = user.cell
        if cell is None:
            continue
        sink = ctx.getBelPinWire(cell.bel, user.port) if cell.bel else None
        delay = arrival(str(sink)) if sink is not None else None
        if delay is None and parent:
            unrouted.append(f"{name} -> {cell.name}.{user.port}")
        users.append([cell.name, user.port, str(sink) if sink is not None else None,
                      None if delay is None else delay[0], None if delay is None else delay[1]])
        if user.port in CLOCK_PORTS:
            is_clock = True
    nets[name] = {
        "driver": [driver.cell.name, driver.port] if driver.cell else None,
        "users": users,
    }
    if is_clock:
        trees[name] = {wire: step for wire, step in parent.items()}

with open(output, "w") as handle:
    json.dump({
        "chip": ctx.getChipName(),
        "cells": cells,
        "nets": nets,
        "clock_trees": trees,
        "unrouted": unrouted,
    }, handle)

print(f"post_route: {len(cells)} cells, {len(nets)} nets, {len(trees)} clock trees, "
      f"{len(unrouted)} sinks without a route, {time.time() - start:.1f} s")
