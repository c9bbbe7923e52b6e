#!/usr/bin/env python3
# ============================================================================
# antenna_gds.py : antenna ratios of a GDS, macros included
# ============================================================================
#
# Runs scripts/antenna_gds.drc in KLayout on a whole layout and reads its
# report back. The check passes only when every stage printed its line,
# the report holds exactly the gates that those lines count, and no gate is
# over its limit; a missing tool, file, stage or value fails it.
#
#     antenna_gds.py --gds FILE --top CELL --out DIR [--threads N]
#
# DIR/report.tsv lists each gate over its limit (stage, gate centre in um,
# ratio, limit, gate and diffusion area of its net), DIR/report.txt the
# count by stage and the verdict line "antenna-gds: PASS" or
# "antenna-gds: FAIL".

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECK = Path(__file__).resolve().with_name("antenna_gds.drc")
STAGES = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
VALUES = ("ratio", "limit", "gate", "diff")
STAGE_LINE = re.compile(r"^antenna (\w+): (\d+) gates over the limit$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")
PROPERTY = re.compile(r"^\[#(\w+)\] float: (\S+)$")


class CheckError(Exception):
    pass


def run_deck(gds, top, report, threads, log):
    # KLayout takes relative paths from elsewhere than the working folder
    command = ["klayout", "-b", "-r", str(DECK), "-rd", f"input={Path(gds).resolve()}", "-rd", f"topcell={top}",
               "-rd", f"report={Path(report).resolve()}", "-rd", f"threads={threads}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"klayout exited with {result.returncode} (see {log})")
    counts = {}
    for line in Path(log).read_text().splitlines():
        match = STAGE_LINE.match(line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
    missing = [stage for stage in STAGES if stage not in counts]
    if missing:
        raise CheckError(f"no result line for stage(s) {', '.join(missing)} in {log}")
    return counts


def centre(text):
    points = [tuple(float(value) for value in pair.split(",")) for pair in text.split(";")]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_report(report):
    if not Path(report).is_file():
        raise CheckError(f"no report {report}")
    root = ElementTree.parse(report).getroot()
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        shape = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            polygon = POLYGON.match(text)
            prop = PROPERTY.match(text)
            if polygon:
                shape = centre(polygon.group(1))
            elif prop:
                values[prop.group(1)] = float(prop.group(2))
            else:
                raise CheckError(f"unread value '{text}' in {report}")
        if category not in STAGES or shape is None or any(name not in values for name in VALUES):
            raise CheckError(f"item of category '{category}' without its gate or values in {report}")
        items.append((category, shape, values))
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("report.txt", "report.tsv", "antenna.lyrdb", "klayout.log"):
        (out / name).unlink(missing_ok=True)
    lines = []
    start = time.time()
    try:
        if not Path(args.gds).is_file():
            raise CheckError(f"no GDS {args.gds}")
        counts = run_deck(args.gds, args.top, out / "antenna.lyrdb", args.threads, out / "klayout.log")
        items = read_report(out / "antenna.lyrdb")
        for stage in STAGES:
            found = sum(1 for category, _, _ in items if category == stage)
            if found != counts[stage]:
                raise CheckError(f"{stage}: {counts[stage]} gates counted, {found} in the report")
            lines.append(f"{stage}: {counts[stage]} gates over the limit")
        with open(out / "report.tsv", "w") as handle:
            handle.write("stage\tx_um\ty_um\tratio\tlimit\tgate_um2\tdiff_um2\n")
            for category, (x, y), values in sorted(items, key=lambda item: -item[2]["ratio"]):
                handle.write(f"{category}\t{x:.3f}\t{y:.3f}\t{values['ratio']:.1f}\t{values['limit']:.1f}"
                             f"\t{values['gate']:.4f}\t{values['diff']:.4f}\n")
        verdict = "PASS" if not items else "FAIL"
        lines.append(f"{len(items)} gates over the limit in {args.gds} ({args.top}), "
                     f"{time.time() - start:.0f} s")
    except CheckError as error:
        verdict = "FAIL"
        lines.append(f"error: {error}")
    lines.append(f"antenna-gds: {verdict}")
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
