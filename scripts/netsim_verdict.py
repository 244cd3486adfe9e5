#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN = re.compile(r"^chain (\d+): \d+ flops, (?:not )?inverting, (?:pattern returned after \d+ shifts: (pass)|(FAIL): .*)$")
SCAN_CLOSE = re.compile(r"^(\d+) passed, (\d+) failed$")
UNKNOWN = re.compile(r"^\s*[\d.]+\s*\S*: (\S+) is [xXzZ] after reset$")
RESET_CLOSE = re.compile(r"^(\d+) control outputs unknown over (\d+) idle cycles after reset$")
CHECK = re.compile(r"^check (\S+): (?:(FAIL): .*|.*: (pass))$")
CHECKS_CLOSE = re.compile(r"^(\d+) checks passed, (\d+) failed$")


def judge_scan(lines, chains):
    problems = []
    results = {}
    closing = []
    for line in lines:
        if line.startswith("chain "):
            match = CHAIN.match(line)
            if not match:
                problems.append(f"unparsed result line: {line}")
                continue
            print(line)
            chain = int(match.group(1))
            if chain in results:
                problems.append(f"chain {chain} reported twice")
            results[chain] = match.group(2) == "pass"
        elif SCAN_CLOSE.match(line):
            print(line)
            closing.append(SCAN_CLOSE.match(line))
    missing = sorted(set(range(chains)) - set(results))
    if missing:
        problems.append(f"no result for chains {', '.join(map(str, missing))}")
    extra = sorted(set(results) - set(range(chains)))
    if extra:
        problems.append(f"results for chains that do not exist: {', '.join(map(str, extra))}")
    if len(closing) != 1:
        problems.append(f"{len(closing)} closing lines, expected one")
    else:
        passed, failed = int(closing[0].group(1)), int(closing[0].group(2))
        if passed != sum(results.values()) or failed != len(results) - sum(results.values()):
            problems.append("the closing line disagrees with the chain lines")
    passed = sum(1 for chain in range(chains) if results.get(chain))
    return passed, chains - passed, problems


def judge_reset(lines):
    problems = []
    unknown = []
    closing = []
    for line in lines:
        if UNKNOWN.match(line):
            print(line)
            unknown.append(UNKNOWN.match(line).group(1))
        elif RESET_CLOSE.match(line):
            print(line)
            closing.append(RESET_CLOSE.match(line))
        elif re.search(r" is \S+ after reset$|unknown over", line):
            problems.append(f"unparsed result line: {line}")
    if len(closing) != 1:
        problems.append(f"{len(closing)} closing lines, expected one")
    elif int(closing[0].group(1)) != len(unknown):
        problems.append("the closing line disagrees with the outputs listed")
    return unknown, problems


def judge_checks(lines, expected):
    problems = []
    results = {}
    closing = []
    for line in lines:
        if line.startswith("check "):
            match = CHECK.match(line)
            if not match:
                problems.append(f"unparsed result line: {line}")
                continue
            print(line)
            name = match.group(1)
            if name in results:
                problems.append(f"check {name} reported twice")
            results[name] = match.group(3) == "pass"
        elif CHECKS_CLOSE.match(line):
            print(line)
            closing.append(CHECKS_CLOSE.match(line))
    missing = [name for name in expected if name not in results]
    if missing:
        problems.append(f"no result for {', '.join(missing)}")
    extra = sorted(set(results) - set(expected))
    if extra:
        problems.append(f"results for checks not expected: {', '.join(extra)}")
    if len(closing) != 1:
        problems.append(f"{len(closing)} closing lines, expected one")
    else:
        passed, failed = int(closing[0].group(1)), int(closing[0].group(2))
        if passed != sum(results.values()) or failed != len(results) - sum(results.values()):
            problems.append("the closing line disagrees with the check lines")
    passed = sum(1 for name in expected if results.get(name))
    return passed, len(expected) - passed, problems


def failed_names(lines):
    return {match.group(1) for match in map(CHECK.match, lines) if match and match.group(2) == "FAIL"}


def main():
    parser = argparse.ArgumentParser(description="Pass or fail of a netlist simulation, "
                                     "from its log and the simulator's exit status.")
    parser.add_argument("kind", choices=["scan", "reset", "checks"])
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--chains", type=int)
    parser.add_argument("--expect", nargs="+", default=[], help="the checks that must each report once")
    parser.add_argument("--failing", nargs="+", default=[], help="with --expect-failure, the checks that must fail")
    parser.add_argument("--name", required=True)
    parser.add_argument("--expect-failure", action="store_true")
    arguments = parser.parse_args()

    try:
        with open(arguments.log) as stream:
            lines = [line.rstrip("\n") for line in stream]
    except OSError as error:
        print(f"{arguments.name}: FAIL: {error}")
        return 1

    if arguments.kind == "scan":
        if not arguments.chains:
            parser.error("scan needs --chains")
        passed, failed, problems = judge_scan(lines, arguments.chains)
        summary = f"{passed} passed, {failed} failed"
        good = failed == 0
    elif arguments.kind == "checks":
        if not arguments.expect:
            parser.error("checks needs --expect")
        passed, failed, problems = judge_checks(lines, arguments.expect)
        summary = f"{passed} checks passed, {failed} failed"
        good = failed == 0
        if arguments.failing and not problems:
            failing = [name for name in arguments.expect if name in failed_names(lines)]
            if sorted(failing) != sorted(arguments.failing):
                problems.append(f"failed {' '.join(failing) or 'nothing'}, expected {' '.join(arguments.failing)}")
    else:
        unknown, problems = judge_reset(lines)
        summary = f"{len(unknown)} control outputs unknown after reset"
        good = not unknown

    # A faulty netlist must run to its closing line and fail there, with the
    # simulator's exit status of a failed check, not crash on the way.
    if arguments.expect_failure:
        if arguments.status != 1:
            problems.append(f"simulator exit status {arguments.status}, expected 1")
        for problem in problems:
            print(f"{arguments.name}: {problem}")
        verdict = "refused as it must be" if not good and not problems else "NOT REFUSED"
        print(f"{arguments.name}: {summary}: {verdict}")
        return 0 if not good and not problems else 1

    if arguments.status != 0:
        problems.append(f"simulator exit status {arguments.status}")
    for problem in problems:
        print(f"{arguments.name}: {problem}")
    verdict = "pass" if good and not problems else "FAIL"
    print(f"{arguments.name}: {summary}: {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
