#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]


def sources(replacements):
    design = json.load(open(ROOT / "design.json"))
    files = [ROOT / name for name in design["files"]] + sorted((ROOT / "sim").glob("*.v"))
    by_name = {path.name: index for index, path in enumerate(files)}
    for replacement in replacements:
        if replacement.name not in by_name:
            raise ValueError(f"{replacement} replaces no file of the design")
        files[by_name[replacement.name]] = replacement
    return files


# Icarus repeats an error for every instance of its module, so each is kept once.
def compile_errors(text):
    errors = collections.OrderedDict()
    for line in text.splitlines():
        match = re.match(r"(.+?):(\d+): (error: |syntax error)(.*)$", line)
        if match:
            path = pathlib.Path(match.group(1))
            name = path.relative_to(ROOT) if path.is_relative_to(ROOT) else path
            errors.setdefault(f"{name}:{match.group(2)}: {match.group(4) or match.group(3)}", None)
    return list(errors) or [line for line in text.splitlines() if line.strip()][-3:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--replace", type=pathlib.Path, action="append", default=[],
                        help="a copy of one design file that stands in for the file of the same name")
    parser.add_argument("--bench", type=pathlib.Path, default=ROOT / "tb" / "reset_xcheck_tb.sv")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "checks" / "reset_xcheck")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    arguments.work = arguments.work.resolve()

    try:
        files = sources([path.resolve() for path in arguments.replace])
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL reset xcheck: {error}")
        return 1
    for path in [arguments.bench, *files]:
        if not path.is_file():
            print(f"FAIL reset xcheck: missing {path}")
            return 1
    arguments.work.mkdir(parents=True, exist_ok=True)

    image = arguments.work / "reset_xcheck.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "reset_xcheck_tb", str(arguments.bench), *map(str, files)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL reset xcheck: iverilog did not run: {error}")
        return 1
    (arguments.work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = compile_errors(result.stdout + result.stderr)
        for error in errors:
            print(f"iverilog: {error}")
        print(f"FAIL reset xcheck: iverilog cannot compile the RTL, {len(errors)} distinct errors")
        return 1

    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, check=False,
                                timeout=arguments.timeout, cwd=arguments.work)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL reset xcheck: simulation did not finish: {error}")
        return 1
    (arguments.work / "simulation.log").write_text(result.stdout + result.stderr)
    ends = [line.split() for line in result.stdout.splitlines() if line.startswith("XCHECK END")]
    if result.returncode != 0 or not ends:
        print(f"FAIL reset xcheck: simulation stopped early, see {arguments.work / 'simulation.log'}")
        return 1
    clk_samples, hclk_samples, unknown_count = (int(word) for word in ends[0][2:5])

    release = None
    unknown = collections.OrderedDict()
    for line in result.stdout.splitlines():
        words = line.split()
        if line.startswith("XCHECK RELEASE"):
            release = float(words[2])
        elif line.startswith("XCHECK UNKNOWN"):
            name, clock, phase, time = words[2], words[3], words[4], float(words[5])
            entry = unknown.setdefault(name, {"clock": clock, "reset": 0, "run": 0, "first": time, "last": time})
            entry[phase] += 1
            entry["last"] = time
    if release is None:
        print("FAIL reset xcheck: the resets were never released")
        return 1

    assertions = result.stdout.count("ERROR:")
    if assertions:
        print(f"note: {assertions} assertion messages in the RTL, see {arguments.work / 'simulation.log'}")
    for name, entry in unknown.items():
        print(f"{name}: unknown in {entry['reset']} {entry['clock']} cycles in reset and {entry['run']} after release, "
              f"from {entry['first']:.3f} to {entry['last']:.3f} ns")
    if unknown_count:
        names = ", ".join(unknown)
        print(f"FAIL reset xcheck: {unknown_count} unknown samples of control outputs ({names}), resets released at {release:.3f} ns")
        return 1
    print(f"PASS reset xcheck: no unknown control output in {clk_samples} clk and {hclk_samples} hclk cycles, "
          f"resets released at {release:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
