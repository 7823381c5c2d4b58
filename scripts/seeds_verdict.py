#!/usr/bin/env python3
# ==============================================================================
# seeds_verdict.py    Verdict of the seed regression
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

ERROR_LINE = re.compile(r"^ERROR [^:]*: (.*)$")
ERROR_COUNT = re.compile(r"^(\d+) errors$")


def read_entries(path):
    tests = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        match = re.search(r"\+test=(\S+)", line)
        tests[words[0]] = match.group(1) if match else ""
    return tests


def read_misses(words):
    misses = {}
    for word in words:
        run, separator, pattern = word.partition("=")
        name, colon, seed = run.partition(":")
        if not separator or not colon or not pattern:
            sys.exit(f"seeds_verdict: listed miss {word!r} gives no test:seed=error")
        misses[(name, seed)] = re.compile(pattern)
    return misses


def listed_miss_problem(log_path, test, seed, pattern):
    """Why a listed run is not the listed miss, or None if it is"""
    try:
        lines = Path(log_path).read_text(errors="replace").splitlines()
    except OSError as error:
        return f"cannot read its log: {error}"
    if not any(line.startswith(f"NOTE  test {test} seed {seed} ") for line in lines):
        return f"the log does not name test {test} at seed {seed}"
    if lines.count("BENCH FAIL") != 1 or "BENCH PASS" in lines:
        return "the log does not end in one BENCH FAIL"
    counts = [int(match.group(1)) for match in map(ERROR_COUNT.match, lines) if match]
    errors = [line for line in lines if line.startswith("ERROR")]
    for line in errors:
        match = ERROR_LINE.match(line)
        if not match:
            return f"unparsed error line: {line}"
        if not pattern.fullmatch(match.group(1)):
            return f"an error other than the listed one: {match.group(1)}"
    if len(counts) != 1:
        return "the log gives no count of errors"
    if not errors or counts[0] != len(errors):
        return f"{counts[0]} errors counted, {len(errors)} printed"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--entries", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--miss", action="append", default=[])
    args = parser.parse_args()

    tests = read_entries(args.entries)
    seeds = args.seeds.split()
    misses = {run: pattern for run, pattern in read_misses(args.miss).items()
              if run[0] in tests and run[1] in seeds}

    failures = 0
    seen = set()
    for line in Path(args.results).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 5:
            print(f"{args.target}: FAIL unparsed result line: {line}")
            failures += 1
            continue
        name, seed, verdict, _, reason = fields
        run = (name, seed)
        seen.add(run)
        if run not in misses:
            if verdict != "PASS":
                print(f"{args.target}: FAIL {name} seed {seed}: {verdict}, {reason}")
                failures += 1
            continue
        if verdict == "PASS":
            print(f"{args.target}: FAIL {name} seed {seed}: a listed miss passed")
            failures += 1
            continue
        problem = None
        if verdict != "FAIL":
            problem = f"{verdict}, {reason}"
        else:
            problem = listed_miss_problem(Path(args.runs) / f"{name}.{seed}.log",
                                          tests[name], seed, misses[run])
        if problem:
            print(f"{args.target}: FAIL {name} seed {seed}: listed miss, but {problem}")
            failures += 1
        else:
            print(f"{args.target}: MISS {name} seed {seed}: {verdict}, {reason}")

    for name, seed in sorted(set(misses) - seen):
        print(f"{args.target}: FAIL {name} seed {seed}: a listed miss has no result")
        failures += 1

    listed = " ".join(f"{name}:{seed}" for name, seed in sorted(misses)) or "none"
    if failures:
        print(f"{args.target}: FAIL {failures} run(s) are not passes or listed misses ({listed})")
        sys.exit(1)
    print(f"{args.target}: PASS every run passed but the listed misses ({listed})")


if __name__ == "__main__":
    main()
