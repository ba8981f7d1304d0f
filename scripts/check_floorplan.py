#!/usr/bin/env python3
"""Floorplan and scan check of dharwad_dfr"""

import argparse
import fnmatch
import os
import re
import sys

SOUTH_PORTS = ("apb_", "rst_", "presetn", "rate_sel", "test_mode", "scan_", "clk_", "pclk")
PLAIN_FLOPS = re.compile(r"^(DFFHQ|DFFLQ|DHL|DLL)")


class CheckError(Exception):
    pass


def read_settings(path):
    settings = {}
    pending = None
    with open(path) as handle:
        for line in handle:
            if pending:
                pending[1] += " " + line.strip()
                if pending[1].count("{") == pending[1].count("}"):
                    settings[pending[0]] = pending[1].strip("{}").strip()
                    pending = None
                continue
            match = re.match(r"^set (\w+) (\S.*)$", line.strip())
            if match and match.group(2).count("{") > match.group(2).count("}"):
                pending = [match.group(1), match.group(2)]
            elif match:
                settings[match.group(1)] = match.group(2).strip("{}")
    for name in ("die_size", "core_box", "sram_places", "keepout_size", "keepout_layers", "signal_layers", "sram_channel",
                 "sram_halo_x", "east_pin_layer", "sram_master"):
        if name not in settings:
            raise CheckError(f"{path}: no setting {name}")
    return settings


def read_report(path, keys):
    values = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                values.setdefault(fields[0], []).append(fields[1:])
    for key in keys:
        if key not in values:
            raise CheckError(f"{path}: no line {key}")
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": [], "pins": {}, "blockages": [], "special_wires": [], "nets": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path}: no units or die area")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise CheckError(f"{path}: no {name} section")
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]

    for entry in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if not match:
            raise CheckError(f"{path}: unplaced component: {entry[:80]}")
        name, master, x, y, orient = match.groups()
        design["components"].append((name, master, int(x) / scale, int(y) / scale, orient))
    for entry in section("PINS"):
        name = entry.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if "+ SPECIAL" in entry:
            continue
        if not layer or not place:
            raise CheckError(f"{path}: pin {name} is not placed")
        design["pins"][name] = (layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale)
    for entry in section("BLOCKAGES"):
        match = re.match(r"- (LAYER (\S+)|PLACEMENT).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not match:
            raise CheckError(f"{path}: unread blockage: {entry[:80]}")
        kind = match.group(2) or "PLACEMENT"
        design["blockages"].append((kind, [int(value) / scale for value in match.groups()[2:]]))
    for entry in section("SPECIALNETS"):
        for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \w+ ((?:\( [-\d*]+ [-\d*]+ (?:\d+ )?\) ?)+)", entry):
            coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
            if len(coordinates) != 2:
                continue
            (x1, y1), (x2, y2) = coordinates
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / scale / 2
            x1, y1, x2, y2 = (int(value) / scale for value in (x1, y1, x2, y2))
            design["special_wires"].append((layer, min(x1, x2) - half, min(y1, y2) - half,
                                            max(x1, x2) + half, max(y1, y2) + half))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if nets:
        for entry in nets.group(1).split(" ;\n"):
            fields = entry.split(None, 2)
            if len(fields) == 3 and fields[0] == "-":
                connections = re.split(r"\s\+\s", fields[2], 1)[0]
                design["nets"][fields[1]] = re.findall(r"\( (\S+) (\S+) \)", connections)
    if not design["components"] or not design["pins"]:
        raise CheckError(f"{path}: no components or pins")
    return design


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(box, other):
    return box[0] <= other[0] and box[1] <= other[1] and box[2] >= other[2] and box[3] >= other[3]


def footprint(component, sizes):
    name, master, x, y, orient = component
    if master not in sizes:
        raise CheckError(f"no LEF size for {master} ({name})")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


def check_chains(path, design, settings, check):
    """Hold the chain table to the stitched netlist, tracing each chain back from its scan_out port"""
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "order", "instance", "clock", "inverted"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for line in handle:
            chain, order, instance, clock, inverted = line.split("\t")
            chains.setdefault(int(chain), []).append((int(order), instance, clock, int(inverted)))
    masters = {component[0]: component[1] for component in design["components"]}
    print(f"checking {path}: {len(chains)} chains, {sum(len(rows) for rows in chains.values())} elements")

    # Count, length and membership
    count = int(settings["scan_chain_count"])
    check(sorted(chains) == list(range(count)), f"{count} chains numbered 0 to {count - 1}")
    lengths = {chain: sum(1 for row in rows if masters.get(row[1], "").startswith("SDFH")) for chain, rows in chains.items()}
    spread = max(lengths.values()) - min(lengths.values()) if lengths else -1
    mean = sum(lengths.values()) / max(1, len(lengths))
    check(0 <= spread <= max(1, 0.01 * mean), f"chain lengths {min(lengths.values(), default=0)} to {max(lengths.values(), default=0)} flops, nearly equal")
    listed = [row[1] for rows in chains.values() for row in rows if masters.get(row[1], "").startswith("SDFH")]
    scan_flops = [name for name, master in masters.items() if master.startswith("SDFH")]
    repeated = len(listed) - len(set(listed))
    missing = set(scan_flops) - set(listed)
    unknown = [row[1] for rows in chains.values() for row in rows if row[1] not in masters]
    check(not repeated and not missing and not unknown,
          f"each of the {len(scan_flops)} scan flops on exactly one chain" +
          (f" ({repeated} repeated, {len(missing)} missing, {len(unknown)} unknown)" if repeated or missing or unknown else ""))

    # No chain ends on a synchronizer first stage
    patterns = settings.get("scan_first_stages", "").split()
    if not patterns:
        raise CheckError("no setting scan_first_stages")
    ends = [rows[-1][1] for rows in chains.values() if rows]
    first_stages = [name for name in ends if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    check(not first_stages, "no chain ends on a synchronizer first stage" + (f" ({first_stages[0]})" if first_stages else ""))

    # Lockup latches wherever a chain changes domain
    crossings = [(chain, rows[index][1]) for chain, rows in chains.items() for index in range(1, len(rows))
                 if rows[index][2] != rows[index - 1][2] and not masters.get(rows[index - 1][1], "").startswith("DLL")
                 and not masters.get(rows[index][1], "").startswith("DLL")]
    check(not crossings, "a lockup latch at every change of clock domain" + (f" (chain {crossings[0][0]} at {crossings[0][1]})" if crossings else ""))

    # Trace each chain in the netlist from scan_out back to scan_in
    net_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
    broken = []
    for chain, rows in sorted(chains.items()):
        expected = [row[1] for row in sorted(rows)]
        found = []
        inversions = 0
        net = net_of.get(("PIN", f"scan_out[{chain}]"))
        while net is not None and len(found) <= len(expected):
            drivers = [(instance, pin) for instance, pin in design["nets"].get(net, []) if pin in OUTPUT_PINS and instance != "PIN"]
            ports = [pin for instance, pin in design["nets"].get(net, []) if instance == "PIN"]
            if f"scan_in[{chain}]" in ports:
                break
            if len(drivers) != 1:
                net = None
                break
            instance, pin = drivers[0]
            master = masters.get(instance, "")
            if master.startswith("SDFH"):
                found.append(instance)
                inversions += 1
                net = net_of.get((instance, "SI"))
            elif master.startswith("DLL"):
                found.append(instance)
                net = net_of.get((instance, "D"))
            elif re.match(r"^(BUF|HB)", master):
                net = net_of.get((instance, "A"))
            elif re.match(r"^(INV|CKINV)", master):
                inversions += 1
                net = net_of.get((instance, "A"))
            else:
                net = None
        if net is None or found[::-1] != expected or inversions % 2 != sorted(rows)[-1][3]:
            broken.append(chain)
    check(not broken, "every chain runs in the netlist from scan_in to scan_out as listed, with its recorded parity" +
          (f" (chains {broken} do not)" if broken else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-report")
    parser.add_argument("--scan-report")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--chains", help="chain table to hold to the netlist")
    parser.add_argument("--chains-only", action="store_true", help="check the chains alone")
    arguments = parser.parse_args()

    failures = []

    def check(condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    settings = read_settings(arguments.settings)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lef_files = arguments.lef or [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef")]
    sizes = read_lef_sizes(lef_files)
    design = read_def(arguments.def_file)
    print(f"checking {arguments.def_file}: {len(design['components'])} cells, {len(design['pins'])} pins")
    if arguments.chains_only:
        if not arguments.chains:
            raise CheckError("--chains-only needs --chains")
        check_chains(arguments.chains, design, settings, check)
        print(f"{len(failures)} failed" if failures else "chain check passed")
        return 1 if failures else 0
    if not arguments.floorplan_report:
        raise CheckError("no --floorplan-report")
    report = read_report(arguments.floorplan_report, ("die_um", "core_um", "utilization_pct", "sram"))

    # Frozen outline and SRAM places
    die = [float(value) for value in settings["die_size"].split()]
    core_box = [float(value) for value in settings["core_box"].split()]
    check(all(abs(a - b) < 0.0005 for a, b in zip(design["die"], [0.0, 0.0] + die)),
          "die {:.3f} x {:.3f} um as frozen".format(*design["die"][2:]))
    core_report = [float(value) for value in report["core_um"][0]]
    check(all(abs(a - b) < 0.0005 for a, b in zip(core_report, core_box)),
          "core {:.3f} {:.3f} {:.3f} {:.3f} um as frozen".format(*core_report))
    fields = settings["sram_places"].split()
    if len(fields) % 4:
        raise CheckError("sram_places is not a list of name, orientation, x and y")
    orientations = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
    frozen = {fields[index]: (orientations.get(fields[index + 1], fields[index + 1]), float(fields[index + 2]),
                              float(fields[index + 3])) for index in range(0, len(fields), 4)}
    placed_at = {component[0]: (component[4], component[2], component[3]) for component in design["components"]
                 if component[1] == settings["sram_master"]}
    moved = sorted(name for name in set(frozen) | set(placed_at)
                   if name not in frozen or name not in placed_at or placed_at[name][0] != frozen[name][0]
                   or abs(placed_at[name][1] - frozen[name][1]) > 0.0005 or abs(placed_at[name][2] - frozen[name][2]) > 0.0005)
    check(len(frozen) == 8 and not moved, f"the {len(frozen)} SRAMs at their frozen origins and orientations" +
          (f" ({', '.join(moved)} not)" if moved else ""))
    utilization = float(report["utilization_pct"][0][0])
    print(f"note  utilization at the floorplan {utilization:.1f}% of the frozen core")

    # Keep-out: no cell, blocked for placement and for routing on the signal layers, no supply wire
    size = float(settings["keepout_size"])
    keepout = (0.0, 0.0, size, size)
    inside = [component[0] for component in design["components"] if overlaps(footprint(component, sizes), keepout)]
    check(not inside, f"no cell in the {size:g} x {size:g} um keep-out" + (f" ({inside[0]} and {len(inside) - 1} more)" if inside else ""))
    blocked = {kind for kind, box in design["blockages"] if covers(box, keepout)}
    check("PLACEMENT" in blocked, "placement blockage over the keep-out")
    for layer in settings["keepout_layers"].split():
        check(layer in blocked, f"routing blockage on {layer} over the keep-out")
    supply = [wire for wire in design["special_wires"] if overlaps(wire[1:], keepout)]
    check(not supply, "no supply wire over the keep-out")

    # Signal layers and supply layers
    check(settings["signal_layers"] == "M2-M7", f"signal routing on {settings['signal_layers']}")
    macros = [footprint(component, sizes) for component in design["components"] if component[1] == settings["sram_master"]]
    stray = [wire for wire in design["special_wires"] if wire[0] not in ("M1", "M2", "M8", "M9")
             and max(wire[3] - wire[1], wire[4] - wire[2]) > 1.0
             and not any(covers((box[0] - 2.5, box[1] - 2.5, box[2] + 2.5, box[3] + 2.5), wire[1:]) for box in macros)]
    check(not stray, "supply straps on M1, M2, M8 and M9, and on M5 over the SRAMs only (via pads aside)")

    # Pin sides by prefix
    die_width, die_height = design["die"][2], design["die"][3]
    sides = {"west": [], "east": [], "north": [], "south": []}
    for name, (layer, x, y) in design["pins"].items():
        side = "west" if x <= 0.5 else "east" if x >= die_width - 0.5 else "south" if y <= 0.5 else "north" if y >= die_height - 0.5 else "inside"
        sides.setdefault(side, []).append(name)
    wrong = []
    for name, (layer, x, y) in design["pins"].items():
        expected = ("west" if name.startswith("rx_") else "east" if name.startswith("fec_") else
                    "north" if name.startswith("est_") else "south" if name.startswith(SOUTH_PORTS) else None)
        if expected is None or name not in sides[expected]:
            wrong.append(name)
    check(not wrong, "pins on their edges by prefix" + (f" ({len(wrong)} wrong, such as {sorted(wrong)[0]})" if wrong else ""))
    fec_layers = {design["pins"][name][0] for name in sides["east"]}
    check(fec_layers == {settings["east_pin_layer"]}, f"east pins on {settings['east_pin_layer']}")
    clocks = [design["pins"].get(name, ("", -1, -1))[1] for name in ("clk_b", "clk_a", "scan_clk")]
    check(size <= clocks[0] < clocks[1] < clocks[2] <= size + 6.0, "clk_b, clk_a and scan_clk just east of the keep-out, in that order")
    sram_left = min((box[0] for box in macros), default=0.0)
    sram_right = max((box[2] for box in macros), default=0.0)
    clk_fec = design["pins"].get("clk_fec", ("", -1, -1))[1]
    check(sram_left <= clk_fec <= sram_right, "clk_fec under the SRAM block")
    apb = [design["pins"][name][1] for name in design["pins"] if name.startswith("apb_")]
    pclk = design["pins"].get("pclk", ("", -1, -1))[1]
    check(bool(apb) and min(apb) <= pclk <= max(apb), "pclk among the APB pins")

    # SRAMs: inside the core, on the grid, apart, and with their pin edge facing an open channel
    core = [float(value) for value in report["core_um"][0]]
    placed = [component for component in design["components"] if component[1] == settings["sram_master"]]
    check(len(placed) == 8, f"eight SRAMs ({len(placed)} found)")
    for component in placed:
        name, master, x, y, orient = component
        box = footprint(component, sizes)
        legal = covers(core, box) and all(not overlaps(box, other) for other in macros if other != box)
        on_grid = round(y * 1000) % 48 == 0 and round(x * 1000) % 48 == (16 if orient == "FN" else 0)
        pin_x = box[2] if orient == "FN" else box[0]
        across = [other[0] - pin_x if orient == "FN" else pin_x - other[2] for other in macros
                  if other != box and other[1] < box[3] and box[1] < other[3]]
        across = [distance for distance in across if distance >= 0]
        facing = bool(across) and abs(min(across) - float(settings["sram_channel"])) <= 2.0
        check(orient in ("N", "FN") and legal and on_grid and facing,
              f"{name} {orient} at ({x:.3f}, {y:.3f}): inside the core, on track, pins facing a channel")
    block_west = min((box[0] for box in macros), default=core[2]) - float(settings["sram_halo_x"])
    buffer_cells = [footprint(component, sizes) for component in design["components"]
                    if component[0].startswith(("u_elastic.", "u_egress.")) and component[1] != settings["sram_master"]]
    inside = [box for box in buffer_cells if (box[0] + box[2]) / 2 >= block_west]
    share = 100.0 * len(inside) / max(1, len(buffer_cells))
    check(bool(buffer_cells) and share >= 90.0,
          f"{share:.0f}% of the {len(buffer_cells)} buffer and egress cells within the SRAM block")
    west = min(placed, key=lambda component: component[2], default=None)
    east = max(placed, key=lambda component: component[2], default=None)
    check(west is not None and west[4] == "FN", "west column mirrored")
    check(east is not None and east[4] == "N", "east column unmirrored")

    # Scan: no plain flops left, and only reset synchronizer stages off the chains
    lockups = set()
    if arguments.chains:
        with open(arguments.chains) as handle:
            lockups = {line.split("\t")[2] for line in handle if line.split("\t")[2].startswith("scan_lockup_")}
    plain = [component[0] for component in design["components"] if PLAIN_FLOPS.match(component[1]) and component[0] not in lockups]
    check(not plain, "every plain flop swapped for a scan flop" + (f" ({plain[0]} and {len(plain) - 1} more left)" if plain else ""))
    if arguments.scan_report:
        scan = read_report(arguments.scan_report, ("scan_cells", "off_chain_cells"))
        scan_cells = [component for component in design["components"] if component[1].startswith("SDFH")]
        check(int(scan["scan_cells"][0][0]) == len(scan_cells), f"{len(scan_cells)} scan flops as swapped")
        off_chain = [entry[0] for entry in scan.get("off_chain", [])]
        check(all(name.startswith("u_reset_") for name in off_chain), f"{len(off_chain)} registers off the chains, all in reset synchronizers")

    if arguments.chains:
        check_chains(arguments.chains, design, settings, check)

    print(f"{len(failures)} failed" if failures else "floorplan check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  check could not run: {error}")
        sys.exit(2)
