#!/usr/bin/env python3
"""Copy a SPEF file without the nets named in a list, one name a line."""
import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--drop", required=True, help="file of net names to leave out")
    arguments = parser.parse_args()

    drop = {plain(line.strip()) for line in open(arguments.drop) if line.strip()}
    names = {}
    kept = dropped = 0
    with open(arguments.spef) as source, open(arguments.output, "w") as output:
        section = "header"
        skipping = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"filter_spef: unreadable line: {line.strip()}")
                net = names.get(fields[1], fields[1])
                skipping = plain(net) in drop
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                index, name = line.split()
                names[index] = name
            if not skipping:
                output.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = len(drop) - dropped
    print(f"filter_spef: {kept} nets kept, {dropped} left out, {missing} of the list not in {arguments.spef}")
    if kept == 0:
        sys.exit("filter_spef: no net kept")


if __name__ == "__main__":
    main()
