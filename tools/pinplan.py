#!/usr/bin/env python3
# Pin and bank plan for the BCW board

import argparse
import json
import os
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"
RECEIVE_LANES = 12
TRANSMIT_LANES = 2

# bank supply needed by each I/O standard
VCCIO = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS33": 3.3}

# every clock of the design, with the net that carries it in the netlist
CLOCKS = [
    ("PORT", "osc_25m", 25.0, "Oscillator, PLL reference"),
    ("PORT", "rx_clk", 300.0, "Receive edge clock, forwarded by the host"),
    ("NET", "rx_word_clk", 150.0, "Receive word clock"),
    ("NET", "transmitter.tx_edge_clk", 300.0, "Transmit edge clock, PLL CLKOP"),
    ("NET", "transmitter.tx_clock_edge_clk", 300.0, "Forwarded clock lane, PLL CLKOS at 90 degrees"),
    ("NET", "tx_word_clk", 150.0, "Transmit word clock"),
    ("NET", "core_clk", 120.0, "Core clock, PLL CLKOS3"),
    ("NET", "control_clk", 50.0, "Control clock, PLL CLKOS2"),
]


def fail(message):
    sys.exit(f"pinplan: {message}")


def load(path):
    if not os.path.exists(path):
        fail(f"no I/O database at {path}")
    with open(path) as database:
        data = json.load(database)
    pins = data["packages"].get(PACKAGE)
    if not pins:
        fail(f"package {PACKAGE} missing from {path}")

    # join package balls with their PIO metadata
    by_site = {(pin["col"], pin["row"], pin["pio"]): ball for ball, pin in pins.items()}
    sites = []
    for meta in data["pio_metadata"]:
        key = (meta["col"], meta["row"], meta["pio"])
        if key in by_site:
            sites.append(dict(meta, ball=by_site[key]))
    return sites


def site_name(site, right_column):
    if site["col"] == 0:
        return f"PL{site['row']}{site['pio']}"
    if site["col"] == right_column:
        return f"PR{site['row']}{site['pio']}"
    side = "T" if site["row"] == 0 else "B"
    return f"P{side}{site['col']}{site['pio']}"


def complement_of(sites, true_site):
    partner = {"A": "B", "C": "D"}.get(true_site["pio"])
    if partner is None:
        return None
    for site in sites:
        if (site["col"], site["row"], site["pio"]) == (true_site["col"], true_site["row"], partner):
            return site
    return None


def pairs_in_bank(sites, bank, pios, skip):
    # true pins with a bonded complement, nearest the bank's clock pins first
    found = []
    for site in sites:
        if site["bank"] != bank or site["pio"] not in pios or site["ball"] in skip:
            continue
        complement = complement_of(sites, site)
        if complement is None or complement["ball"] in skip:
            continue
        if "function" in site or "function" in complement:
            continue
        found.append((site, complement))
    found.sort(key=lambda pair: (pair[0]["row"], pair[0]["col"], pair[0]["pio"]))
    return found


def plan(sites):
    def by_function(name):
        matches = [site for site in sites if site.get("function") == name]
        if len(matches) != 1:
            fail(f"expected one {name} pin, found {len(matches)}")
        return matches[0]

    ports = []
    used = set()

    def take(port, direction, standard, site, complement=None, note=""):
        used.add(site["ball"])
        if complement:
            used.add(complement["ball"])
        ports.append(dict(port=port, direction=direction, standard=standard,
                          site=site, complement=complement, note=note))

    # receive clock and lanes, bank 6
    clock = by_function("PCLKT6_0")
    clock_complement = complement_of(sites, clock)
    take("rx_clk", "in", "LVDS", clock, clock_complement, "PCLKT6_0")
    lanes = pairs_in_bank(sites, 6, "AC", used)
    if len(lanes) < RECEIVE_LANES:
        fail(f"bank 6 has {len(lanes)} free pairs, {RECEIVE_LANES} needed")
    for lane, (site, complement) in enumerate(lanes[:RECEIVE_LANES]):
        take(f"rx_data[{lane}]", "in", "LVDS", site, complement)

    # Transmit pairs go on A/B sites because only those have the true LVDS
    # driver; the clock lane sits between the two data lanes.
    outputs = [pair for pair in pairs_in_bank(sites, 3, "A", used) if pair[0]["row"] >= 80]
    if len(outputs) < TRANSMIT_LANES + 1:
        fail("bank 3 has too few free A/B pairs")
    take("tx_data[0]", "out", "LVDS", *outputs[0])
    take("tx_clk", "out", "LVDS", *outputs[1])
    take("tx_data[1]", "out", "LVDS", *outputs[2])

    # oscillator on the lower-right PLL input
    take("osc_25m", "in", "LVCMOS25", by_function("LRC_GPLL0T_IN"), note="LRC_GPLL0T_IN")

    # register bus, interrupt and reset, bank 0
    plain = [site for site in sites if site["bank"] == 0 and "function" not in site and site["ball"] not in used]
    plain.sort(key=lambda site: (site["col"], site["pio"]))
    names = [("spi_sclk", "in"), ("spi_cs_n", "in"), ("spi_mosi", "in"),
             ("spi_miso", "out"), ("irq_n", "out"), ("rst_n", "in")]
    if len(plain) < len(names):
        fail("bank 0 has too few free pins")
    for (name, direction), site in zip(names, plain):
        take(name, direction, "LVCMOS33", site)

    return ports


def check(ports, sites):
    # every pin once, in its bank, pairs on one site pair
    banks = {"rx": 6, "tx": 3, "osc": 3, "spi": 0, "irq": 0, "rst": 0}
    balls = [port["site"]["ball"] for port in ports] + \
            [port["complement"]["ball"] for port in ports if port["complement"]]
    if len(balls) != len(set(balls)):
        fail("a ball is used twice")
    for port in ports:
        site = port["site"]
        prefix = port["port"].split("_")[0]
        if site["bank"] != banks[prefix]:
            fail(f"{port['port']} on {site['ball']} is in bank {site['bank']}, not {banks[prefix]}")
        if port["standard"] == "LVDS":
            complement = port["complement"]
            if complement is None or complement_of(sites, site) is not complement:
                fail(f"{port['port']} on {site['ball']} has no complement")
            if complement["bank"] != site["bank"]:
                fail(f"{port['port']} pair spans two banks")
            if port["direction"] == "out" and site["pio"] != "A":
                fail(f"{port['port']} output on a {site['pio']}/{complement['pio']} pair")
    supplies = {}
    for port in ports:
        supplies.setdefault(port["site"]["bank"], set()).add(VCCIO[port["standard"]])
    for bank, voltages in supplies.items():
        if len(voltages) != 1:
            fail(f"bank {bank} needs more than one supply: {sorted(voltages)}")
    clock = next(port for port in ports if port["port"] == "rx_clk")
    if clock["site"].get("function") != "PCLKT6_0":
        fail("rx_clk is not on PCLKT6_0")
    oscillator = next(port for port in ports if port["port"] == "osc_25m")
    if oscillator["site"].get("function") != "LRC_GPLL0T_IN":
        fail("osc_25m is not on LRC_GPLL0T_IN")


def write_lpf(ports, path):
    lines = ["# clocks"]
    for kind, name, frequency, _ in CLOCKS:
        lines.append(f'FREQUENCY {kind} "{name}" {frequency:.1f} MHZ;')

    groups = [
        ("receive link, bank 6", lambda p: p["port"].startswith("rx_")),
        ("transmit link, bank 3", lambda p: p["port"].startswith("tx_")),
        ("oscillator, bank 3", lambda p: p["port"] == "osc_25m"),
        ("register bus, interrupt and reset, bank 0", lambda p: p["port"] in
         ("spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "irq_n", "rst_n")),
    ]
    for title, member in groups:
        lines += ["", f"# {title}"]
        for port in filter(member, ports):
            attributes = f"IO_TYPE={port['standard']}"
            if port["standard"] == "LVDS" and port["direction"] == "in":
                attributes += " DIFFRESISTOR=100"
            if port["standard"] == "LVCMOS33" and port["direction"] == "in":
                attributes += " PULLMODE=UP"
            lines.append(f'LOCATE COMP "{port["port"]}" SITE "{port["site"]["ball"]}";')
            lines.append(f'IOBUF PORT "{port["port"]}" {attributes};')

    with open(path, "w") as lpf:
        lpf.write("# BCW board pins and clocks, written by tools/pinplan.py\n\n")
        lpf.write("\n".join(lines) + "\n")


def write_rst(ports, sites, path):
    header = ["Port", "Ball", "Complement", "Bank", "Site", "Standard", "Direction", "Note"]
    right_column = max(site["col"] for site in sites)
    rows = []
    for port in ports:
        complement = port["complement"]
        rows.append([f"``{port['port']}``", port["site"]["ball"],
                     complement["ball"] if complement else "",
                     str(port["site"]["bank"]), site_name(port["site"], right_column),
                     "LVDS25" if port["standard"] == "LVDS" else port["standard"],
                     port["direction"], port["note"]])

    text = [
        ".. This file is generated by tools/pinplan.py from the Trellis I/O",
        "   database. Edit the script, not this file.",
        "",
        "Pin table",
        "=========",
        "",
        f"The table lists every port of ``bcw_top`` on the LFE5U-85F in the {PACKAGE} package.",
        "An LVDS pair is one port placed on its true ball, and the complement ball",
        "is implied by the I/O standard. Banks 3 and 6 are supplied at 2.5 V and",
        "bank 0 at 3.3 V.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}".rstrip() for cell in row[1:]]

    text += ["", "Clocks", "------", "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Clock", "     - Frequency", "     - Source"]
    for _, name, frequency, source in CLOCKS:
        text += [f"   * - ``{name}``", f"     - {frequency:g} MHz", f"     - {source}"]

    with open(path, "w") as rst:
        rst.write("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--lpf", default="constraints/bcw_top.lpf")
    parser.add_argument("--rst", default="doc/pins.rst")
    args = parser.parse_args()

    print(f"pinplan: reading {args.database}")
    sites = load(args.database)
    ports = plan(sites)
    check(ports, sites)
    print(f"pinplan: {len(ports)} ports placed and checked against the database")

    write_lpf(ports, args.lpf)
    write_rst(ports, sites, args.rst)
    print(f"pinplan: wrote {args.lpf} and {args.rst}")


if __name__ == "__main__":
    main()
