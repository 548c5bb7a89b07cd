#!/usr/bin/env python3
# the lane's abstract merges its M5 wires beside the pins into one obstruction that covers the pins as well, and the
# top's router then left spacing markers at them; the copy for the top drops M5 obstructions within a strip along the
# pin edge, where only the pins' own wires lie
import re
import sys

source, target, strip = sys.argv[1], sys.argv[2], float(sys.argv[3])
lines = open(source).read().splitlines()
out = []
in_obs = False
layer = None
dropped = 0
for line in lines:
    if line.strip() == "OBS":
        in_obs = True
    elif in_obs and line.strip() == "END":
        in_obs = False
    match = re.match(r"\s*LAYER (\S+) ;", line)
    if in_obs and match:
        layer = match.group(1)
    match = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)", line)
    if in_obs and layer == "M5" and match:
        x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
        if y1 <= strip:
            dropped += 1
            continue
        if y0 < strip:
            line = f"{match.group(1)}{match.group(2)} {strip:g} {match.group(4)} {match.group(5)}{match.group(6)}"
    out.append(line)
open(target, "w").write("\n".join(out) + "\n")
print(f"lane LEF: {dropped} M5 obstructions dropped within {strip} um of the pin edge")
