#!/usr/bin/env python3
import json
import pathlib
import sys

MODULE = "rtl/txm_sample_output.sv"
RESET_LINE = "      smp_valid <= 1'b0;\n"


def main():
    source = pathlib.Path(sys.argv[1])
    copy = pathlib.Path(sys.argv[2])
    design = json.loads((source / "design.json").read_text())
    if MODULE not in design["files"]:
        sys.exit(f"{MODULE} is not among the design files")

    copy.mkdir(parents=True, exist_ok=True)
    (copy / "design.json").write_text((source / "design.json").read_text())
    for name in design["files"]:
        text = (source / name).read_text()
        if name == MODULE:
            if text.count(RESET_LINE) != 1:
                sys.exit(f"{MODULE} does not clear smp_valid in exactly one line")
            text = text.replace(RESET_LINE, "")
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        (copy / name).write_text(text)
    print(f"{copy}: {MODULE} without the reset of smp_valid")


if __name__ == "__main__":
    main()
