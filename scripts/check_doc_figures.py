#!/usr/bin/env python3
"""Holds the figures that the specification gives in more than one place to one source.

- The engine's frame-rate bound is derived once, in the Engine section, and the Revision B section
  refers to that section rather than giving a figure of its own (design review, row B8).
- The core that the Floorplan section fixes is the flow's CORE_AREA, and the Area section of
  revision B takes its area, and the area beside the SRAMs, from that core and from the SRAM
  footprints of the kit's LEFs and the instance counts (design review, row B9).

Prints one line a check and DOC FIGURES PASS or FAIL; exits 1 on a miss or on anything unread.
"""

import argparse
import re
import sys
from pathlib import Path

BOUND = "75 MHz / 4 x (1 - 1/17 - 1/64)"


def sections(text):
    """Section title -> body, for titles underlined with '-' or '~'."""
    lines = text.split("\n")
    found = {}
    title = None
    body = []
    for index, line in enumerate(lines):
        underline = lines[index + 1] if index + 1 < len(lines) else ""
        if line.strip() and re.fullmatch(r"([-~])\1{2,}", underline.strip()) and len(underline.strip()) >= len(line.strip()):
            if title is not None:
                found.setdefault(title, "\n".join(body))
            title = line.strip()
            body = []
        else:
            body.append(line)
    if title is not None:
        found.setdefault(title, "\n".join(body))
    return found


def settings_value(path, name):
    for line in Path(path).read_text().splitlines():
        match = re.match(rf"^{name}\s*\??=\s*(.*)$", line)
        if match:
            return match.group(1).strip()
    raise SystemExit(f"{path}: no {name}")


def lef_size(path):
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(path).read_text())
    if not match:
        raise SystemExit(f"{path}: no SIZE")
    return float(match.group(1)), float(match.group(2))


def number(text):
    return float(text.replace(",", ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--spec", required=True, help="the specification (reStructuredText)")
    parser.add_argument("--settings", required=True, help="flow settings (make syntax)")
    parser.add_argument("--macro-lef", nargs=2, action="append", metavar=("LEF", "COUNT"), required=True,
                        help="an SRAM's LEF and how many the design holds")
    args = parser.parse_args()

    text = Path(args.spec).read_text()
    found = sections(text)
    results = []

    def check(name, ok, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    for title in ("Engine", "Floorplan", "Revision B", "Area"):
        if title not in found:
            print(f"FAIL sections: no section {title!r} in {args.spec}")
            return 1

    # B8: one derivation of the bound, in the Engine section, and one figure
    flat = re.sub(r"\s+", " ", text)
    engine = re.sub(r"\s+", " ", found["Engine"])
    count = flat.count(BOUND)
    figures = sorted(set(re.findall(r"(\d+\.\d+) Mframe/s", flat)))
    derived = re.search(re.escape(BOUND) + r", about (\d+\.\d+) Mframe/s", engine)
    check("frame-rate bound", count == 1 and derived is not None,
          f"'{BOUND}' stands {count} times, {'in' if BOUND in engine else 'not in'} the Engine section")
    revision_b = re.sub(r"\s+", " ", text[text.index("\nRevision B\n"):])
    bound = derived.group(1) if derived else None
    others = [figure for figure in figures if figure not in (bound, "11.9")]
    refers = "frame rate bound of the Engine section" in revision_b
    check("frame-rate figures", bound is not None and not others and refers,
          f"Mframe/s figures {', '.join(figures) or 'none'}; bound {bound}; "
          f"revision B {'refers to' if refers else 'does not refer to'} the Engine section"
          + (f"; other figures {', '.join(others)}" if others else ""))

    # B9: the core of the Floorplan section, and the Area section's areas from it
    x0, y0, x1, y1 = (float(value) for value in settings_value(args.settings, "CORE_AREA").split())
    width, height = x1 - x0, y1 - y0
    floorplan = re.sub(r"\s+", " ", found["Floorplan"])
    core = re.search(r"a core of ([\d.]+) x ([\d.]+) um", floorplan)
    check("floorplan core", core is not None and abs(float(core.group(1)) - width) < 0.005
          and abs(float(core.group(2)) - height) < 0.005,
          f"Floorplan section {core.group(0) if core else 'gives no core'}, settings {width:.2f} x {height:.2f} um")
    sram = sum(lef_size(lef)[0] * lef_size(lef)[1] * int(count) for lef, count in args.macro_lef)
    area = re.sub(r"\s+", " ", found["Area"])
    stated = re.search(r"The core of the outline that the Floorplan section fixes, ([\d,]+) um2, "
                       r"leaves ([\d,]+) um2 beside the ([\d,]+) um2 of SRAM", area)
    if not stated:
        check("revision B area", False, "the Area section does not give the core, free and SRAM areas")
    else:
        core_area, free, stated_sram = (number(value) for value in stated.groups())
        check("revision B area", abs(core_area - width * height) < 1 and abs(stated_sram - sram) < 1
              and abs(free - (width * height - sram)) < 1,
              f"core {core_area:,.0f} um2 (settings {width * height:,.0f}), SRAM {stated_sram:,.0f} um2 "
              f"(LEFs {sram:,.0f}), beside them {free:,.0f} um2 (from the settings {width * height - sram:,.0f})")

    passed = all(results)
    print(f"DOC FIGURES {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
