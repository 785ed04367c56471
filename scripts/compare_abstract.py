#!/usr/bin/env python3
import argparse
import sys


def read_lef(path):
    """Lines of a LEF with their macro and pin, antenna figures apart."""
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"FAIL {path}: {error}")
    kept, antenna = [], []
    macro, pin = "", ""
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macro = words[1]
        elif words[0] == "PIN" and len(words) > 1:
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = ""
        place = f"{macro} {pin}".strip() or "header"
        if words[0].startswith("ANTENNA"):
            antenna.append((place, " ".join(words)))
        else:
            kept.append((place, " ".join(words), number))
    if not any(words == "MACRO" or words.startswith("MACRO ") for _, words, _ in kept):
        raise SystemExit(f"FAIL {path}: no MACRO")
    return kept, antenna


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released_lef")
    parser.add_argument("lef")
    arguments = parser.parse_args()

    released, released_antenna = read_lef(arguments.released_lef)
    current, current_antenna = read_lef(arguments.lef)

    # LINES BESIDE THE ANTENNA FIGURES
    faults = 0
    for index in range(max(len(released), len(current))):
        was = released[index] if index < len(released) else ("", "(end of file)", 0)
        now = current[index] if index < len(current) else ("", "(end of file)", 0)
        if was[:2] != now[:2]:
            faults += 1
            if faults <= 10:
                print(f"FAIL {now[0] or was[0]}: line {was[2]} of the released abstract '{was[1]}', "
                      f"line {now[2]} of this one '{now[1]}'")
    if faults > 10:
        print(f"FAIL and {faults - 10} more differing lines")

    changed = sum(1 for a, b in zip(released_antenna, current_antenna) if a != b)
    changed += abs(len(released_antenna) - len(current_antenna))
    print(f"abstract: {len(current)} lines compared besides {len(current_antenna)} antenna lines, "
          f"{faults} differ; {changed} antenna lines differ, which is allowed")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
