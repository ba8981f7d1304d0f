#!/usr/bin/env python3
"""Give a hand-off view the header of a generated file"""
import re
import sys

if len(sys.argv) != 5 or sys.argv[1] not in ("lef", "lib"):
    raise SystemExit("usage: view_header.py lef|lib INPUT OUTPUT DESCRIPTION")
kind, source, target, description = sys.argv[1:]
lines = open(source).read().splitlines(keepends=True)

# Drop the writer's own stamp from the first lines
stamp = re.compile(r"^\s*(#|/\*)\s*generated-by:")
kept = [line for number, line in enumerate(lines) if number >= 5 or not stamp.match(line)]
if len(kept) != len(lines) - 1:
    raise SystemExit(f"view_header: {source} has no writer's stamp in its first lines")

# Name the make targets that write and commit the file
text = [
    f"{description} of dharwad_dfr",
    "Generated file: written by 'make views' (flow/views.mk) from the routed layout,",
    "and copied to views/ by 'make handoff-views'. Do not edit.",
]
if kind == "lef":
    header = "".join(f"# {line}\n" for line in text)
else:
    header = "/* " + "\n   ".join(text) + " */\n"
with open(target, "w") as handle:
    handle.write(header + "".join(kept))
print(f"view_header: wrote {target}")
