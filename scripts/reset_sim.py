#!/usr/bin/env python3
"""Check in four-state simulation that no control output of gbb is unknown after either reset."""

import argparse
import json
import os
import re
import sys

import simulation

OUTPUTS = ["gap_ready", "irq", "epoch", "reg_ack", "reg_rdata"]

BENCH = """\
`timescale 1ns/1ps
module reset_x_tb;
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  wire gap_ready, reg_ack, irq, epoch;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  gbb dut (
    .clk(clk), .rst_n(rst_n), .fe_i(2'b0), .fe_q(2'b0), .fe_valid(1'b0), .fe_window(1'b0),
    .gap_data(32'b0), .gap_valid(1'b0), .gap_ready(gap_ready),
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(1'b0), .reg_we(1'b0), .reg_addr(12'b0),
    .reg_wdata(32'b0), .reg_ack(reg_ack), .reg_rdata(reg_rdata), .irq(irq), .epoch(epoch),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'b0), .scan_out(scan_out)
  );

  always #3.8185 clk = ~clk;
  always #10 reg_clk = ~reg_clk;

  int core_quiet = 0;
  int port_quiet = 0;
  int core_checks = 0;
  int port_checks = 0;
  int errors = 0;

  // outputs are checked once both resets have been high for eight cycles of their own clock
  always @(negedge clk) begin
    core_quiet = (rst_n === 1'b1 && reg_rst_n === 1'b1) ? core_quiet + 1 : 0;
    if (core_quiet > 8) begin
      core_checks++;
      if ($isunknown({{gap_ready, irq, epoch}})) begin
        errors++;
        if (errors < 5)
          $display("RESET UNKNOWN at %0t: gap_ready %b irq %b epoch %b", $realtime, gap_ready, irq, epoch);
      end
    end
  end

  always @(negedge reg_clk) begin
    port_quiet = (rst_n === 1'b1 && reg_rst_n === 1'b1) ? port_quiet + 1 : 0;
    if (port_quiet > 8) begin
      port_checks++;
      if ($isunknown({{reg_ack, reg_rdata}})) begin
        errors++;
        if (errors < 5)
          $display("RESET UNKNOWN at %0t: reg_ack %b reg_rdata %h", $realtime, reg_ack, reg_rdata);
      end
    end
  end

  // both resets from power-on, then the core reset alone, then the port reset alone
  initial begin
    #100 rst_n = 1;
    reg_rst_n = 1;
    #{hold};
    rst_n = 0;
    #100 rst_n = 1;
    #{hold};
    reg_rst_n = 0;
    #100 reg_rst_n = 1;
    #{hold};
    $display("RESET DONE core checks %0d port checks %0d unknown %0d", core_checks, port_checks, errors);
    $finish;
  end
endmodule
"""


def bench_result(code, log, timeout_s):
    if code is None:
        return f"timed out after {timeout_s:.0f} s"
    if re.search(r"^BENCH FAIL", log, re.M):
        return "; ".join(re.findall(r"^BENCH FAIL.*$", log, re.M)[:3])
    if code != 0:
        return f"exited with code {code}"
    if not re.search(r"^BENCH PASS$", log, re.M):
        return "no BENCH PASS in the log"
    return None


def x_bench_result(code, log, timeout_s):
    if code is None:
        return f"timed out after {timeout_s:.0f} s", None
    match = re.search(r"^RESET DONE core checks (\d+) port checks (\d+) unknown (\d+)$", log, re.M)
    if code != 0:
        return f"exited with code {code}", match
    if match is None:
        return "the bench did not finish", None
    core, port, unknown = map(int, match.groups())
    if unknown:
        return f"{unknown} samples with an unknown output: " + "; ".join(
            re.findall(r"^RESET UNKNOWN.*$", log, re.M)[:3]), match
    if core == 0 or port == 0:
        return "no output was checked", match
    return None, match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", help="gate netlist to run as well as the RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--test", default="resets", help="testbench run for the reset sequences")
    parser.add_argument("--simulator", default=simulation.DEFAULT_SIMULATOR)
    parser.add_argument("--timeout", type=float, default=900)
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        rtl = list(design["files"])
        bench = list(design["bench"]["files"])
        bench_top = design["bench"]["top"]
    except (OSError, ValueError, KeyError) as error:
        return simulation.report([f"cannot read {args.design}: {error}"], [])
    models = simulation.kit_models()
    wanted = rtl + bench + models + ([args.netlist] if args.netlist else [])
    absent = simulation.missing(wanted)
    if absent:
        return simulation.report([f"missing input {path}" for path in absent], [])

    os.makedirs(args.work, exist_ok=True)
    x_bench = os.path.join(args.work, "reset_x_tb.sv")
    with open(x_bench, "w") as handle:
        handle.write(BENCH.format(hold=2000))

    views = [("rtl", models + rtl)]
    if args.netlist:
        views.append(("netlist", models + [args.netlist]))
    failures = []
    summary = []
    for view, files in views:
        code, log, seconds = simulation.run(args.simulator, files + [x_bench], "reset_x_tb", [], args.work,
                                            f"reset_x_{view}", args.timeout)
        problem, match = x_bench_result(code, log, args.timeout)
        counts = f"{match.group(1)} core and {match.group(2)} port samples" if match else "no samples"
        summary.append(f"{view}: power-on, core and port resets, {counts} of {', '.join(OUTPUTS)}, "
                       f"{seconds:.0f} s")
        if problem:
            failures.append(f"{view} reset bench: {problem}")

        code, log, seconds = simulation.run(args.simulator, files + bench, bench_top, [f"+test={args.test}"],
                                            args.work, f"bench_{args.test}_{view}", args.timeout)
        problem = bench_result(code, log, args.timeout)
        summary.append(f"{view}: testbench +test={args.test} {'failed' if problem else 'passed'}, {seconds:.0f} s")
        if problem:
            failures.append(f"{view} testbench +test={args.test}: {problem}")
    return simulation.report(failures, summary)


if __name__ == "__main__":
    sys.exit(main())
