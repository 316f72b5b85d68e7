import subprocess
import sys

# Draws the ECO's cells and nets, listed in microns by picture.tcl, over the layout picture
picture, overlay, output = sys.argv[1:4]
width, height = (int(value) for value in subprocess.check_output(["identify", "-format", "%w %h", picture]).split())
lines = [line.split() for line in open(overlay)]
if not lines or lines[0][0] != "area":
    sys.exit(f"overlay: {overlay} does not begin with the area")
left, bottom, right, top = (float(value) for value in lines[0][1:5])


def pixel(x, y):
    return (float(x) - left) * width / (right - left), (top - float(y)) * height / (top - bottom)


nets = []
cells = []
for fields in lines[1:]:
    if fields[0] == "net":
        x1, y1 = pixel(fields[1], fields[2])
        x2, y2 = pixel(fields[3], fields[4])
        nets.append(f"line {x1:.0f},{y1:.0f} {x2:.0f},{y2:.0f}")
    elif fields[0] == "cell":
        x, y = pixel(fields[1], fields[2])
        cells.append(f"circle {x:.0f},{y:.0f} {x + 16:.0f},{y:.0f}")
    else:
        sys.exit(f"overlay: unparsed line {' '.join(fields)}")
if not cells:
    sys.exit("overlay: no ECO cell listed")
subprocess.check_call(["convert", picture, "-fill", "none", "-stroke", "black", "-strokewidth", "8",
                       "-draw", " ".join(nets), "-stroke", "white", "-strokewidth", "4", "-draw", " ".join(nets),
                       "-stroke", "black", "-strokewidth", "12", "-draw", " ".join(cells),
                       "-stroke", "red", "-strokewidth", "6", "-draw", " ".join(cells),
                       "-resize", "800x", "-colors", "64", output])
print(f"overlay: {len(cells)} cells and {len(nets)} connections drawn on {output}")
