#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a stitched netlist and check its arrival at scan_out."""
import argparse
import pathlib
import re
import shlex
import subprocess
import sys

CHAIN_COUNT = 8
EXTRA_BITS = 96


def read_chains(path):
    chains = {}
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            current = int(fields[1])
            chains[current] = {"domain": fields[2], "length": int(fields[3]), "flops": []}
        elif current is None:
            raise ValueError(f"{path}: flop before the first chain line")
        else:
            chains[current]["flops"].append(fields[0])
    return chains


def pattern(length, seed):
    # 16-bit Fibonacci LFSR; the first bit is 1 so that an early arrival shows against the reset zeros
    state = (0xACE1 ^ (seed * 0x9E37)) & 0xFFFF or 1
    bits = [1]
    while len(bits) < length:
        bit = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(bit)
    return bits


def testbench(chains, top):
    cycles = max(chain["length"] for chain in chains.values()) + EXTRA_BITS
    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        "  localparam int CYCLES = %d;" % cycles,
        "  localparam realtime PERIOD = 40.0;",
        "",
        "  logic shift_clk = 1'b0;",
        "  logic rst_n = 1'b0;",
        "  logic scan_mode = 1'b1;",
        "  logic scan_en = 1'b1;",
        "  logic [7:0] scan_in = 8'd0;",
        "  wire [7:0] scan_out;",
        "  wire sym_valid, sym_sof, sym_pilot, apb_pready, apb_pslverr;",
        "  wire [9:0] sym_i, sym_q;",
        "  wire [31:0] apb_prdata;",
        "  int errors = 0;",
        "",
    ]
    for index in range(CHAIN_COUNT):
        bits = pattern(cycles, index)
        value = int("".join(str(bit) for bit in reversed(bits)), 2)
        lines.append(f"  localparam logic [CYCLES-1:0] PATTERN_{index} = {cycles}'h{value:x};")
        lines.append(f"  localparam int LENGTH_{index} = {chains[index]['length']};")
    lines += [
        "",
        f"  {top} dut (",
        "    .sclk (shift_clk), .smp_valid (1'b0), .smp_i (8'd0), .smp_q (8'd0),",
        "    .dclk (shift_clk), .sym_valid (sym_valid), .sym_ready (1'b0), .sym_i (sym_i), .sym_q (sym_q),",
        "    .sym_sof (sym_sof), .sym_pilot (sym_pilot), .cclk (shift_clk), .pclk (shift_clk), .rst_n (rst_n),",
        "    .apb_psel (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0), .apb_paddr (12'd0), .apb_pwdata (32'd0),",
        "    .apb_prdata (apb_prdata), .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),",
        "    .scan_mode (scan_mode), .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out)",
        "  );",
        "",
        "  always #(PERIOD / 2) shift_clk = ~shift_clk;",
        "",
        "  // scan_out before edge t carries the bit shifted in at edge t - length, zeros before that",
        "  function automatic logic expected(input logic [CYCLES-1:0] bits, input int length, input int cycle);",
        "    return cycle < length ? 1'b0 : bits[cycle - length];",
        "  endfunction",
        "",
        "  initial begin",
        "    // chains start from reset, then shift with the reset released",
        "    repeat (3) @(posedge shift_clk);",
        "    #(PERIOD / 4) rst_n = 1'b1;",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge shift_clk);",
    ]
    for index in range(CHAIN_COUNT):
        lines.append(f"      scan_in[{index}] = PATTERN_{index}[cycle];")
    lines.append("      #(PERIOD / 2 - 1.0);")
    for index in range(CHAIN_COUNT):
        lines += [
            f"      if (scan_out[{index}] !== expected(PATTERN_{index}, LENGTH_{index}, cycle)) begin",
            f"        if (errors < 20) $display(\"chain {index}: cycle %0d scan_out %b, expected %b\", cycle, scan_out[{index}], expected(PATTERN_{index}, LENGTH_{index}, cycle));",
            "        errors++;",
            "      end",
        ]
    lines += [
        "    end",
        "",
        "    // outside scan mode every scan output is held low",
        "    @(negedge shift_clk);",
        "    scan_mode = 1'b0;",
        "    scan_in = 8'hff;",
        "    #1.0;",
        "    if (scan_out !== 8'd0) begin",
        "      $display(\"scan_out %b with scan_mode low\", scan_out);",
        "      errors++;",
        "    end",
        "",
        "    if (errors) $fatal(1, \"scan shift: %0d mismatches\", errors);",
    ]
    for index in range(CHAIN_COUNT):
        lines.append(f"    $display(\"scan shift: chain {index} ({chains[index]['domain']}) %0d flops passed\", LENGTH_{index});")
    lines += [
        "    $display(\"SCAN SHIFT PASS\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def instance_text(text, name):
    match = re.search(r"\s\\?" + re.escape(name) + r"\s*\(", text)
    if not match:
        raise ValueError(f"instance {name} is not in the netlist")
    return match.start(), text.index(";", match.start()) + 1


def skip_flop(text, chains):
    # the third flop of chain 0 reads the first one's output, so the chain loses a flop
    first, third = chains[0]["flops"][0], chains[0]["flops"][2]
    start, end = instance_text(text, first)
    output = re.search(r"\.Q\((.*?)\)\s*[,)]", text[start:end]).group(1)
    start, end = instance_text(text, third)
    rewired = re.sub(r"\.SCD\((.*?)\)(\s*[,)])", lambda match: f".SCD({output}){match.group(2)}", text[start:end])
    return text[:start] + rewired + text[end:]


def simulate(arguments, chains, netlist, out):
    bench = out / "scan_shift_tb.sv"
    bench.write_text(testbench(chains, arguments.top))
    file_list = out / "files.f"
    file_list.write_text("\n".join([*arguments.cells, str(netlist), str(bench)]) + "\n")
    command = shlex.split(arguments.simulator) + ["-f", str(file_list), "--top", "scan_shift_tb"]
    log_path = out / "scan_shift.log"
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    log_text = log_path.read_text()
    passed = [int(match) for match in re.findall(r"scan shift: chain (\d+) .* passed", log_text)]
    ok = not result.returncode and "SCAN SHIFT PASS" in log_text and sorted(passed) == list(range(CHAIN_COUNT))
    return ok, log_path, log_text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched netlist written by the layout tool")
    parser.add_argument("--chains", required=True, help="chain order written by the stitch")
    parser.add_argument("--cells", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="simulator command; the file list and top follow it")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--top", default="maloja_sync")
    parser.add_argument("--self-test", action="store_true", help="also run a copy with one scan input rewired, which must fail")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    if not pathlib.Path(arguments.chains).is_file():
        sys.exit(f"scan shift: FAIL, no chain order in {arguments.chains}")
    chains = read_chains(arguments.chains)
    missing = [index for index in range(CHAIN_COUNT) if index not in chains]
    if missing:
        sys.exit(f"scan shift: FAIL, chains {missing} are missing from {arguments.chains}")
    for index, chain in chains.items():
        if chain["length"] < 1 or chain["length"] != len(chain["flops"]):
            sys.exit(f"scan shift: FAIL, chain {index} lists {len(chain['flops'])} flops for a length of {chain['length']}")

    netlist = pathlib.Path(arguments.netlist)
    text = netlist.read_text() if netlist.is_file() else ""
    if not re.search(rf"^\s*module\s+{arguments.top}\b", text, re.M):
        sys.exit(f"scan shift: FAIL, {netlist} holds no module {arguments.top}")

    ok, log_path, log_text = simulate(arguments, chains, netlist, out)
    for line in log_text.splitlines():
        if line.startswith("chain ") or "scan shift" in line or "scan_out" in line:
            print(line)
    if not ok:
        print("\n".join(log_text.splitlines()[-15:]))
        sys.exit(f"scan shift: FAIL, see {log_path}")
    print(f"scan shift: PASS, {CHAIN_COUNT} chains, {sum(chain['length'] for chain in chains.values())} flops")

    if arguments.self_test:
        broken = out / "broken"
        broken.mkdir(exist_ok=True)
        broken_netlist = broken / "rewired.v"
        broken_netlist.write_text(skip_flop(text, chains))
        ok, log_path, log_text = simulate(arguments, chains, broken_netlist, broken)
        if ok:
            sys.exit("scan shift: FAIL, a netlist with one scan input rewired passed")
        mismatches = re.findall(r"^chain \d+: cycle.*$", log_text, re.M)
        print(f"scan shift self-test: the rewired netlist fails as it must ({mismatches[0] if mismatches else log_text.splitlines()[-1]})")


if __name__ == "__main__":
    main()
