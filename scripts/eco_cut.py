#!/usr/bin/env python3
"""Cut a flat netlist at its registers, for comparing two netlists endpoint by endpoint

Every register, clock gate, latch and macro is taken out. Its outputs become
inputs of the design, named after the instance and pin, and each of its inputs
becomes an output of that name, so two netlists of one RTL can be paired by name.
"""

import argparse
import importlib.util
import pathlib
import re
import sys

here = pathlib.Path(__file__).resolve().parent
spec = importlib.util.spec_from_file_location("eco_diff", here / "eco_diff.py")
eco_diff = importlib.util.module_from_spec(spec)
spec.loader.exec_module(eco_diff)


def point_name(kind, instance, pin):
    # Pair registers by their RTL name: the suffix names the flop's type, which a change of its logic can change
    instance = re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", instance)
    return f"{kind}__" + re.sub(r"[^A-Za-z0-9_]", "_", f"{instance}__{pin}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--module", required=True, help="name of the written module")
    parser.add_argument("--output", required=True)
    parser.add_argument("--points", required=True, help="table of each output's instance and pin")
    parser.add_argument("--ports", help="write the port names here")
    parser.add_argument("--other-ports", help="port names of the other netlist, added here where missing")
    args = parser.parse_args()

    design = eco_diff.Netlist(args.netlist, eco_diff.read_lef_outputs(args.lef))
    nets = {}
    inputs = []
    outputs = []
    assigns = []

    def net_name(net):
        if net not in nets:
            nets[net] = f"{args.module}_n{len(nets)}"
        return nets[net]

    # Take the registers out: their outputs become inputs, their inputs outputs
    sequential = [name for name in design.cells if design.is_sequential(name)]
    for name in sequential:
        master, pins = design.cells[name]
        for pin, net in sorted(pins.items()):
            if design.driver.get(net) == (name, pin):
                port = point_name("q", name, pin)
                inputs.append(port)
                assigns.append((net_name(net), port))
            else:
                port = point_name("d", name, pin)
                outputs.append((port, name, pin))
                assigns.append((port, net_name(net)))
    for port in sorted(design.inputs):
        name = point_name("port", "in", port)
        inputs.append(name)
        assigns.append((net_name(port), name))
    for port in design.outputs:
        name = point_name("d", "port", port)
        outputs.append((name, "port", port))
        assigns.append((name, net_name(port)))

    # Add the other netlist's ports that this one lacks: inputs unread, outputs left undriven
    if args.other_ports:
        known = set(inputs) | {name for name, _, _ in outputs}
        with open(args.other_ports) as listing:
            for line in listing:
                direction, name = line.split()
                if name in known:
                    continue
                if direction == "input":
                    inputs.append(name)
                else:
                    outputs.append((name, "missing", name))
                    assigns.append((name, "1'bx"))
    if args.ports:
        with open(args.ports, "w") as listing:
            listing.writelines(f"input {name}\n" for name in inputs)
            listing.writelines(f"output {name}\n" for name, _, _ in outputs)

    # Write the logic between them
    with open(args.output, "w") as verilog:
        ports = inputs + [name for name, _, _ in outputs]
        verilog.write(f"module {args.module} (\n  " + ",\n  ".join(ports) + "\n);\n")
        for port in inputs:
            verilog.write(f"  input {port};\n")
        for port, _, _ in outputs:
            verilog.write(f"  output {port};\n")
        for net in sorted(set(nets.values()) | {net_name(n) for n in design.driver}):
            verilog.write(f"  wire {net};\n")
        for left, right in assigns:
            verilog.write(f"  assign {left} = {right};\n")
        for index, (name, (master, pins)) in enumerate(design.cells.items()):
            if name in sequential:
                continue
            connections = ", ".join(f".{pin}({net_name(net)})" for pin, net in sorted(pins.items()))
            verilog.write(f"  {master} {args.module}_g{index} ({connections});\n")
        verilog.write("endmodule\n")
    with open(args.points, "w") as table:
        for port, name, pin in outputs:
            table.write(f"{port}\t{name}\t{pin}\n")
    print(f"eco_cut: {len(sequential)} registers cut, {len(inputs)} inputs, {len(outputs)} outputs")


if __name__ == "__main__":
    sys.exit(main())
