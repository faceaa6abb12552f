#!/usr/bin/env python3
"""Write a scan shift testbench for the routed netlist from the layout flow's chain file."""

import argparse
import random
import re
import sys

CHAINS = 8
LEAD_ZEROS = 8
TRAIL_BITS = 8
RANDOM_BITS = 64
PERIOD_NS = 50.0


def fail(message):
    print(f"scan_shift_tb: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    chains = {}
    lockups = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "#":
            match = re.match(r"# chain (\d+) passes .* through (\S+) after (\S+)$", line.strip())
            if match:
                lockups[int(match[1])] = (match[2], match[3])
            elif not line.startswith("# scan input port"):
                fail(f"{path}:{number}: comment not understood: {line.strip()}")
            continue
        match = re.fullmatch(r"scan_in\[(\d+)\]", words[0])
        if not match or len(words) < 2:
            fail(f"{path}:{number}: expected a scan input port and its flops")
        chain = int(match[1])
        if chain in chains:
            fail(f"{path}:{number}: chain {chain} listed twice")
        chains[chain] = [name.replace("\\", "") for name in words[1:]]
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain in lockups:
        if chain not in chains:
            fail(f"{path}: lockup latch on chain {chain}, which is not listed")
    return chains, lockups


# Every scan flop of the netlist must sit on exactly one chain.
def check_against_netlist(chains, netlist):
    flops = set()
    for match in re.finditer(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\S+)\s*\(", open(netlist).read(), re.M):
        flops.add(match[2].lstrip("\\"))
    seen = {}
    for chain, members in chains.items():
        for name in members:
            if name in seen:
                fail(f"{name} is on chain {seen[name]} and chain {chain}")
            seen[name] = chain
    missing = flops - set(seen)
    unknown = set(seen) - flops
    if missing or unknown:
        fail(f"chain file and netlist disagree: {len(missing)} scan flops on no chain "
             f"(first {sorted(missing)[:3]}), {len(unknown)} chain entries not in the netlist "
             f"(first {sorted(unknown)[:3]})")
    return len(flops)


def stimulus(chain, seed, cycles):
    draw = random.Random(seed * 1000 + chain)
    word = draw.getrandbits(RANDOM_BITS)
    # Walking one, the random word, then random fill, first bit shifted in first
    bits = [0] * LEAD_ZEROS + [1] + [0] * LEAD_ZEROS
    bits += [(word >> index) & 1 for index in range(RANDOM_BITS)]
    bits += [draw.getrandbits(1) for _ in range(cycles - len(bits))]
    return bits, word


def vector(bits):
    return f"{len(bits)}'b{''.join(str(bit) for bit in reversed(bits))}"


def escaped(name):
    return f"\\{name} "


def write_bench(path, top, chains, lockups, seed):
    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    cycles = max(lengths) + 2 * LEAD_ZEROS + 1 + RANDOM_BITS + TRAIL_BITS
    stimuli = [stimulus(chain, seed, cycles) for chain in range(CHAINS)]
    lockup_notes = "".join(
        f"// chain {chain} crosses clocks through {latch}, which adds no shift cycle\n"
        for chain, (latch, _) in sorted(lockups.items()))

    # Flop j of a chain is bit j - 1 of its state vector, counted from scan_in.
    states = []
    for chain in range(CHAINS):
        pins = ",\n      ".join(f"dut.{escaped(name)}.Q" for name in reversed(chains[chain]))
        states.append(f"  assign state[{chain}][{lengths[chain] - 1}:0] = {{\n      {pins}}};")
    if max(lengths) > min(lengths):
        states += [f"  assign state[{chain}][MAX_LENGTH-1:{lengths[chain]}] = '0;"
                   for chain in range(CHAINS) if lengths[chain] < max(lengths)]

    text = f"""// Scan shift testbench, written by scripts/scan_shift_tb.py from the layout's chain file
{lockup_notes}
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {CHAINS};
  localparam int CYCLES = {cycles};
  localparam int LEAD_ZEROS = {LEAD_ZEROS};
  localparam int MAX_LENGTH = {max(lengths)};
  localparam int LENGTH [CHAINS] = '{{{", ".join(str(length) for length in lengths)}}};
  localparam logic [CYCLES-1:0] STIMULUS [CHAINS] = '{{
    {(","+chr(10)+"    ").join(vector(bits) for bits, _ in stimuli)}
  }};
  localparam logic [63:0] WORD [CHAINS] = '{{
    {(","+chr(10)+"    ").join(f"64'h{word:016x}" for _, word in stimuli)}
  }};

  // Both clocks in phase, {PERIOD_NS:g} ns
  logic clk = 1'b0;
  always #{PERIOD_NS / 2:g} clk = ~clk;

  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire        cls_ready, map_req_ready, map_rsp_valid, map_freq_valid, csr_ack;
  wire  [5:0] map_rsp_flow, map_freq_flow;
  wire [63:0] map_rsp_data;
  wire [31:0] map_freq_word, csr_rdata;

  {top} dut (
    .clk_core       (clk),
    .rst_core_n     (1'b1),
    .clk_csr        (clk),
    .rst_csr_n      (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cls_valid      (1'b0),
    .cls_ready      (cls_ready),
    .cls_flow       (6'd0),
    .cls_seq        (16'd0),
    .cls_time       (32'd0),
    .cls_data       (64'd0),
    .map_req_valid  (1'b0),
    .map_req_ready  (map_req_ready),
    .map_req_flow   (6'd0),
    .map_rsp_valid  (map_rsp_valid),
    .map_rsp_flow   (map_rsp_flow),
    .map_rsp_data   (map_rsp_data),
    .map_freq_valid (map_freq_valid),
    .map_freq_flow  (map_freq_flow),
    .map_freq_word  (map_freq_word),
    .csr_req        (1'b0),
    .csr_ack        (csr_ack),
    .csr_we         (1'b0),
    .csr_addr       (16'd0),
    .csr_wdata      (32'd0),
    .csr_rdata      (csr_rdata)
  );

  // Flop outputs in chain order
  wire [MAX_LENGTH-1:0] state [CHAINS];
{chr(10).join(states)}

  function automatic logic shifted_in(int chain, int edge_number);
    if (edge_number >= 1 && edge_number <= CYCLES)
      return STIMULUS[chain][edge_number - 1];
    return 1'b0;
  endfunction

  int out_errors [CHAINS];
  int state_errors [CHAINS];
  int one_seen [CHAINS];

  // Inputs change and outputs are sampled at the falling edge, half a period away from every capture.
  // After edge k, flop j holds the bit shifted in at edge k - j + 1, and scan_out shows flop LENGTH.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      out_errors[chain] = 0;
      state_errors[chain] = 0;
      one_seen[chain] = -1;
      scan_in[chain] = shifted_in(chain, 1);
    end

    for (int edge_number = 1; edge_number <= CYCLES; edge_number++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        logic [MAX_LENGTH-1:0] expected_state;
        logic [MAX_LENGTH-1:0] filled;
        for (int flop = 1; flop <= MAX_LENGTH; flop++) begin
          expected_state[flop - 1] = shifted_in(chain, edge_number - flop + 1);
          filled[flop - 1] = flop <= edge_number && flop <= LENGTH[chain];
        end
        if (((state[chain] ^ expected_state) & filled) !== '0) begin
          if (state_errors[chain] < 4)
            for (int flop = 1; flop <= LENGTH[chain]; flop++)
              if (filled[flop - 1] && state[chain][flop - 1] !== expected_state[flop - 1]) begin
                $display("chain %0d edge %0d: flop %0d holds %b, expected %b", chain, edge_number, flop,
                         state[chain][flop - 1], expected_state[flop - 1]);
                break;
              end
          state_errors[chain]++;
        end
        if (edge_number < LENGTH[chain])
          continue;
        expected = shifted_in(chain, edge_number - LENGTH[chain] + 1);
        if (scan_out[chain] === 1'b1 && one_seen[chain] < 0)
          one_seen[chain] = edge_number - LEAD_ZEROS;
        if (scan_out[chain] !== expected) begin
          if (out_errors[chain] < 4)
            $display("chain %0d edge %0d: scan_out %b, expected %b", chain, edge_number, scan_out[chain], expected);
          out_errors[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = shifted_in(chain, edge_number + 1);
    end

    report();
  end

  task automatic report();
    int failed = 0;
    $display("chain  flops  one after  scan_out errors  state errors  word");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %5d  %9d  %15d  %12d  %h", chain, LENGTH[chain], one_seen[chain], out_errors[chain],
               state_errors[chain], WORD[chain]);
      if (out_errors[chain] != 0 || state_errors[chain] != 0 || one_seen[chain] != LENGTH[chain])
        failed++;
    end
    if (failed != 0)
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN SHIFT PASS: %0d chains, %0d shift edges", CHAINS, CYCLES);
    $finish;
  endtask

  initial begin
    #({cycles + 10} * {PERIOD_NS:g});
    $fatal(1, "SCAN SHIFT FAIL: watchdog");
  end

endmodule
"""
    with open(path, "w") as file:
        file.write(text)
    return lengths, cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain order file of the layout flow")
    parser.add_argument("--netlist", help="routed netlist, to check that every scan flop is on a chain")
    parser.add_argument("--top", default="damodar_acr")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    chains, lockups = read_chains(arguments.chains)
    flops = check_against_netlist(chains, arguments.netlist) if arguments.netlist else None
    lengths, cycles = write_bench(arguments.out, arguments.top, chains, lockups, arguments.seed)
    print(f"{arguments.out}: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops"
          + (f", {flops} scan flops in the netlist" if flops is not None else "")
          + f", {cycles} shift edges"
          + "".join(f", lockup {latch} on chain {chain}" for chain, (latch, _) in sorted(lockups.items())))


if __name__ == "__main__":
    main()
