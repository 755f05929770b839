#!/usr/bin/env python3
"""Write a pin file for placing the link receiver alone.

The pins are picked from the Trellis I/O database at run time: the forwarded
clock on PCLKT6_0 and the data lanes on the true pins of bank 6 pairs. The
board pin plan is made elsewhere; this file only lets the router run.
"""
import json
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"


def main():
    output = sys.argv[1]
    database = json.load(open(DATABASE))
    package = database["packages"]["CABGA756"]
    site_to_pin = {(v["row"], v["col"], v["pio"]): k for k, v in package.items()}

    # find the clock pin and the bank 6 pairs
    clock_pin = None
    pairs = []
    for meta in database["pio_metadata"]:
        site = (meta["row"], meta["col"], meta["pio"])
        if site not in site_to_pin or meta["bank"] != 6:
            continue
        function = meta.get("function", "")
        if function == "PCLKT6_0":
            clock_pin = site_to_pin[site]
        elif meta["pio"] == "A" and not function.startswith("PCLK") \
                and (meta["row"], meta["col"], "B") in site_to_pin:
            pairs.append((meta["row"], site_to_pin[site]))
    if clock_pin is None or len(pairs) < 12:
        sys.exit("pins_rx: PCLKT6_0 or twelve bank 6 pairs not found")

    # write the constraints
    pairs.sort()
    lines = [f'LOCATE COMP "rx_clk" SITE "{clock_pin}";',
             'IOBUF PORT "rx_clk" IO_TYPE=LVDS;']
    for lane, (_, pin) in enumerate(pairs[:12]):
        lines.append(f'LOCATE COMP "rx_data[{lane}]" SITE "{pin}";')
        lines.append(f'IOBUF PORT "rx_data[{lane}]" IO_TYPE=LVDS;')
    open(output, "w").write("\n".join(lines) + "\n")
    print(f"pins_rx: clock on {clock_pin}, lanes on {', '.join(p for _, p in pairs[:12])}")


main()
