#!/usr/bin/env python3
# Check the pin and clock constraints against the clock and bank plan

import json
import re
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

# port name pattern, I/O standard (nextpnr's LVDS is LVDS25), bank
PORTS = [
    (r"rx_clk", "LVDS", 6),
    (r"rx_data\[(\d+)\]", "LVDS", 6),
    (r"tx_clk", "LVDS", 3),
    (r"tx_data\[(\d+)\]", "LVDS", 3),
    (r"osc_25m", "LVCMOS25", 3),
    (r"spi_sclk", "LVCMOS33", 0),
    (r"spi_cs_n", "LVCMOS33", 0),
    (r"spi_mosi", "LVCMOS33", 0),
    (r"spi_miso", "LVCMOS33", 0),
    (r"irq_n", "LVCMOS33", 0),
    (r"rst_n", "LVCMOS33", 0),
]
EXPECTED_COUNTS = {r"rx_data\[(\d+)\]": 12, r"tx_data\[(\d+)\]": 2}

# clock plan in MHz: every clock must carry exactly its frequency
CLOCKS = {"rx_clk": 300.0, "osc_25m": 25.0}
DERIVED = {"receive word": 150.0, "transmit edge": 300.0, "transmit word": 150.0, "core": 120.0, "control": 50.0}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_constraints.py LPF")
    text = open(sys.argv[1]).read()
    database = json.load(open(IODB))
    pins = database["packages"][PACKAGE]
    banks = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    errors = []

    # collect sites, standards and frequencies
    sites = dict(re.findall(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', text))
    standards = dict(re.findall(r'IOBUF\s+PORT\s+"([^"]+)"[^;]*IO_TYPE=(\w+)', text))
    ports_freq = {name: float(value) for name, value in re.findall(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s*MHZ', text, re.I)}
    nets_freq = [float(value) for _, value in re.findall(r'FREQUENCY\s+NET\s+"([^"]+)"\s+([\d.]+)\s*MHZ', text, re.I)]
    if not sites:
        sys.exit("check_constraints: no LOCATE lines found")

    # check each port's standard and bank
    seen = {pattern: 0 for pattern in EXPECTED_COUNTS}
    for port, site in sorted(sites.items()):
        rule = next(((p, s, b) for p, s, b in PORTS if re.fullmatch(p, port)), None)
        if rule is None:
            errors.append(f"{port}: not a port of the plan")
            continue
        pattern, standard, bank = rule
        if pattern in seen:
            seen[pattern] += 1
        if standards.get(port) != standard:
            errors.append(f"{port}: I/O standard {standards.get(port)}, plan {standard}")
        if site not in pins:
            errors.append(f"{port}: site {site} is not a {PACKAGE} pin")
            continue
        pin = pins[site]
        meta = banks.get((pin["row"], pin["col"], pin["pio"]))
        if meta is None or meta["bank"] != bank:
            errors.append(f"{port}: site {site} in bank {meta and meta['bank']}, plan {bank}")
        if standard == "LVDS" and pin["pio"] not in ("A", "C"):
            errors.append(f"{port}: site {site} is PIO {pin['pio']}, not the true pin of a pair")
        if port == "rx_clk" and "PCLKT6_0" not in meta.get("function", ""):
            errors.append(f"{port}: site {site} is not PCLKT6_0")
        if port == "osc_25m" and "LRC_GPLL0T_IN" not in meta.get("function", ""):
            errors.append(f"{port}: site {site} is not LRC_GPLL0T_IN")
    for pattern, count in EXPECTED_COUNTS.items():
        if seen[pattern] != count:
            errors.append(f"{pattern}: {seen[pattern]} ports located, plan {count}")
    for pattern, _, _ in PORTS:
        if pattern not in EXPECTED_COUNTS and not any(re.fullmatch(pattern, p) for p in sites):
            errors.append(f"{pattern}: not located")

    # check the clock frequencies
    for port, frequency in CLOCKS.items():
        if ports_freq.get(port) != frequency:
            errors.append(f"clock {port}: {ports_freq.get(port)} MHz, plan {frequency} MHz")
    for name, frequency in DERIVED.items():
        if frequency not in nets_freq:
            errors.append(f"clock {name}: no FREQUENCY NET of {frequency} MHz")
    extra = [f for f in nets_freq if f not in DERIVED.values()]
    if extra:
        errors.append(f"unplanned clock frequencies {extra}")

    for error in errors:
        print(f"check_constraints: {error}")
    print(f"check_constraints: {len(sites)} ports, {len(ports_freq) + len(nets_freq)} clocks, {len(errors)} errors")
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
