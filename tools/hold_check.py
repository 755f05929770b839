#!/usr/bin/env python3
# Hold estimate of same-clock paths after routing

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import signoff_timing  # noqa: E402

sys.setrecursionlimit(20000)

# The minimum delays below are fitted, not guaranteed, so no path can be
# signed off from them. The check reports margins and always fails.
VERDICT = ("hold: UNCHECKED, the timing database holds no minimum-delay corner "
           "(see Timing budgets and sign-off, section Hold)")


class Model:
    def __init__(self, routed, timing):
        self.routed = routed
        self.timing = timing
        self.logic_min = timing.worst_combinational(["SLOGICB", "SCCU2C", "SDPRAME"])[0]
        self.memo = {}
        self.no_model = set()

    def launch(self, cell):
        """Minimum clock-to-output of a startpoint, or None when it has no model"""
        info = self.routed.cells[cell]
        kind = info["type"]
        mode = info["params"].get("MODE", "")
        if kind == "TRELLIS_FF":
            return self.timing.path("SLOGICB", "CLK", "Q0")[0]
        if kind in ("IOLOGIC", "SIOLOGIC") and "IDDR" in mode:
            return self.timing.path("IOLOGIC:MODE=IDDRX2F", "CLK", "RXDATA0")[0]
        if kind == "TRELLIS_COMB" and "DPRAM" in mode:
            return self.timing.path("SDPRAME", "WCK", "F0")[0]
        return None

    def capture(self, cell, port):
        """Maximum hold requirement of an endpoint pin, or None"""
        info = self.routed.cells[cell]
        kind = info["type"]
        mode = info["params"].get("MODE", "")
        if kind == "TRELLIS_FF":
            pin = {"DI": "DI0", "M": "M0", "CE": "CE", "LSR": "LSR"}.get(port)
            check = self.timing.check("SLOGICB", pin) if pin else None
            return None if check is None else check[1]
        if kind in ("IOLOGIC", "SIOLOGIC") and "ODDR" in mode and port.startswith("TXDATA"):
            check = self.timing.check("IOLOGIC:MODE=ODDRX2F", port)
            return None if check is None else check[1]
        return None

    def earliest(self, cell, port):
        """Minimum data arrival at a cell input, by launching clock net"""
        key = (cell, port)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = {}
        routed = self.routed
        entry = routed.sink.get(key)
        result = {}
        if entry is None or entry[1] is None:
            self.memo[key] = None
            return None
        net, route, _, _ = entry
        driver = routed.nets[net]["driver"]
        if driver is None:
            self.memo[key] = result
            return result
        driver_cell, driver_port = driver
        info = routed.cells[driver_cell]
        kind = info["type"]
        launch = self.launch(driver_cell)
        if launch is not None and (kind != "TRELLIS_COMB" or driver_port == "F"):
            clock = routed.clock_net(driver_cell)
            arrival = routed.clock_arrival(driver_cell, "WCK" if kind == "TRELLIS_COMB" else "CLK")
            if clock is not None and arrival is not None:
                result[clock] = arrival[0] + launch + route
            if kind != "TRELLIS_COMB":
                self.memo[key] = result
                return result
        if kind == "TRELLIS_COMB":
            for input_port, (direction, input_net) in info["ports"].items():
                if direction != "in" or input_net is None or input_port in ("WCK", "WRE") \
                        or input_port.startswith(("WAD", "WD")):
                    continue
                behind = self.earliest(driver_cell, input_port)
                if behind is None:
                    self.memo[key] = None
                    return None
                for clock, value in behind.items():
                    value += self.logic_min + route
                    if clock not in result or value < result[clock]:
                        result[clock] = value
        elif kind not in ("TRELLIS_IO",) and launch is None:
            self.no_model.add(kind)
            self.memo[key] = None
            return None
        self.memo[key] = result
        return result


def main():
    parser = argparse.ArgumentParser(description="hold estimate after routing")
    parser.add_argument("routed", help="routed dump written by flow/post_route.py")
    parser.add_argument("--database", default=signoff_timing.DATABASE)
    parser.add_argument("--worst", type=int, default=10, help="paths to list")
    args = parser.parse_args()

    routed = signoff_timing.Routed(args.routed)
    timing = signoff_timing.CellTiming(args.database)
    model = Model(routed, timing)
    print(f"hold_check: {len(routed.cells)} cells, minimum delays of speed grade 8")

    # estimate every same-clock endpoint
    estimates = []
    undecided = 0
    per_clock = {}
    for cell, info in routed.cells.items():
        kind = info["type"]
        if kind not in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC"):
            continue
        clock = routed.clock_net(cell)
        for port, (direction, net) in info["ports"].items():
            if direction != "in" or net is None or port in ("CLK", "ECLK", "WCK"):
                continue
            hold = model.capture(cell, port)
            if hold is None:
                continue
            arrivals = model.earliest(cell, port)
            capture = routed.clock_arrival(cell)
            if arrivals is None or capture is None:
                undecided += 1
                continue
            if clock not in arrivals:
                continue
            slack = arrivals[clock] - (capture[1] + hold)
            estimates.append((slack, clock, cell, port))
            stats = per_clock.setdefault(clock, [0, None, 0])
            stats[0] += 1
            stats[1] = slack if stats[1] is None else min(stats[1], slack)
            stats[2] += slack < 0

    print(f"{'clock':36s} {'paths':>7s} {'worst ns':>9s} {'below 0':>8s}")
    for clock, (count, worst, negative) in sorted(per_clock.items()):
        print(f"{clock[:36]:36s} {count:7d} {worst / 1000.0:9.3f} {negative:8d}")
    print(f"hold_check: worst {min(args.worst, len(estimates))} estimated margins")
    for slack, clock, cell, port in sorted(estimates)[:args.worst]:
        print(f"  {slack / 1000.0:7.3f} ns  {cell}.{port}  ({clock})")

    negative = sum(1 for estimate in estimates if estimate[0] < 0)
    print(f"hold_check: {len(estimates)} paths estimated, {negative} below zero, "
          f"{undecided} undecided, cells without a model: {sorted(model.no_model) or 'none'}")
    if timing.missing:
        print(f"hold_check: timing database entries missing: {sorted(timing.missing)}")
    print(VERDICT)
    return 1


if __name__ == "__main__":
    sys.exit(main())
