#!/usr/bin/env python3
# Self-test of the sign-off checks on small two-clock designs

import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(ROOT, "build", "signoff", "selftest")
COMMON = ["rtl/common/sync_bit.sv", "rtl/common/reset_sync.sv", "rtl/common/domain_reset_sync.sv",
          "rtl/common/async_fifo.sv", "rtl/common/toggle_handshake.sv"]

DESIGN = """\
// Two-clock test design for the crossing checks
module selftest_top (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_n,
  input  logic din,
  output logic dout
);
  logic       rst_a, rst_b;
  logic [7:0] count;
  logic       level_a, level_b;
  logic       valid;
  logic [7:0] data;
  logic       request_b;
  logic [7:0] request_data_b;
  logic [7:0] captured;
  logic       extra;
  logic       din_a;
  logic       write_enable;
  logic       local_a;

  reset_sync reset_a (.clk(clk_a), .async_reset(!rst_n), .reset(rst_a));
  reset_sync reset_b (.clk(clk_b), .async_reset(!rst_n), .reset(rst_b));

  sync_bit input_sync (.clk(clk_a), .rst(rst_a), .in(din), .out(din_a));

  always_ff @(posedge clk_a) begin
    if (rst_a) count <= '0;
    else       count <= count + {7'd0, din_a};
    level_a <= count[7];
  end

  // a domain reset of clk_a, asserted from a clk_b register
  logic       request_reset_b;
  logic       domain_rst_a;
  logic       domain_seen_b;
  logic [3:0] domain_count;
  logic [7:0] domain_data;

  always_ff @(posedge clk_b)
    if (rst_b) request_reset_b <= 1'b0;
    else       request_reset_b <= level_b;

  reset_sync domain_reset_a (.clk(clk_a), .async_reset(request_reset_b), .reset(domain_rst_a));
  sync_bit domain_sync (.clk(clk_b), .rst(rst_b), .in(domain_rst_a), .out(domain_seen_b));

  // a domain reset of clk_a asserted on its own clock
  logic       sync_rst_a;
  logic       sync_enable;
  logic [3:0] sync_count;

  domain_reset_sync sync_domain_a (.clk(clk_a), .board_rst(rst_a), .request(request_reset_b), .reset(sync_rst_a));

  always_ff @(posedge clk_a) begin
    if (domain_rst_a) domain_count <= '0;
    else              domain_count <= domain_count + 4'd1;
    if (!domain_rst_a) domain_data <= count ^ {sync_count, domain_count};
    if (sync_rst_a)       sync_count <= '0;
    else if (sync_enable) sync_count <= sync_count + 4'd1;
  end

`ifdef BAD_RESET_SYNC_DOMAIN
  // the asynchronous domain reset closes a count that only the synchronous one resets
  assign sync_enable = !domain_rst_a;
`else
  assign sync_enable = !rst_a;
`endif

`ifdef BAD_RESET_WRITE
  // the domain reset closes a queue whose write side only the board reset resets
  assign write_enable = !domain_rst_a;
`else
  assign write_enable = 1'b1;
`endif

`ifdef BAD_RESET_TABLE
  // a table written outside the domain reset at an address counted under the board reset
  logic [7:0] table_memory [16];
  logic [7:0] table_word;
  always_ff @(posedge clk_a) begin
    if (!domain_rst_a) table_memory[count[3:0]] <= domain_data;
    table_word <= table_memory[count[7:4]];
  end
  assign local_a = ^table_word;
`else
  assign local_a = 1'b0;
`endif

  async_fifo #(.WIDTH(8), .DEPTH_LOG2(3)) queue (
    .write_clk(clk_a), .write_rst(rst_a), .write_valid(write_enable), .write_ready(),
    .write_data(domain_data ^ {7'd0, local_a}), .write_level(),
    .read_clk(clk_b), .read_rst(rst_b), .read_valid(valid), .read_ready(1'b1), .read_data(data)
  );

  sync_bit level_sync (.clk(clk_b), .rst(rst_b), .in(level_a), .out(level_b));

  toggle_handshake #(.REQUEST_WIDTH(8), .RESPONSE_WIDTH(1)) handshake (
    .source_clk(clk_a), .source_rst(rst_a), .source_request(count[0]),
    .source_request_data(count), .source_ready(), .source_done(),
    .source_response_data(), .source_timed_out(),
    .destination_clk(clk_b), .destination_rst(rst_b), .destination_request(request_b),
    .destination_request_data(request_data_b), .destination_response_data(1'b0)
  );

  always_ff @(posedge clk_b)
    if (request_b) captured <= request_data_b;

  // a capture cleared through its reset in every cycle without the request
  logic cleared;
  always_ff @(posedge clk_b)
    if (!request_b) cleared <= 1'b0;
    else            cleared <= ^request_data_b;

`ifdef BAD_MISSING
  // a register sampling the other clock directly
  always_ff @(posedge clk_b) extra <= count[3];
`elsif BAD_BUS
  // a bus captured under a synchronized flag but with no handshake
  logic [7:0] bus;
  always_ff @(posedge clk_b) if (level_b) bus <= count;
  assign extra = ^bus;
`elsif BAD_UNGUARDED
  // held data captured in every cycle
  always_ff @(posedge clk_b) extra <= ^request_data_b;
`elsif BAD_RESET
  // held data cleared through a reset that is not the handshake's
  always_ff @(posedge clk_b)
    if (!level_b) extra <= 1'b0;
    else          extra <= ^request_data_b;
`elsif BAD_LOGIC
  // logic in front of a synchronizer
  sync_bit logic_sync (.clk(clk_b), .rst(rst_b), .in(count[1] & count[2]), .out(extra));
`elsif BAD_BINARY
  // a binary count through one multi-bit synchronizer
  logic [3:0] binary;
  sync_bit #(.WIDTH(4)) binary_sync (.clk(clk_b), .rst(rst_b), .in(count[3:0]), .out(binary));
  assign extra = ^binary;
`else
  assign extra = 1'b0;
`endif

  always_ff @(posedge clk_b)
    dout <= ^data ^ level_b ^ ^captured ^ cleared ^ valid ^ extra ^ domain_seen_b;
endmodule
"""

CONSTRAINTS = """\
FREQUENCY PORT "clk_a" 150.0 MHZ;
FREQUENCY PORT "clk_b" 120.0 MHZ;
LOCATE COMP "clk_a" SITE "A2";
LOCATE COMP "clk_b" SITE "A3";
LOCATE COMP "rst_n" SITE "A4";
LOCATE COMP "din" SITE "A5";
LOCATE COMP "dout" SITE "D7";
"""

# case, define, expected verdict of the structural check, a line its log must hold
CASES = [
    ("good", None, 0, "every reset stays in its domain"),
    ("missing_synchronizer", "BAD_MISSING", 1, None),
    ("bus_without_handshake", "BAD_BUS", 1, None),
    ("held_data_unguarded", "BAD_UNGUARDED", 1, None),
    ("held_data_other_reset", "BAD_RESET", 1, None),
    ("logic_before_synchronizer", "BAD_LOGIC", 1, None),
    ("binary_count_synchronizer", "BAD_BINARY", 1, None),
    ("reset_closes_queue_write", "BAD_RESET_WRITE", 1, "reset assertion into write enable"),
    ("reset_closes_table_write", "BAD_RESET_TABLE", 1, "reset assertion into write enable"),
    ("reset_closes_synchronous_domain", "BAD_RESET_SYNC_DOMAIN", 1, "register of another reset (sync_domain_a)"),
]


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def tail(log, lines=4):
    return "".join(open(log).readlines()[-lines:])


def main():
    os.makedirs(WORK, exist_ok=True)
    design = os.path.join(WORK, "selftest_top.sv")
    open(design, "w").write(DESIGN)
    open(os.path.join(WORK, "selftest.lpf"), "w").write(CONSTRAINTS)
    files = os.path.join(WORK, "files.f")
    open(files, "w").write("\n".join(COMMON + [os.path.relpath(design, ROOT)]) + "\n")
    failures = []

    # structural check on every case
    for case, define, expected, wanted in CASES:
        folder = os.path.join(WORK, case)
        os.makedirs(folder, exist_ok=True)
        netlist = os.path.join(folder, "selftest_top.json")
        options = f"-D{define}" if define else ""
        sources = " ".join(COMMON + [design])
        status = run(["yosys", "-q", "-p",
                      f"read_slang --top selftest_top {options} rtl/synth/ecp5_blackboxes.sv {sources}; "
                      f"synth_ecp5 -top selftest_top -json {netlist}"], os.path.join(folder, "synth.log"))
        if status != 0:
            failures.append(f"{case}: synthesis failed")
            continue
        command = ["python3", "tools/cdc_check.py", netlist, "--files", files,
                   "--json", os.path.join(folder, "crossings.json")]
        if define:
            command += ["-D", define]
        status = run(command, os.path.join(folder, "cdc_check.log"))
        verdict = "passed" if status == 0 else "failed"
        print(f"selftest: cdc_check on {case}: {verdict} (expected {'pass' if expected == 0 else 'fail'})")
        if (status == 0) != (expected == 0):
            failures.append(f"{case}: cdc_check exit {status}, expected {expected}")
            print(tail(os.path.join(folder, "cdc_check.log")))
        elif wanted and wanted not in open(os.path.join(folder, "cdc_check.log")).read():
            failures.append(f"{case}: cdc_check log lacks '{wanted}'")
            print(tail(os.path.join(folder, "cdc_check.log")))

    # place and route the good case for the routed checks
    folder = os.path.join(WORK, "good")
    environment = dict(os.environ, ROUTE_DUMP=os.path.join(folder, "route.json"))
    with open(os.path.join(folder, "nextpnr.log"), "w") as handle:
        status = subprocess.run(
            ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
             "--json", os.path.join(folder, "selftest_top.json"),
             "--lpf", os.path.join(WORK, "selftest.lpf"), "--seed", "1",
             "--report", os.path.join(folder, "report.json"),
             "--post-route", os.path.join(ROOT, "flow", "post_route.py")],
            cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    print(f"selftest: nextpnr on good: exit {status}")
    if status != 0:
        failures.append("good: nextpnr failed")
        return finish(failures)

    crossings = os.path.join(folder, "crossings.json")
    routed_inputs = [os.path.join(folder, "route.json"), os.path.join(folder, "report.json"),
                     os.path.join(folder, "nextpnr.log")]
    status = run(["python3", "tools/cdc_report.py", crossings] + routed_inputs,
                 os.path.join(folder, "cdc_report.log"))
    print(f"selftest: cdc_report on good: {'passed' if status == 0 else 'failed'} (expected pass)")
    if status != 0:
        failures.append("good: cdc_report failed")
        print(tail(os.path.join(folder, "cdc_report.log"), 8))

    # bad inputs to the routed report: a bound too tight and a crossing left out
    listed = json.load(open(crossings))
    tight = json.loads(json.dumps(listed))
    for crossing in tight["crossings"]:
        if crossing.get("bound") == "gray":
            crossing.pop("bound")
            crossing["bound_ns"] = 0.05
    short = json.loads(json.dumps(listed))
    short["crossings"] = [c for c in short["crossings"] if c["to"] != "clk_b"]
    for name, data in (("tight_bound", tight), ("crossing_left_out", short)):
        path = os.path.join(folder, f"crossings_{name}.json")
        json.dump(data, open(path, "w"))
        status = run(["python3", "tools/cdc_report.py", path] + routed_inputs,
                     os.path.join(folder, f"cdc_report_{name}.log"))
        print(f"selftest: cdc_report with {name.replace('_', ' ')}: "
              f"{'passed' if status == 0 else 'failed'} (expected fail)")
        if status == 0:
            failures.append(f"{name}: cdc_report passed a bad input")

    # the hold check must never pass
    status = run(["python3", "tools/hold_check.py", routed_inputs[0]], os.path.join(folder, "hold_check.log"))
    print(f"selftest: hold_check on good: {'passed' if status == 0 else 'failed'} (expected fail, unchecked)")
    if status == 0:
        failures.append("hold_check passed")
    return finish(failures)


def finish(failures):
    for failure in failures:
        print(f"selftest: FAIL {failure}")
    print(f"selftest: {'FAILED' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
