#!/usr/bin/env python3
"""Worst paths of a sign-off run's timing reports, by class."""
import re
import sys

LOOP_UNITS = ("u_reference_builder", "u_angular_predictor", "u_reconstruction")


def paths(report):
    text = open(report).read()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    found = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"Startpoint: (\S+)(?: \(([^)]*)\))?", block)
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not (start and end and slack):
            sys.exit(f"path_excerpt: cannot parse a path in {report}")
        cells = re.findall(r"\s(\S+)/\S+ \((\S+)\)\n", block)
        found.append({
            "start": start.group(1),
            "start_kind": start.group(2) or "",
            "end": end.group(1),
            "slack_ps": float(slack.group(1)) * 1000.0,
            "through_mux": any("bist" in name.lower() or "u_mem_" in name for name, _ in cells),
        })
    if not found:
        sys.exit(f"path_excerpt: no path in {report}")
    return found


def path_class(path):
    names = (path["start"], path["end"])
    if "input port" in path["start_kind"] or any(re.fullmatch(r"[a-z_]+(\[\d+\])?", n) for n in names):
        return "port"
    if any(n.startswith("u_mem_") for n in names):
        return "SRAM through the BIST mux"
    if all(n.startswith(LOOP_UNITS) for n in names):
        return "derived-tree loop"
    return "other"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: path_excerpt.py TITLE MODE:REPORT ...")
    rows = []
    for item in sys.argv[2:]:
        mode, report = item.split(":", 1)
        for path in paths(report):
            rows.append((path["slack_ps"], mode, path))
    rows.sort(key=lambda row: row[0])
    print(sys.argv[1])
    print()
    print("=======  ==========================  " + "=" * 56 + "  " + "=" * 56 + "  ==========")
    print(f"{'mode':7s}  {'class':26s}  {'startpoint':56s}  {'endpoint':56s}  {'slack (ps)':>10s}")
    print("=======  ==========================  " + "=" * 56 + "  " + "=" * 56 + "  ==========")
    for slack, mode, path in rows[:10]:
        print(f"{mode:7s}  {path_class(path):26s}  {path['start'][:56]:56s}  {path['end'][:56]:56s}  {slack:10.1f}")
    print("=======  ==========================  " + "=" * 56 + "  " + "=" * 56 + "  ==========")


if __name__ == "__main__":
    main()
