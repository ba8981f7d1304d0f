"""Outline the SRAM columns, the keep-out and the pin groups on the placement picture, and mark listed cells."""

import subprocess
import sys

picture, shapes_file, output = sys.argv[1:4]

# Read the shapes and the area that the picture shows
shapes = []
area = None
with open(shapes_file) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "area":
            area = [float(value) for value in fields[1:5]]
        else:
            shapes.append((fields[0], [float(value) for value in fields[1:5]], fields[5]))
if area is None or not shapes:
    sys.exit(f"picture_marks: {shapes_file} lists no area or no shapes")
kinds = {kind for kind, _, _ in shapes}
for needed in ("die", "sram", "keepout"):
    if needed not in kinds:
        sys.exit(f"picture_marks: {shapes_file} lists no {needed}")

# Find a font for the labels
font = subprocess.run(["fc-match", "-f", "%{file}", "DejaVu Sans"], capture_output=True, text=True).stdout.strip()
if not font:
    sys.exit("picture_marks: no font found for the labels")

# Map microns to pixels, with y growing downwards
size = subprocess.run(["identify", "-format", "%w %h", picture], check=True, capture_output=True, text=True).stdout.split()
width, height = int(size[0]), int(size[1])
scale = min(width / (area[2] - area[0]), height / (area[3] - area[1]))
x_offset = (width - scale * (area[2] - area[0])) / 2
y_offset = (height - scale * (area[3] - area[1])) / 2


def pixel(x, y):
    return x_offset + (x - area[0]) * scale, height - y_offset - (y - area[1]) * scale


# Draw each kind of shape in its own colour
colours = {"die": "white", "sram": "yellow", "keepout": "orange", "region": "#80c0ff"}
pin_colours = ["#ff4040", "#40c0ff", "#60ff60", "#ff60ff", "#ffa040", "#c080ff", "#40ffd0"]

# Stagger the labels of neighbouring groups on the south edge
south = sorted((box[0], label) for kind, box, label in shapes if kind == "pins_south")
south_row = {label: index % 2 for index, (_, label) in enumerate(south)}
arguments = ["convert", picture, "-font", font, "-fill", "none", "-strokewidth", "2", "-pointsize", "12"]
pin_index = 0
for kind, (x0, y0, x1, y1), label in shapes:
    left, bottom = pixel(x0, y0)
    right, top = pixel(x1, y1)
    if kind == "marked":
        x, y = (left + right) / 2, (top + bottom) / 2
        arguments += ["-stroke", "none", "-fill", "#ff30ff", "-draw", f"circle {x:.0f},{y:.0f} {x + 3:.0f},{y:.0f}", "-fill", "none"]
        continue
    if kind in colours:
        arguments += ["-stroke", colours[kind], "-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
        if kind == "sram":
            arguments += ["-stroke", "none", "-fill", colours[kind], "-draw", f"text {left + 3:.0f},{top - 4:.0f} '{label}'", "-fill", "none"]
        elif kind == "keepout":
            arguments += ["-stroke", "none", "-fill", colours[kind], "-draw", f"text {left + 3:.0f},{top + 14:.0f} '{label}'", "-fill", "none"]
        continue

    # Pin groups: a bar just outside the die on their edge, with the group's name
    edge = kind.split("_", 1)[1]
    colour = pin_colours[pin_index % len(pin_colours)]
    pin_index += 1
    offset = 0.35 * scale * 8.0 / 2
    if edge in ("west", "east"):
        x = left - offset if edge == "west" else left + offset
        arguments += ["-stroke", colour, "-strokewidth", "5", "-draw", f"line {x:.0f},{top:.0f} {x:.0f},{bottom:.0f}", "-strokewidth", "2"]
        text_x = x + 8 if edge == "west" else x - 10 - 7 * len(label)
        arguments += ["-stroke", "none", "-fill", colour, "-draw", f"text {text_x:.0f},{(top + bottom) / 2:.0f} '{label}'", "-fill", "none"]
    else:
        y = bottom + offset if edge == "south" else top - offset
        arguments += ["-stroke", colour, "-strokewidth", "5", "-draw", f"line {left:.0f},{y:.0f} {right:.0f},{y:.0f}", "-strokewidth", "2"]
        text_y = y + 16 + 13 * south_row[label] if edge == "south" else y - 6
        arguments += ["-stroke", "none", "-fill", colour, "-draw", f"text {left:.0f},{text_y:.0f} '{label}'", "-fill", "none"]
arguments.append(output)
subprocess.run(arguments, check=True)
print(f"picture_marks: {len(shapes)} shapes outlined on {output}")
