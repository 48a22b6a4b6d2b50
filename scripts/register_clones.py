#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from openroad_run import LEFS, ROOT, CheckError, run_tcl

RESULTS = ROOT / "build" / "flow" / "results" / "asap7" / "gooding_mud" / "base"
LIMIT = 24
CLONE = re.compile(r"^clone_?\d*_")
COLUMNS = ("kind", "clone", "original", "master", "fanout_before", "fanout_after", "clone_fanout",
           "slack_before_ps", "slack_after_ps", "clone_slack_ps", "leaves_before", "leaves_after", "clone_leaves")


# name -> master, kind, clock net, data net, sinks and output slack of every sequential instance
def sequential(label, design, spef, arguments):
    listing = arguments.work / f"{label}_sequential.tsv"
    variables = {"design": design, "lefs": arguments.lef, "spef": spef or "", "sdc": arguments.sdc, "listing": listing}
    output = run_tcl(arguments.work / f"{label}.tcl", "register_clones.tcl", variables, arguments.timeout,
                     where=f" on {design}", failure=f"openroad could not read {design}", outputs=[listing])
    notes = [f"{label}: {line}" for line in output.splitlines() if line.startswith(("clocks: ", "parasitics: "))]

    instances = {}
    for line in listing.read_text().splitlines():
        words = line.split("\t")
        if len(words) != 8 or words[2] not in ("register", "gate") or not (words[5] + words[6]).isdigit():
            raise CheckError(f"cannot read '{line}' in {listing}")
        try:
            slack = None if words[7] == "INF" else float(words[7])
        except ValueError:
            raise CheckError(f"cannot read the slack in '{line}' in {listing}")
        instances[words[0].replace("\\", "")] = {
            "master": words[1], "kind": words[2], "clock": words[3], "data": words[4], "sinks": int(words[5]),
            "leaves": int(words[6]), "slack": slack}
    if not instances:
        raise CheckError(f"no register in {design}")
    return instances, notes


# the stem of the clone's name, or else the one register with the same clock and data nets
def original_of(name, later, earlier):
    stem = CLONE.sub("", name)
    if stem != name and stem in later and stem in earlier:
        return stem
    clone = later[name]
    if clone["data"] == "-":
        return None
    twins = [other for other, entry in later.items()
             if other in earlier and entry["kind"] == clone["kind"] and entry["clock"] == clone["clock"]
             and entry["data"] == clone["data"]]
    return twins[0] if len(twins) == 1 else None


def slack_text(value):
    return "none" if value is None else f"{value:.1f}"


def fanout_text(direct, leaves):
    return str(leaves) if direct == leaves else f"{leaves} ({direct})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", type=pathlib.Path, default=RESULTS / "3_3_place_gp_unclone.odb",
                        help="database before cloning (.odb or .def)")
    parser.add_argument("--odb", type=pathlib.Path, default=RESULTS / "3_5_place_dp.odb",
                        help="later database (.odb or .def)")
    parser.add_argument("--spef", type=pathlib.Path, help="extracted parasitics of the later database")
    parser.add_argument("--sdc", type=pathlib.Path, default=ROOT / "constraints" / "func.sdc")
    parser.add_argument("--limit", type=int, default=LIMIT, help="most sinks a register may drive after cloning")
    parser.add_argument("--lef", type=pathlib.Path, nargs="+", default=LEFS, help="LEFs, read with a DEF only")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "checks" / "register_clones")
    arguments = parser.parse_args()

    try:
        inputs = [arguments.before, arguments.odb, arguments.sdc] + ([arguments.spef] if arguments.spef else [])
        if arguments.before.suffix == ".def" or arguments.odb.suffix == ".def":
            inputs += arguments.lef
        for path in inputs:
            if not path.is_file():
                raise CheckError(f"missing {path}")
        arguments.work.mkdir(parents=True, exist_ok=True)
        earlier, notes = sequential("before", arguments.before, None, arguments)
        later, later_notes = sequential("after", arguments.odb, arguments.spef, arguments)
        notes += later_notes
    except CheckError as error:
        print(f"FAIL register clones: {error}")
        return 2

    rows = []
    unmatched = []
    for name in sorted(set(later) - set(earlier)):
        original = original_of(name, later, earlier)
        if original is None:
            unmatched.append(name)
            continue
        clone = later[name]
        rows.append({
            "kind": clone["kind"], "clone": name, "original": original, "master": clone["master"],
            "fanout_before": earlier[original]["sinks"], "fanout_after": later[original]["sinks"],
            "clone_fanout": clone["sinks"], "slack_before_ps": earlier[original]["slack"],
            "slack_after_ps": later[original]["slack"], "clone_slack_ps": clone["slack"],
            "leaves_before": earlier[original]["leaves"], "leaves_after": later[original]["leaves"],
            "clone_leaves": clone["leaves"]})
    gone = sorted(set(earlier) - set(later))

    table = arguments.work / "register_clones.tsv"
    table.write_text("\t".join(COLUMNS) + "\n" + "".join(
        "\t".join(slack_text(row[key]) if key.endswith("_ps") else str(row[key]) for key in COLUMNS) + "\n"
        for row in rows))
    listing = arguments.work / "register_clones.rst"
    headings = ("Original", "Copies", "Sinks before", "Sinks after, most of a copy", "Slack before (ps)",
                "Slack after, worst copy (ps)")
    text = ["Sinks are counted through buffers and inverters, with the pins on the output net in parentheses",
            "where they differ. Copies count the original. Slack is the worst setup slack at the output in",
            "func at SS.", ""]
    for kind, title in (("register", "Cloned registers"), ("gate", "Cloned clock gates")):
        chosen = [row for row in rows if row["kind"] == kind]
        text += [title, "-" * len(title), ""]
        if not chosen:
            text += [f"No {'register' if kind == 'register' else 'clock gate'} was cloned.", ""]
            continue
        originals = {}
        for row in chosen:
            originals.setdefault(row["original"], []).append(row)
        text += [".. list-table::", "   :header-rows: 1", ""]
        listed = [headings]
        for original, group in sorted(originals.items()):
            first = group[0]
            worst = max(group, key=lambda row: row["clone_leaves"])
            after = ((first["fanout_after"], first["leaves_after"]) if first["leaves_after"] >= worst["clone_leaves"]
                     else (worst["clone_fanout"], worst["clone_leaves"]))
            slacks = [value for value in [first["slack_after_ps"]] + [row["clone_slack_ps"] for row in group]
                      if value is not None]
            listed.append((f"``{original}``", str(len(group) + 1),
                          fanout_text(first["fanout_before"], first["leaves_before"]), fanout_text(*after),
                          slack_text(first["slack_before_ps"]), slack_text(min(slacks) if slacks else None)))
        for cells in listed:
            text += [f"   * - {cells[0]}"] + [f"     - {cell}" for cell in cells[1:]]
        text.append("")
    listing.write_text("\n".join(text))

    print(f"compared {len(earlier)} sequential instances of {arguments.before} with {len(later)} of {arguments.odb}")
    for note in notes:
        print(note)
    registers = [row for row in rows if row["kind"] == "register"]
    gates = [row for row in rows if row["kind"] == "gate"]
    for title, chosen in (("registers", registers), ("clock gates", gates)):
        if not chosen:
            continue
        print(f"cloned {title}: clone, original, sinks before, after, clone's (pins on the net); "
              f"slack before, after, clone's (ps)")
        for row in chosen:
            print(f"  {row['clone']}  {row['original']}  {fanout_text(row['fanout_before'], row['leaves_before'])}, "
                  f"{fanout_text(row['fanout_after'], row['leaves_after'])}, "
                  f"{fanout_text(row['clone_fanout'], row['clone_leaves'])};  {slack_text(row['slack_before_ps'])} "
                  f"{slack_text(row['slack_after_ps'])} {slack_text(row['clone_slack_ps'])}")
    if gone:
        print(f"note: {len(gone)} sequential instances of the earlier database are not in the later one, "
              f"first {gone[0]}")
    print(f"table: {table} and {listing}")

    if unmatched:
        print(f"FAIL register clones: new sequential instances without an original: {len(unmatched)}, "
              f"first {unmatched[0]}")
        return 2
    over = [row for row in registers if max(row["leaves_after"], row["clone_leaves"]) > arguments.limit]
    if over:
        row = max(over, key=lambda row: max(row["leaves_after"], row["clone_leaves"]))
        print(f"FAIL register clones: cloned registers that still drive more than {arguments.limit} sinks: {len(over)}, "
              f"worst {max(row['leaves_after'], row['clone_leaves'])} ({row['original']})")
        return 1
    if not registers:
        print(f"PASS register clones: no register cloned; clock gates cloned: {len(gates)}")
        return 0
    print(f"PASS register clones: registers cloned: {len(registers)}, none drives more than {arguments.limit} sinks; "
          f"clock gates cloned: {len(gates)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
