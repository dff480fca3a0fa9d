# Worst setup and hold path of each mode and corner

import os
import re
import sys

signoff_dir = sys.argv[1]
output = sys.argv[2]
modes = ["func", "shift"]
corners = ["SS", "TT", "FF"]
checks = {"setup": "setup.rpt", "hold": "hold.rpt"}


def fail(message):
    print(f"timing_excerpts: error: {message}", file=sys.stderr)
    sys.exit(1)


# Split a report into paths, each with its slack
def paths(text):
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        match = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not match:
            fail(f"a path without a slack line: {block.splitlines()[0]}")
        found.append((float(match.group(1)), block))
    return found


# Keep the header, the stage count and the closing lines of a path
def excerpt(block):
    lines = block.splitlines()
    header = [line for line in lines if re.match(r"^(Startpoint|Endpoint|Path Group|Path Type):|^\s{10,}\(", line)]
    stages = sum(1 for line in lines if re.search(r"[\^v] \S+/\S+ \(", line))
    closing = [line for line in lines if re.search(r"data arrival time|data required time|slack \(", line)]
    seen = []
    for line in closing:
        if line not in seen:
            seen.append(line)
    return header + [f"    {stages} pins on the path"] + seen


sections = []
for mode in modes:
    for corner in corners:
        for check, name in checks.items():
            path = os.path.join(signoff_dir, "timing", mode, corner, name)
            if not os.path.isfile(path):
                fail(f"no report at {path}")
            with open(path) as handle:
                found = paths(handle.read())
            if not found:
                fail(f"no path in {path}")
            slack, block = min(found, key=lambda item: item[0])
            print(f"{mode} {corner} {check}: worst slack {slack * 1000:.1f} ps of {len(found)} paths")
            sections.append(f"{mode}, {corner}, {check}: {slack * 1000:.1f} ps\n\n" + "\n".join(excerpt(block)))

with open(output, "w") as handle:
    handle.write(f"Worst setup and hold path of each mode and corner, from {signoff_dir}/timing (times in ns)\n\n")
    handle.write("\n\n".join(sections) + "\n")
print(f"wrote {output}")
