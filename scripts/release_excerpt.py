#!/usr/bin/env python3
"""Write the short excerpt of a release run's sign-off reports that runs/ keeps.

Usage: scripts/release_excerpt.py --clone DIR --log FILE --commit HASH --release NAME

DIR is the clone the release ran in (its build/signoff/NAME/ folders are read), FILE the
output of its make release call. The excerpt gives each design's verdict line as the run
printed it, the status of every check from report.json, and the density deck's lines.
A design without a verdict line or a report is written as missing, and the script then
exits 1, so that a partial release is never recorded as whole.
"""
import argparse
import json
import os
import re
import sys

DESIGNS = ["vanderhoof_txm", "vanderhoof_txm_eco", "vanderhoof_txm_eco2", "vanderhoof_txm6"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--clone", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--release", required=True)
    args = parser.parse_args()

    root = os.path.join(args.clone, "build", "signoff")
    with open(args.log) as channel:
        log = channel.read()
    missing = 0
    out = [
        "Excerpt of the sign-off reports of the release %s run (make release in a fresh clone of" % args.release,
        "commit %s, beside the locked folder), written by scripts/release_excerpt.py." % args.commit,
        "The verdict lines as the run printed them:",
        "",
    ]
    for design in DESIGNS:
        lines = re.findall(r"^SIGNOFF \S+ %s(?::| \().*$" % re.escape(design), log, re.M)
        if lines:
            out.append(lines[-1])
        else:
            out.append("no verdict line for %s" % design)
            missing += 1
    out += ["", "The status of each check of each design, from build/signoff/NAME/report.json:"]
    for design in DESIGNS:
        path = os.path.join(root, design, "report.json")
        out.append("")
        if not os.path.exists(path):
            out.append("%s: no report" % design)
            missing += 1
            continue
        with open(path) as channel:
            report = json.load(channel)
        out.append("%s: %s%s" % (design, report.get("verdict", "?"),
                                 ", with the release bars" if report.get("release") else ""))
        for name, check in report.get("checks", {}).items():
            items = check.get("items", [])
            passed = sum(1 for item in items if item.get("status") == "pass")
            out.append("  %-5s %-12s %d of %d items passed" % (check.get("status", "?"), name, passed, len(items)))
    out += ["", "The density deck's lines (one minus the pattern density of each layer over the outline),",
            "from build/signoff/NAME/drc/density.log:"]
    for design in DESIGNS:
        path = os.path.join(root, design, "drc", "density.log")
        out += ["", design + ":"]
        if not os.path.exists(path):
            out.append("  no density log")
            missing += 1
            continue
        with open(path) as channel:
            found = [line.strip() for line in channel if re.search(r"_ca_density is", line)]
        if not found:
            out.append("  no density line")
            missing += 1
        out += ["  " + line for line in found]
    print("\n".join(out))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
