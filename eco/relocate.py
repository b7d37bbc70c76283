import argparse
import json
import pathlib
import re

# The patched copy keeps the project's layout under its own folder, so every path that names a
# patched tree moves there, and the rest (specification, flow, constraints) stays where it is.

parser = argparse.ArgumentParser()
parser.add_argument("--root", required=True)
parser.add_argument("--trees", nargs="+", required=True)
arguments = parser.parse_args()
root = pathlib.Path(arguments.root)


def moved(path):
    first = path.split("/")[0]
    return f"{arguments.root}/{path}" if first in arguments.trees else path


for design_path in sorted(root.glob("design*.json")):
    design = json.loads(design_path.read_text())
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [moved(path) for path in design["bench"][key]]
    design["model"] = moved(design["model"])
    design_path.write_text(json.dumps(design, indent=2) + "\n")

file_list = root / "rtl" / "files.f"
lines = []
for line in file_list.read_text().splitlines():
    words = line.split()
    lines.append(" ".join(moved(word) if not word.startswith(("+", "-", "//", "#")) else word for word in words))
file_list.write_text("\n".join(lines) + "\n")

# the bench opens its directed cases by a path from the project's root
for bench in sorted((root / "tb").glob("*.sv")):
    text = bench.read_text()
    moved_text = re.sub(r'"(%s)/' % "|".join(map(re.escape, arguments.trees)), lambda match: f'"{arguments.root}/{match.group(1)}/', text)
    if moved_text != text:
        bench.write_text(moved_text)
