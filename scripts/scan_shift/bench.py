"""Shift testbench: vectors for every chain, the bench itself, and its build and run."""

import random
import re
import shutil
import subprocess

CYCLE_NS = 10

BENCH = """`timescale 1ns / 1ps
module scan_shift_bench;
  reg [{msb}:0] stimulus [0:{last}];
  reg [{msb}:0] expected [0:{last}];
  reg [{msb}:0] checked [0:{last}];
  integer checks [0:{msb}];
  integer errors [0:{msb}];
  integer first [0:{msb}];
  integer cycle;
  integer chain;

{ports}

  {top} dut (
{connections}
  );

  initial begin
    $readmemh("{folder}/stimulus.hex", stimulus);
    $readmemh("{folder}/expected.hex", expected);
    $readmemh("{folder}/checked.hex", checked);
    for (chain = 0; chain <= {msb}; chain = chain + 1) begin
      checks[chain] = 0;
      errors[chain] = 0;
      first[chain] = -1;
    end

    // Data changes while the clock is high, and scan_out is sampled late in the low phase.
    for (cycle = 0; cycle <= {last}; cycle = cycle + 1) begin
      {clock} = 1'b1;
      #{quarter};
      scan_in = stimulus[cycle];
      #{quarter};
      {clock} = 1'b0;
      #{quarter};
      for (chain = 0; chain <= {msb}; chain = chain + 1) begin
        if (checked[cycle][chain]) begin
          checks[chain] = checks[chain] + 1;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            if (errors[chain] == 0) first[chain] = cycle;
            errors[chain] = errors[chain] + 1;
          end
        end
      end
      #{quarter};
    end

    for (chain = 0; chain <= {msb}; chain = chain + 1)
      $display("CHAIN %0d checked %0d errors %0d first %0d", chain, checks[chain], errors[chain], first[chain]);
    $display("BENCH DONE");
    $finish;
  end
endmodule
"""


def vectors(chains, width, margin, seed):
    """Stimulus, expected scan_out and check mask per cycle, as integers over the chains.

    A bit put on scan_in in cycle i reaches scan_out in cycle i + n for a chain of n flops. The run
    is long enough for every chain to show a whole load of its own length plus the margin."""
    generator = random.Random(seed)
    longest = max([len(chain.flops) for chain in chains if not chain.fault] or [0])
    cycles = 2 * longest + margin
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(width)]
    stimulus = [0] * cycles
    expected = [0] * cycles
    checked = [0] * cycles
    for k in range(width):
        for cycle in range(cycles):
            stimulus[cycle] |= streams[k][cycle] << k
    for chain in chains:
        if chain.fault:
            continue
        length = len(chain.flops)
        for cycle in range(length, cycles):
            bit = streams[chain.index][cycle - length] ^ int(chain.inverting)
            expected[cycle] |= bit << chain.index
            checked[cycle] |= 1 << chain.index
    return stimulus, expected, checked


def write_bench(folder, module, top, chains, clock, levels, margin, seed):
    width = len(module.port_bits("scan_in"))
    for port in ("scan_in", "scan_out"):
        if module.port_bits(port) != [f"{port}[{k}]" for k in reversed(range(width))]:
            raise ValueError(f"{top}: {port} must be declared [{width - 1}:0]")
    stimulus, expected, checked = vectors(chains, width, margin, seed)
    digits = (width + 3) // 4
    for name, rows in (("stimulus", stimulus), ("expected", expected), ("checked", checked)):
        with open(folder / f"{name}.hex", "w") as handle:
            handle.writelines(f"{row:0{digits}x}\n" for row in rows)

    ports = []
    connections = []
    for name, direction, bits in module.ports:
        declared = f"[{module.ranges[name][0]}:{module.ranges[name][1]}] " if name in module.ranges else ""
        if direction == "input":
            value = 0 if name in ("scan_in", clock) else levels.get(name, 0)
            ports.append(f"  reg {declared}{name} = {len(bits)}'d{value};")
        else:
            ports.append(f"  wire {declared}{name};")
        connections.append(f"    .{name}({name})")
    if clock not in [name for name, direction, _ in module.ports if direction == "input"]:
        raise ValueError(f"{top} has no input {clock}")

    text = BENCH.format(msb=width - 1, last=len(stimulus) - 1, ports="\n".join(ports), top=top,
                        connections=",\n".join(connections), folder=folder.resolve(), clock=clock,
                        quarter=CYCLE_NS / 4)
    (folder / "bench.sv").write_text(text)
    return len(stimulus)


def run(command, log, timeout, cwd=None):
    """Run a command into its log; returns a failure text, or None."""
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        return f"time-out after {timeout} s (log in {log})"
    if result.returncode != 0:
        return f"{command[0]} exited with code {result.returncode} (log in {log})"
    return None


def simulate(folder, sources, simulator, threads, seed, timeout):
    """Build and run the bench; returns (failure text or None, output lines)."""
    if shutil.which(simulator if simulator == "verilator" else "iverilog") is None:
        return f"{simulator} not found", []
    if simulator == "verilator":
        objects = folder / "verilator"
        build = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_bench",
                 "-Mdir", str(objects), "-o", "scan_shift_bench", "--build-jobs", str(threads),
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                 "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-TIMESCALEMOD", "-Wno-IMPLICITSTATIC",
                 "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O0",
                 *map(str, sources)]
        runner = [str(objects / "scan_shift_bench"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    else:
        build = ["iverilog", "-g2012", "-s", "scan_shift_bench", "-o", str(folder / "bench.vvp"), *map(str, sources)]
        runner = ["vvp", "-n", str(folder / "bench.vvp")]

    failure = run(build, folder / "build.log", timeout)
    if failure:
        return f"build failed: {failure}", []
    failure = run(runner, folder / "run.log", timeout)
    lines = (folder / "run.log").read_text(errors="replace").splitlines()
    if failure:
        return f"run failed: {failure}", lines
    return None, lines


def results(lines, width):
    """Per chain (checked, errors, first failing cycle) from the bench output, or a failure text."""
    found = {}
    for line in lines:
        match = re.match(r"CHAIN (\d+) checked (\d+) errors (\d+) first (-?\d+)$", line.strip())
        if match:
            found[int(match.group(1))] = tuple(int(group) for group in match.groups()[1:])
    if "BENCH DONE" not in [line.strip() for line in lines]:
        return None, "the bench ended without its summary"
    if sorted(found) != list(range(width)):
        return None, "the bench did not report every chain"
    return found, None
