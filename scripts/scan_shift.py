#!/usr/bin/env python3
"""Scan shift simulation of a placed or final netlist in Icarus."""
import argparse
import os
import re
import subprocess
import sys

# Chains and their clocks, as the interface assigns them
LEVELS = {
    "ddc_lane": {
        "clocks": ["lane_clk", "core_clk"],
        "resets": ["lane_rst_n", "core_rst_n"],
        "chains": ["lane_clk", "core_clk"],
    },
    "ddc_top": {
        "clocks": ["lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3", "core_clk", "reg_clk"],
        "resets": ["lane_rst_n0", "lane_rst_n1", "lane_rst_n2", "lane_rst_n3", "core_rst_n", "reg_rst_n"],
        "chains": ["lane_clk0", "core_clk", "lane_clk1", "core_clk", "lane_clk2", "core_clk",
                   "lane_clk3", "core_clk", "core_clk", "core_clk", "reg_clk"],
    },
}
SIGNATURE = "101100111000111101010010110010000111011011010011"
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}
SRAMS = ["RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
         "RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
         "RM_IHPSG13_1P_256x48_c2_bm_bist"]


def fail(message):
    print(f"FAIL  scan_shift: {message}")
    sys.exit(1)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


# Netlist reading
# Each module becomes its port directions and widths, its instances with
# their pin connections bit by bit, and the aliases that assign statements
# make.
def read_modules(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
        widths, directions, instances, aliases = {}, {}, [], []
        for statement in body.split(";"):
            statement = statement.strip()
            match = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if match:
                kind, msb, lsb, names = match.groups()
                for item in names.split(","):
                    item = net_name(item.strip())
                    if msb is not None:
                        widths[item] = (int(msb), int(lsb))
                    if kind != "wire":
                        directions[item] = kind
                continue
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if match:
                aliases.append((net_name(match.group(1)), net_name(match.group(2))))
                continue
            match = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)$", statement, re.S)
            if match:
                cell, inst, pins = match.groups()
                connections = {}
                for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S)*)\)", pins):
                    tokens = re.findall(r"\\\S+|\d+'[bh][0-9a-fA-FxzXZ]+|[A-Za-z_][\w$]*(?:\[\d+\])?", expression)
                    bits = []
                    for token in tokens:
                        token = net_name(token)
                        if token in widths:
                            msb, lsb = widths[token]
                            step = -1 if msb >= lsb else 1
                            bits += [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
                        else:
                            bits.append(token)
                    connections[pin] = bits
                instances.append((cell, net_name(inst), connections))
        modules[name] = {"widths": widths, "directions": directions, "instances": instances, "aliases": aliases}
    return modules


# Chain lengths
# Each chain is traced back from its scan output through buffers, scan
# flops (Q to SCD) and the partitions' own chains to its scan input.
def chain_lengths(module, submodule_lengths, submodule_ports):
    root = {}

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net

    for left, right in module["aliases"]:
        root[find(left)] = find(right)
    drivers = {}
    for cell, inst, connections in module["instances"]:
        for pin, bits in connections.items():
            if cell in submodule_ports:
                if submodule_ports[cell].get(pin) == "output":
                    for index, bit in enumerate(bits):
                        drivers[find(bit)] = (cell, inst, pin, len(bits) - 1 - index, connections)
            elif pin in OUTPUT_PINS and bits:
                drivers[find(bits[0])] = (cell, inst, pin, 0, connections)
    lengths = []
    for chain in range(module["widths"]["scan_out"][0] + 1):
        net = find(f"scan_out[{chain}]")
        count = 0
        for step in range(200000):
            if net == find(f"scan_in[{chain}]"):
                break
            if net not in drivers:
                fail(f"chain {chain} stops at net {net}, which nothing drives")
            cell, inst, pin, bit, connections = drivers[net]
            # Hold repair puts delay cells on the chain between flops.
            if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                net = find(connections["A"][0])
            elif cell.startswith("sg13g2_sdfrbpq_") and pin == "Q":
                count += 1
                net = find(connections["SCD"][0])
            elif cell in submodule_lengths and pin == "scan_out":
                count += submodule_lengths[cell][bit]
                scan_in = connections["scan_in"]
                net = find(scan_in[len(scan_in) - 1 - bit])
            else:
                fail(f"chain {chain} reaches {cell} {inst}/{pin}, which is no buffer or scan flop")
        else:
            fail(f"chain {chain} does not end")
        lengths.append(count)
    return lengths


# Testbench
# Each clock is pulsed alone in turn. Its chains take the signature and then
# zeros, and each must give the signature back after exactly its length in
# cycles, while every other chain holds still.
def testbench(level, lengths):
    clocks = LEVELS[level]["clocks"]
    chains = LEVELS[level]["chains"]
    width = len(chains)
    ports = [f".{clock}(clocks[{index}])" for index, clock in enumerate(clocks)]
    ports += [f".{reset}(1'b1)" for reset in LEVELS[level]["resets"]]
    ports += [".scan_en(1'b1)", ".scan_mode(1'b1)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    setup = "\n".join(f"    length[{i}] = {lengths[i]}; clock_of[{i}] = {clocks.index(chains[i])};" for i in range(width))
    phases = "\n".join(f"    shift({index}, {max([lengths[i] for i in range(width) if chains[i] == clock] + [0]) + len(SIGNATURE) + 8});"
                       for index, clock in enumerate(clocks))
    return f"""`timescale 1ns/10ps
module scan_tb;
  reg [{len(clocks) - 1}:0] clocks = 0;
  reg [{width - 1}:0] scan_in = 0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] held;
  reg [0:{len(SIGNATURE) - 1}] signature = {len(SIGNATURE)}'b{SIGNATURE};
  integer length [0:{width - 1}];
  integer clock_of [0:{width - 1}];
  integer errors = 0;
  integer cycle;
  integer chain;
  reg expected;

  {level} dut ({", ".join(ports)});

  task shift(input integer clock, input integer cycles);
    begin
      held = scan_out;
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        for (chain = 0; chain < {width}; chain = chain + 1)
          if (clock_of[chain] == clock)
            scan_in[chain] = cycle < {len(SIGNATURE)} ? signature[cycle] : 1'b0;
        #20;
        for (chain = 0; chain < {width}; chain = chain + 1) begin
          if (clock_of[chain] != clock) begin
            if (scan_out[chain] !== held[chain]) begin
              errors = errors + 1;
              if (errors <= 20) $display("FAIL  chain %0d moved in clock %0d at cycle %0d", chain, clock, cycle);
            end
          end else if (cycle >= length[chain] && cycle < length[chain] + {len(SIGNATURE) + 8}) begin
            expected = cycle - length[chain] < {len(SIGNATURE)} ? signature[cycle - length[chain]] : 1'b0;
            if (scan_out[chain] !== expected) begin
              errors = errors + 1;
              if (errors <= 20) $display("FAIL  chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
        clocks[clock] = 1'b1;
        #20;
        clocks[clock] = 1'b0;
      end
      $display("shifted clock %0d for %0d cycles, %0d errors so far", clock, cycles, errors);
    end
  endtask

  initial begin
{setup}
{phases}
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d errors", errors);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of ddc_lane or ddc_top")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlist")
    parser.add_argument("--lane", help="the partition's netlist (for ddc_top)")
    parser.add_argument("--broken", action="store_true", help="tie one scan enable of chain 0 low in a copy of the netlist")
    parser.add_argument("--out", default="/var/cache/mundilfari-build/scripts/scan_shift")
    args = parser.parse_args()
    out = os.path.join(args.out, args.level + ("_broken" if args.broken else ""))
    os.makedirs(out, exist_ok=True)
    for path in [args.netlist] + ([args.lane] if args.lane else []):
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
    if args.level == "ddc_top" and not args.lane:
        fail("ddc_top needs the partition's netlist (--lane)")

    # Broken copy
    # One flop halfway along chain 0 loses its scan enable, so it takes its
    # functional input and the chain must fail.
    netlist = args.netlist
    if args.broken:
        source = args.lane if args.level == "ddc_top" else args.netlist
        text = open(source).read()
        flops = re.findall(r"sg13g2_sdfrbpq_\d+ (\\\S+ |\S+) \((?:[^;]*?)\.SCE\((\\\S+ |[^\s()]+)\)", text)
        if not flops:
            fail("no scan flop to break")
        name, enable = flops[len(flops) // 2]
        broken = re.sub(re.escape(f" {name} (") + r"([^;]*?)\.SCE\(" + re.escape(enable) + r"\)",
                        lambda m: f" {name} ({m.group(1)}.SCE(1'b0)", text, count=1)
        if broken == text:
            fail("the netlist edit changed nothing")
        path = os.path.join(out, os.path.basename(source))
        open(path, "w").write(broken)
        print(f"broken copy: {name.strip()} has SCE tied low")
        if args.level == "ddc_top":
            args.lane = path
        else:
            netlist = path

    # Chain lengths from the netlists
    modules = read_modules(netlist)
    if args.level not in modules:
        fail(f"{netlist} holds no module {args.level}")
    lane_lengths, lane_ports = {}, {}
    if args.lane:
        lane = read_modules(args.lane)
        if "ddc_lane" not in lane:
            fail(f"{args.lane} holds no module ddc_lane")
        lane_lengths["ddc_lane"] = chain_lengths(lane["ddc_lane"], {}, {})
        lane_ports["ddc_lane"] = lane["ddc_lane"]["directions"]
    lengths = chain_lengths(modules[args.level], lane_lengths, lane_ports)
    if len(lengths) != len(LEVELS[args.level]["chains"]):
        fail(f"{len(lengths)} chains in the netlist, {len(LEVELS[args.level]['chains'])} in the interface")
    for chain, length in enumerate(lengths):
        print(f"chain {chain}: {length} flops in {LEVELS[args.level]['chains'][chain]}")
        if length == 0:
            fail(f"chain {chain} holds no flop")

    # Cell models
    # The kit's flop models give Q no delay, so a flop behind a deeper clock
    # branch would take its neighbour's new value. A run-time copy delays Q
    # by 50 ps, which is more than any zero-delay clock branch.
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    cells = open(os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")).read()
    delayed = cells.replace("buf (Q, int_fwire_IQ);", "buf #0.05 (Q, int_fwire_IQ);")
    if delayed == cells:
        fail("the kit's flop models no longer match the Q delay edit")
    open(os.path.join(out, "cells.v"), "w").write(delayed)
    open(os.path.join(out, "scan_tb.v"), "w").write(testbench(args.level, lengths))

    # Compile and run
    sources = [os.path.join(out, "scan_tb.v"), netlist] + ([args.lane] if args.lane else [])
    sources += [os.path.join(out, "cells.v"), os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")]
    sources += [os.path.join(kit, "sg13g2_sram", "verilog", f"{sram}.v") for sram in SRAMS]
    sources += [os.path.join(kit, "sg13g2_sram", "verilog", model) for model in
                ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]]
    with open(os.path.join(out, "compile.log"), "w") as log:
        status = subprocess.call(["iverilog", "-g2012", "-s", "scan_tb", "-o", os.path.join(out, "scan.vvp")] + sources,
                                 stdout=log, stderr=subprocess.STDOUT)
    if status:
        os.system(f"grep -v 'sorry: ifnone' {out}/compile.log | tail -20")
        fail(f"iverilog exited with {status}, log in {out}/compile.log")
    with open(os.path.join(out, "sim.log"), "w") as log:
        status = subprocess.call(["vvp", "-n", os.path.join(out, "scan.vvp")], stdout=log, stderr=subprocess.STDOUT)
    text = open(os.path.join(out, "sim.log")).read()
    print("".join(line + "\n" for line in text.splitlines() if re.match(r"(FAIL|SCAN|shifted)", line)), end="")
    if status or "SCAN PASS" not in text:
        fail(f"{args.level}: chains do not shift as traced, log in {out}/sim.log")
    print(f"pass  scan_shift {args.level}: {len(lengths)} chains shift their length exactly")


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, IndexError, ValueError) as error:
        fail(f"{type(error).__name__}: {error}")
