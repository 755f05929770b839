# Clock crossing rules shared by the sign-off checks

import fnmatch
import re

# modules whose first register stage may sample another domain
SYNCHRONIZER_SOURCES = {
    "rtl/common/sync_bit.sv": "two-flop synchronizer",
    "rtl/common/reset_sync.sv": "reset synchronizer",
}

# module whose register asserts and releases a domain reset on its own clock
SYNCHRONOUS_RESET_SOURCE = "rtl/common/domain_reset_sync.sv"

# Gray-coded pointer registers of the asynchronous FIFO
FIFO_SOURCE = "rtl/common/async_fifo.sv"
GRAY_REGISTERS = ("read_gray", "write_gray")
POINTER_SYNCHRONIZERS = ("read_pointer_sync", "write_pointer_sync")

# hold registers read only while the toggle protocol keeps them still
HANDSHAKE_SOURCE = "rtl/common/toggle_handshake.sv"
HANDSHAKE_HOLD_REGISTERS = ("request_hold", "response_hold")

# Each listed crossing names the registers it covers, the reason it needs no
# synchronizer and the bound on its routed delay in destination periods.
EXCEPTIONS = [
    {
        "name": "board status bits",
        "destination": "control.status_sync.stage*",
        "sources": ["*"],
        "method": "independent level bits, two-flop synchronizer",
        "bound_ns": 20.0,
    },
    {
        "name": "receive gearing reset",
        "destination": "receiver.lanes*.RST",
        "sources": ["receiver.*divider_reset"],
        "method": "released while ECLKSYNCB STOP holds the edge clock",
        "bound_ns": 20.0,
    },
    {
        "name": "transmit gearing reset",
        "destination": "transmitter.*.RST",
        "sources": ["tx_divider_reset", "control.sequencer.tx_divider_reset"],
        "method": "released while ECLKSYNCB STOP holds the edge clock",
        "bound_ns": 20.0,
    },
]


def match(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def instance_of(name, leaf_names):
    """Return the instance path above a register named ...instance.leaf[...]"""
    base = re.sub(r"(\[\d+\])+$", "", name)
    parts = base.split(".")
    for index in range(len(parts) - 1, -1, -1):
        if parts[index] in leaf_names:
            return ".".join(parts[:index])
    return None
