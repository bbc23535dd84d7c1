#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a gate netlist and check each chain's length."""

import argparse
import csv
import os
import re
import sys

import simulation

CHAINS = 8
MARKER = 5
PERIOD_NS = 40

BENCH = """\
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam int FLUSH = {flush};
  localparam int PATTERN = {pattern};
  localparam int CYCLES = FLUSH + PATTERN + {longest} + 2;

  logic clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire gap_ready, reg_ack, irq, epoch;
  wire [31:0] reg_rdata;

  gbb dut (
    .clk(clk), .rst_n(1'b1), .fe_i(2'b0), .fe_q(2'b0), .fe_valid(1'b0), .fe_window(1'b0),
    .gap_data(32'b0), .gap_valid(1'b0), .gap_ready(gap_ready),
    .reg_clk(clk), .reg_rst_n(1'b1), .reg_req(1'b0), .reg_we(1'b0), .reg_addr(12'b0), .reg_wdata(32'b0),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .irq(irq), .epoch(epoch),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // zeros to flush, a marker with the chain number, then 0011 repeated, then zeros
  function automatic logic stream(int chain, int k);
    if (k < FLUSH || k >= FLUSH + PATTERN)
      return 1'b0;
    k -= FLUSH;
    if (k == 0)
      return 1'b1;
    if (k < 4)
      return chain[3 - k];
    if (k == 4)
      return 1'b0;
    return ((k - {marker}) % 4) >= 2;
  endfunction

  int checked [CHAINS];
  int errors [CHAINS];
  int unknown [CHAINS];

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      checked[c] = 0;
      errors[c] = 0;
      unknown[c] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // sampled just before the rising edge, so a bit driven before edge k is seen before edge k + LENGTH
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= LENGTH[c] && cycle - LENGTH[c] < FLUSH + PATTERN) begin
          checked[c]++;
          if ($isunknown(scan_out[c]))
            unknown[c]++;
          if (scan_out[c] !== stream(c, cycle - LENGTH[c])) begin
            if (errors[c] < 3)
              $display("SCAN MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c],
                       stream(c, cycle - LENGTH[c]));
            errors[c]++;
          end
        end
        scan_in[c] = stream(c, cycle);
      end
      #({half}) clk = 1;
      #({half}) clk = 0;
    end
    for (int c = 0; c < CHAINS; c++)
      $display("SCAN CHAIN %0d length %0d checked %0d mismatches %0d unknown %0d", c, LENGTH[c], checked[c],
               errors[c], unknown[c]);
    $display("SCAN DONE after %0d cycles", CYCLES);
    $finish;
  end
endmodule
"""


def read_chains(path):
    chains = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["chain", "clock", "position", "instance"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 4 or not row[0].isdigit() or not row[2].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line {row}")
            chains.setdefault(int(row[0]), []).append(int(row[2]))
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            raise ValueError(f"{path}: chain {chain} positions are not 0 to {len(positions) - 1}")
    return {chain: len(positions) for chain, positions in chains.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.tsv of the stitch step")
    parser.add_argument("--work", required=True, help="folder for the bench, file list and log")
    parser.add_argument("--simulator", default=simulation.DEFAULT_SIMULATOR)
    parser.add_argument("--timeout", type=float, default=1800)
    args = parser.parse_args()

    failures = []
    absent = simulation.missing([args.netlist, args.chains] + simulation.kit_models())
    if absent:
        return simulation.report([f"missing input {path}" for path in absent], [])
    try:
        lengths = read_chains(args.chains)
    except ValueError as error:
        return simulation.report([str(error)], [])
    if sorted(lengths) != list(range(CHAINS)):
        return simulation.report([f"chains {sorted(lengths)} listed, expected 0 to {CHAINS - 1}"], [])

    longest = max(lengths.values())
    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(BENCH.format(chains=CHAINS, lengths=", ".join(str(lengths[c]) for c in range(CHAINS)),
                                  flush=longest + 8, pattern=longest + 40, longest=longest, marker=MARKER,
                                  half=PERIOD_NS // 2))
    code, log, seconds = simulation.run(args.simulator, simulation.kit_models() + [args.netlist, bench],
                                        "scan_shift_tb", [], args.work, "scan_shift", args.timeout)
    summary = [f"scan shift simulation {seconds:.0f} s, log {os.path.join(args.work, 'scan_shift.log')}"]
    if code is None:
        failures.append(f"simulation timed out after {args.timeout:.0f} s")
    elif code != 0:
        failures.append(f"simulation exited with code {code}")

    seen = {}
    for match in re.finditer(r"^SCAN CHAIN (\d+) length (\d+) checked (\d+) mismatches (\d+) unknown (\d+)$",
                             log, re.M):
        chain, length, checked, errors, unknown = map(int, match.groups())
        seen[chain] = (length, checked, errors, unknown)
    for line in re.findall(r"^SCAN MISMATCH .*$", log, re.M):
        summary.append(line)
    if not re.search(r"^SCAN DONE", log, re.M):
        failures.append("the bench did not finish")
    expected_checks = 2 * longest + 48
    for chain in range(CHAINS):
        if chain not in seen:
            failures.append(f"chain {chain}: no result in the log")
            continue
        length, checked, errors, unknown = seen[chain]
        summary.append(f"chain {chain}: {length} flops, {checked} bits checked, {errors} mismatches, "
                       f"{unknown} unknown")
        if length != lengths[chain] or checked != expected_checks:
            failures.append(f"chain {chain}: checked {checked} of {expected_checks} bits")
        if errors:
            failures.append(f"chain {chain}: {errors} bits differ from the pattern delayed by {length} cycles")
    return simulation.report(failures, summary)


if __name__ == "__main__":
    sys.exit(main())
