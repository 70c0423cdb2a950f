#!/usr/bin/env python3
# Bench top that samples every port of balaguer_rte and its partitions

import re
import sys

CORES = 4
GROUPS = ["top_core", "top_host"] + [f"u_core{index}" for index in range(CORES)]

# The top's ports on host_clk. Every other port runs on core_clk.
HOST_SIDE = re.compile(r"^(axi_|reg_|host_rst_n$)")
CLOCKS = ("core_clk", "host_clk")


def read_ports(path, module):
    """Ports of an ANSI module header, as (name, direction) in order."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    header = re.search(r"\bmodule\s+" + module + r"\b(.*?)\);", text, re.S)
    if not header:
        sys.exit(f"port trace: no module {module} in {path}")
    body = header.group(1)
    body = body[body.index("(", body.rfind(";") + 1) + 1:]

    ports = []
    direction = None
    for declaration in body.split(","):
        words = declaration.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            direction = words[0]
        name = re.findall(r"[A-Za-z_]\w*", declaration)[-1]
        if direction is None:
            sys.exit(f"port trace: {module} port {name} has no direction")
        ports.append((name, direction))
    if not ports:
        sys.exit(f"port trace: {module} in {path} has no ports")
    return ports


def group(name, clock, level, scope, ports):
    return {"name": name, "clock": f"{scope}.{clock}", "level": level, "scope": scope,
            "ports": [port for port in ports if port[0] not in CLOCKS]}


def write_wrapper(rtl, out):
    top = read_ports(f"{rtl}/balaguer_rte.sv", "balaguer_rte")
    core = read_ports(f"{rtl}/packet_core.sv", "packet_core")

    groups = [
        group("top_core", "core_clk", "balaguer_rte", "u_tb.dut",
              [port for port in top if not HOST_SIDE.match(port[0])]),
        group("top_host", "host_clk", "balaguer_rte", "u_tb.dut",
              [port for port in top if HOST_SIDE.match(port[0])]),
    ]
    for index in range(CORES):
        groups.append(group(f"u_core{index}", "core_clk", "packet_core", f"u_tb.dut.u_core{index}", core))

    lines = [
        f"// Written by checks/port_trace/wrapper.py from {rtl}",
        "`timescale 1ps/1ps",
        "",
        "module port_trace_top;",
        "",
        "  balaguer_rte_tb u_tb ();",
        "",
        "  string directory;",
    ]
    lines += [f"  integer {g['name']}_file;" for g in groups]

    # Headers
    lines += ["", "  initial begin",
              '    if (!$value$plusargs("trace_dir=%s", directory)) $fatal(1, "port trace: no +trace_dir");']
    for g in groups:
        handle = f"{g['name']}_file"
        lines += [
            f'    {handle} = $fopen({{directory, "/{g["name"]}.trace"}}, "w");',
            f'    if ({handle} == 0) $fatal(1, "port trace: cannot write %s/{g["name"]}.trace", directory);',
            f'    $fdisplay({handle}, "group {g["name"]} {g["level"]} {g["scope"]} {g["clock"]}");',
        ]
        for name, direction in g["ports"]:
            lines.append(f'    $fdisplay({handle}, "port {name} {direction} %0d", $bits({g["scope"]}.{name}));')
    lines.append("  end")

    # One line a rising edge, with the values held just before it
    for g in groups:
        values = ", ".join(f"$sampled({g['scope']}.{name})" for name, _ in g["ports"])
        pattern = "%0d" + " %h" * len(g["ports"])
        lines += ["", f"  always @(posedge {g['clock']})",
                  f'    $fdisplay({g["name"]}_file, "{pattern}", $time, {values});']

    # A trace without its end line was cut short
    lines += ["", "  final begin"]
    for g in groups:
        lines += [f'    $fdisplay({g["name"]}_file, "end %0d", $time);', f"    $fclose({g['name']}_file);"]
    lines += ["  end", "", "endmodule", ""]

    with open(out, "w") as wrapper:
        wrapper.write("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: wrapper.py RTL_DIR OUT.sv")
    write_wrapper(sys.argv[1], sys.argv[2])
