#!/usr/bin/env python3
"""Scan shift simulation of a level's stitched netlist, every chain."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CHAIN_LIMIT = 3000
CHECKED_BITS = 128
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
PARTITIONS = {"srp_top": ["srp_cond", "srp_tile"]}

# Taps and fillers have no function, so they stay out of the netlist.
WRITE_NETLIST = """
read_db $::env(DATABASE)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
"""

# Yosys turns each Liberty function and ff group into a behavioural module.
# It skips the clock gates, whose state table it cannot read. opt_clean
# drops the unused second state bit of every flop model, which more than
# halves the simulation time.
CELL_MODELS = """
yosys -import
source flow/scripts/kit.tcl
foreach lib [cell_libs slow] {
  read_liberty -ignore_miss_func $lib
}
opt_clean -purge
write_verilog -noattr $::env(MODELS)
"""

# latch_posedge_precontrol, as in the state table of the ASAP7 ICG cells
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

BENCH = """module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int LIMIT = {limit};
  localparam int CHECKED = {checked};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  {top} dut (
{connections}
  );

  always #5 clk = ~clk;

  bit sent [CHAINS][LIMIT + CHECKED + 1];
  int length [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  logic [15:0] lfsr [CHAINS];

  initial begin
    int filled;
    int cycle;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 16'hace1 ^ (16'd977 * c);
      length[c] = 0;
      checked[c] = 0;
      errors[c] = 0;
    end

    // Flops start unknown, so the first known bit at scan_out gives the
    // length. Only the first CHECKED bits are ever compared, and a constant
    // tail behind them keeps the simulation quiet.
    for (cycle = 0; cycle < LIMIT + CHECKED; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = {{lfsr[c][14:0], lfsr[c][15] ^ lfsr[c][13] ^ lfsr[c][12] ^ lfsr[c][10]}};
        sent[c][cycle] = cycle < CHECKED ? lfsr[c][0] : 1'b0;
        scan_in[c] = sent[c][cycle];
      end
      @(negedge clk);
      filled = 0;
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] == 0 && !$isunknown(scan_out[c])) begin
          length[c] = cycle + 1;
        end
        // SDFHx1 has only QN, so a bit arrives inverted once for every flop.
        if (length[c] != 0 && checked[c] < CHECKED) begin
          if (scan_out[c] !== (sent[c][cycle + 1 - length[c]] ^ length[c][0])) begin
            if (errors[c] < 4) begin
              $display("chain %0d: bit %0d arrived as %b", c, cycle + 1 - length[c], scan_out[c]);
            end
            errors[c]++;
          end
          checked[c]++;
        end
        if (checked[c] == CHECKED) begin
          filled++;
        end
      end
      if (filled == CHAINS) begin
        break;
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: length %0d, checked %0d, errors %0d", c, length[c], checked[c], errors[c]);
    end
    $finish;
  end
endmodule
"""


def fail(message):
    print(f"scan shift: FAIL {message}")
    sys.exit(1)


def run(command, log, environment=None):
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    env={**os.environ, **(environment or {})}).returncode
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if status != 0:
        lines = Path(log).read_text(errors="replace").splitlines()
        print("\n".join(lines[-20:]))
        fail(f"{command[0]} stopped with status {status}, see {log}")


def ports(netlist, module):
    text = Path(netlist).read_text()
    body = re.search(rf"^module {module} \(.*?^endmodule", text, re.S | re.M)
    if not body:
        fail(f"no module {module} in {netlist}")
    found = []
    for direction, width, name in re.findall(
            r"^ (input|output) (?:\[(\d+):0\] )?(\w+);", body.group(0), re.M):
        found.append((direction, int(width) + 1 if width else 1, name))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["srp_tile", "srp_cond", "srp_top"])
    parser.add_argument("--stage", default="3_place", help="database stage, for example 6_final")
    parser.add_argument("--database", help="database of the level, instead of the stage's")
    parser.add_argument("--work", help="folder for netlists, bench and logs")
    parser.add_argument("--build", default="build", help="build folder of the configuration, such as build/lanes4")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="define of the configuration, such as SRP_LANES=4")
    arguments = parser.parse_args()

    level = arguments.level
    build = Path(arguments.build)
    work = Path(arguments.work or build / "checks" / f"{level}.scan_shift")
    work.mkdir(parents=True, exist_ok=True)
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the ASAP7 Liberty cannot be found")

    # Netlists, the partitions' own under the top
    databases = {level: arguments.database or str(build / level / f"{arguments.stage}.odb")}
    for partition in PARTITIONS.get(level, []):
        databases[partition] = str(build / partition / f"{arguments.stage}.odb")
    write_script = work / "write_netlist.tcl"
    write_script.write_text(WRITE_NETLIST)
    netlists = []
    for module, database in databases.items():
        if not Path(database).is_file():
            fail(f"{database} not built yet")
        netlist = work / f"{module}.v"
        run(["openroad", "-no_init", "-exit", "-threads", "1", str(write_script)],
            work / f"{module}_netlist.log", {"DATABASE": database, "NETLIST": str(netlist)})
        netlists.append(netlist)

    # Cell models
    models = work / "cells.v"
    model_script = work / "cell_models.tcl"
    model_script.write_text(CELL_MODELS)
    run(["yosys", "-q", "-c", str(model_script)], work / "cell_models.log", {"MODELS": str(models)})
    gates = sorted({name for netlist in netlists
                    for name in re.findall(r"^ (ICG\w+_ASAP7_75t_\w+) ", netlist.read_text(), re.M)})
    clock_gates = work / "clock_gates.v"
    clock_gates.write_text("".join(CLOCK_GATE.format(name=name) for name in gates))

    # Bench, with every other input held low
    fixed = {"clk": "clk", "test_mode": "1'b1", "scan_en": "1'b1",
             "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    chains = 0
    for direction, width, name in ports(netlists[0], level):
        if name == "scan_in":
            chains = width
        if name in fixed:
            connections.append(f"    .{name}({fixed[name]})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
    if chains == 0:
        fail(f"{level} has no scan_in port")
    bench = work / "scan_shift_tb.sv"
    bench.write_text(BENCH.format(chains=chains, limit=CHAIN_LIMIT, checked=CHECKED_BITS,
                                  top=level, connections=",\n".join(connections)))

    # Simulation
    simulation = work / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", *(f"-D{define}" for define in arguments.define),
         "-o", str(simulation), str(bench),
         *map(str, netlists), str(models), str(clock_gates), *sorted(map(str, Path("tb/models").glob("*.sv")))],
        work / "compile.log")
    run(["vvp", "-n", str(simulation)], work / "simulation.log")
    log = (work / "simulation.log").read_text()
    print("".join(re.findall(r"^chain \d+: bit .*\n", log, re.M)), end="")
    results = re.findall(r"^chain (\d+): length (\d+), checked (\d+), errors (\d+)$", log, re.M)
    if len(results) != chains:
        fail(f"the bench reported {len(results)} of {chains} chains, see {work / 'simulation.log'}")

    # Verdict
    problems = []
    flops = 0
    for chain, length, checked, errors in (map(int, result) for result in results):
        sense = "inverted" if length % 2 else "as sent"
        print(f"chain {chain}: {length} flops, {checked} bits checked ({sense}), {errors} wrong")
        flops += length
        if length == 0:
            problems.append(f"nothing known reached scan_out[{chain}] in {CHAIN_LIMIT + CHECKED_BITS} cycles, "
                            f"so chain {chain} is cut or longer than {CHAIN_LIMIT} flops")
        elif length > CHAIN_LIMIT:
            problems.append(f"chain {chain} has {length} flops, over {CHAIN_LIMIT}")
        elif checked < CHECKED_BITS or errors:
            problems.append(f"chain {chain} returned {errors} of {checked} bits wrong")

    # Every scan flop must lie on some chain. A tile netlist counts once for
    # each of its four instances at the top.
    placed = 0
    for netlist in netlists:
        count = len(re.findall(rf"^ {SCAN_FLOP} ", netlist.read_text(), re.M))
        module = netlist.stem
        instances = 1
        if module != level:
            instances = len(re.findall(rf"^ {module} \w+ \(", netlists[0].read_text(), re.M))
        placed += count * instances
    print(f"{flops} flops on {chains} chains, {placed} scan flops in the netlist")
    if flops != placed:
        problems.append(f"{placed} scan flops in the netlist, {flops} on the chains")

    for problem in problems:
        print(f"scan shift: FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"scan shift of {level}: passed")


if __name__ == "__main__":
    main()
