import csv
import sys

# Each row is one M9 strap under a bump's 16 um pad, fed at points every 4 um along the strap under the pad.
PAD = 16.0
STEP = 4.0

points = {}
with open(sys.argv[1]) as bumps:
    for bump in csv.DictReader(bumps):
        x = float(bump["strap_x_um"])
        y = float(bump["y_um"])
        count = int(PAD / STEP) + 1
        for index in range(count):
            offset = -PAD / 2 + index * STEP
            points.setdefault(bump["net"], []).append(f'["M9", {x:.3f}, {y + offset:.3f}]')

for net, entries in points.items():
    print(f"sources.{net} = [{', '.join(entries)}]")
