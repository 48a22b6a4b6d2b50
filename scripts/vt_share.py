#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
LIMIT = 0.32
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


def def_of(design, work):
    if design.suffix != ".odb":
        return design
    work.mkdir(parents=True, exist_ok=True)
    path = work / (design.stem + ".def")
    script = work / "write_def.tcl"
    path.unlink(missing_ok=True)
    script.write_text(f"read_db {design.resolve()}\nwrite_def {path.resolve()}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True, check=False)
    if result.returncode != 0 or not path.is_file():
        raise CheckError(f"openroad could not write a DEF of {design}: {(result.stdout + result.stderr)[-300:]}")
    return path


def components(path):
    text = open(path).read()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not match:
        raise CheckError(f"no COMPONENTS section in {path}")
    masters = {}
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"cannot read the component '{statement.strip()[:80]}'")
        masters[words[1]] = words[2]
    if len(masters) != int(match.group(1)):
        raise CheckError(f"{path} declares {match.group(1)} components and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=pathlib.Path, help="placed database (.odb) or DEF")
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "checks" / "vt_share")
    arguments = parser.parse_args()

    try:
        if not arguments.design.is_file():
            raise CheckError(f"missing {arguments.design}")
        masters = components(def_of(arguments.design, arguments.work))
    except (CheckError, OSError) as error:
        print(f"FAIL vt share: {error}")
        return 1

    flavours = collections.Counter()
    set_aside = collections.Counter()
    for master in masters.values():
        flavour = STANDARD_CELL.search(master)
        if PHYSICAL.match(master):
            set_aside["physical"] += 1
        elif flavour:
            flavours[flavour.group(1)] += 1
        else:
            set_aside["macro"] += 1
    cells = sum(flavours.values())
    if not cells:
        print(f"FAIL vt share: no standard cell in {arguments.design}")
        return 1

    share = flavours["SL"] / cells
    counts = ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items()))
    print(f"standard cells {cells} ({counts}), set aside {set_aside['physical']} taps and fill, {set_aside['macro']} macros")
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{verdict} vt share: SLVT {flavours['SL']} of {cells} standard cells, {100 * share:.2f}%, limit {100 * arguments.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
