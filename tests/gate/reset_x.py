#!/usr/bin/env python3
"""Four-state reset check: after both resets, no output but a listed data output may be X or Z."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

# Each reset must be held for 8 pclk cycles with both clocks running.
RESET_NS = 80.0
WATCH_NS = 2000.0
SAMPLE_NS = 0.25


# Lines read "port qualifier reason". The port may be X or Z only while the
# qualifier output is 0, or at any time when the qualifier is "-".
def read_data_outputs(path):
    allowed = {}
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            sys.exit(f"{path}: {fields[0]} needs a qualifier (or -) and a reason")
        allowed[fields[0]] = (fields[1], fields[2])
    return allowed


# The root scope of a compiled design lists its ports in .port_info lines.
def top_ports(vvp, top):
    ports = []
    in_top = False
    for line in Path(vvp).read_text(errors="replace").splitlines():
        if ".scope module" in line:
            if ports:
                break
            in_top = re.search(rf'"{re.escape(top)}" "{re.escape(top)}"', line) is not None
            continue
        match = re.match(r'\s*\.port_info \d+ /(INPUT|OUTPUT|INOUT) (\d+) "([^"]+)"', line)
        if in_top and match:
            ports.append((match.group(1).lower(), int(match.group(2)), match.group(3)))
    return ports


def bench(top, ports, clocks, resets, allowed):
    lines = ["`timescale 1ns / 1ps", "", "module reset_x_tb;", ""]
    clock_ports = {clock["port"]: clock["period_ns"] for clock in clocks}
    reset_ports = {reset["port"]: reset["active"] for reset in resets}

    for direction, width, name in ports:
        vector = f"[{width - 1}:0] "
        if direction == "input":
            if name in reset_ports:
                idle = "1'b1" if reset_ports[name] == "low" else "1'b0"
            else:
                idle = "'0"
            lines.append(f"  logic {vector}{name} = {idle};")
        else:
            lines.append(f"  wire {vector}{name};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines += [f"  {top} dut (", connections, "  );", ""]

    # Clock edges are kept a few picoseconds apart, so no two clocks share
    # a time step.
    for index, (port, period) in enumerate(clock_ports.items()):
        lines += ["  initial begin",
                  f"    #{0.003 * index:.3f};",
                  "    forever begin",
                  f"      #{period / 2.0};",
                  f"      {port} = ~{port};",
                  "    end",
                  "  end",
                  ""]

    outputs = [(width, name) for direction, width, name in ports if direction != "input"]
    lines += ["  int failures = 0;", ""]
    for width, name in outputs:
        lines.append(f"  realtime {name}_first = -1.0;")
        lines.append(f"  logic [{width - 1}:0] {name}_bits = '0;")
        lines.append(f"  realtime {name}_unqualified = -1.0;")
    lines.append("")

    assert_lines = []
    release_lines = []
    for port, active in reset_ports.items():
        assert_lines.append(f"    {port} = 1'b{0 if active == 'low' else 1};")
        release_lines.append(f"    {port} = 1'b{1 if active == 'low' else 0};")

    lines += ["  initial begin",
              f'    $display("reset check: {top}, resets {", ".join(reset_ports)} held {RESET_NS:g} ns, '
              f'outputs watched {WATCH_NS:g} ns after release");',
              "    #1.002;"]
    lines += assert_lines
    lines += [f"    #{RESET_NS};"]
    lines += release_lines
    lines += [f"    repeat ({int(WATCH_NS / SAMPLE_NS)}) begin",
              f"      #{SAMPLE_NS};"]
    for width, name in outputs:
        lines += [f"      if ((^{name}) === 1'bx) begin",
                  f"        if ({name}_first < 0.0)",
                  f"          {name}_first = $realtime;",
                  f"        for (int i = 0; i < {width}; i++)",
                  f"          if ({name}[i] !== 1'b0 && {name}[i] !== 1'b1)",
                  f"            {name}_bits[i] = 1'b1;"]
        qualifier = allowed.get(name, ("-", ""))[0]
        if qualifier != "-":
            lines += [f"        if ({qualifier} !== '0 && {name}_unqualified < 0.0)",
                      f"          {name}_unqualified = $realtime;"]
        lines += ["      end"]
    lines += ["    end"]
    for width, name in outputs:
        known = f"{name}_first < 0.0"
        where = (f'$sformatf("X or Z from %0.3f ns, %0d of {width} bits", {name}_first, '
                 f"$countones({name}_bits))")
        if name in allowed:
            qualifier, reason = allowed[name]
            condition = "" if qualifier == "-" else f" while {qualifier} is low"
            lines += [f"    if ({known})",
                      f'      $display("DATA {name}: known, X allowed{condition} ({reason})");',
                      f"    else if ({name}_unqualified < 0.0)",
                      f'      $display("DATA {name}: %s, allowed{condition} ({reason})", {where});',
                      "    else begin",
                      f'      $display("FAIL {name}: X or Z at %0.3f ns with {qualifier} not low", '
                      f"{name}_unqualified);",
                      "      failures++;",
                      "    end"]
        else:
            lines += [f"    if ({known})",
                      f'      $display("PASS {name}: known");',
                      "    else begin",
                      f'      $display("FAIL {name}: %s", {where});',
                      "      failures++;",
                      "    end"]
    lines += ["    if (failures == 0)",
              f'      $display("reset-x: PASS, {len(outputs) - len(allowed)} outputs known, '
              f'{len(allowed)} listed data outputs known or qualified");',
              "    else",
              '      $display("reset-x: FAIL, %0d outputs X or Z where they must be known", failures);',
              "    $finish;",
              "  end",
              "",
              "endmodule",
              ""]
    return "\n".join(lines)


# Icarus notes every always_* process it makes sensitive to a whole vector.
def errors(text):
    return "\n".join(line for line in text.splitlines() if "constant selects in always_*" not in line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description (JSON) with top, files, clocks, resets")
    parser.add_argument("--data", required=True, help="data outputs allowed to be X, one per line with its reason")
    parser.add_argument("--models", nargs="*", default=[], help="simulation models of macros and cells")
    parser.add_argument("--build", required=True, help="output folder")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    top = design["top"]
    files = design["files"] + arguments.models
    clocks = design["clocks"]
    resets = [design["reset"]] + design.get("more_resets", [])
    allowed = read_data_outputs(arguments.data)
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)

    # ports of the top as Icarus elaborates them
    design_vvp = build / "design.vvp"
    compiled = subprocess.run(["iverilog", "-g2012", "-s", top, "-o", str(design_vvp)] + files,
                              capture_output=True, text=True)
    if compiled.returncode != 0:
        print(errors(compiled.stderr))
        print("reset-x: FAIL, the design does not compile")
        return 1
    ports = top_ports(design_vvp, top)
    if not ports:
        print(f"reset-x: FAIL, no ports found for {top}")
        return 1
    names = {name for _, _, name in ports}
    for port, (qualifier, _) in allowed.items():
        for signal in (port, qualifier):
            if signal != "-" and signal not in names:
                print(f"reset-x: FAIL, {signal} in {arguments.data} is not a port of {top}")
                return 1
    for signal in [clock["port"] for clock in clocks] + [reset["port"] for reset in resets]:
        if signal not in names:
            print(f"reset-x: FAIL, {signal} is not a port of {top}")
            return 1

    testbench = build / "reset_x_tb.sv"
    testbench.write_text("// Generated by tests/gate/reset_x.py\n" + bench(top, ports, clocks, resets, allowed))
    bench_vvp = build / "reset_x_tb.vvp"
    compiled = subprocess.run(["iverilog", "-g2012", "-s", "reset_x_tb", "-o", str(bench_vvp), str(testbench)] + files,
                              capture_output=True, text=True)
    if compiled.returncode != 0:
        print(errors(compiled.stderr))
        print("reset-x: FAIL, the testbench does not compile")
        return 1
    run = subprocess.run(["vvp", "-n", str(bench_vvp)], capture_output=True, text=True)
    output = [line for line in run.stdout.splitlines() if not line.startswith(("VCD", "WARNING"))]
    print("\n".join(line for line in output if "$finish called" not in line))
    if run.returncode != 0 or not any(line.startswith("reset-x: PASS") for line in output):
        if not any(line.startswith("reset-x: ") for line in output):
            print(run.stderr)
            print("reset-x: FAIL, the simulation did not finish")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
