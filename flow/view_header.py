#!/usr/bin/env python3
"""Give a hand-off view the header of a generated file"""
import re
import sys

if len(sys.argv) != 5 or sys.argv[1] not in ("lef", "lib", "sdc"):
    raise SystemExit("usage: view_header.py lef|lib|sdc INPUT OUTPUT DESCRIPTION")
kind, source, target, description = sys.argv[1:]
lines = open(source).read().splitlines(keepends=True)

# Drop the writer's own stamp from the first lines
stamp = re.compile(r"^\s*(#|/\*)\s*generated-by:")
kept = [line for number, line in enumerate(lines) if number >= 5 or not stamp.match(line)]
if len(kept) != len(lines) - 1:
    raise SystemExit(f"view_header: {source} has no writer's stamp in its first lines")

# Drop the writer's list of the libraries it read, which names run-time copies
# Name each driving cell without its library, so that the timer of each corner takes that corner's
# view, and drop commands written twice, once for each corner's copy of the SRAM library.
if kind == "sdc":
    listing = re.compile(r"^#\s*libraries:")
    kept = [line for number, line in enumerate(kept) if number >= 5 or not listing.match(line)]
    kept = [re.sub(r"^(set_driving_cell) -library \S+ ", r"\1 ", line) for line in kept]
    commands = []
    for line in kept:
        if commands and commands[-1].rstrip("\n").endswith("\\"):
            commands[-1] += line
        else:
            commands.append(line)
    seen = set()
    kept = []
    for command in commands:
        if command.startswith("set_") and command in seen:
            continue
        seen.add(command)
        kept.append(command)

# Name the make targets that write and commit the file
if kind == "sdc":
    text = [
        f"{description} of dharwad_dfr",
        "Generated file: written by 'make views' (flow/views.mk) from the project's constraints,",
        "with every value resolved on the routed layout. Do not edit.",
    ]
else:
    text = [
        f"{description} of dharwad_dfr",
        "Generated file: written by 'make views' (flow/views.mk) from the routed layout,",
        "and copied to views/ by 'make handoff-views'. Do not edit.",
    ]
if kind == "lib":
    header = "/* " + "\n   ".join(text) + " */\n"
else:
    header = "".join(f"# {line}\n" for line in text)
with open(target, "w") as handle:
    handle.write(header + "".join(kept))
print(f"view_header: wrote {target}")
