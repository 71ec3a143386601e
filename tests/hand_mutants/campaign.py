#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent


def fail(message):
    sys.exit("hand mutants: " + message)


def bench_steps():
    top = (ROOT / "tb/delta_scheduler_tb.sv").read_text()
    steps = {}
    for name, body in re.findall(r'initial begin wait_step\("(\w+)"\);(.*?)step_done = 1; end', top):
        steps[name] = set(re.findall(r"(\w+)\(\);", body))
    if not steps:
        fail("no wait_step processes found in the bench")
    return steps


def bench_groups():
    cases = (ROOT / "tb/delta_scheduler_tb_cases.svh").read_text()
    body = re.search(r"task automatic run_directed\(\);(.*?)endtask", cases, re.S)
    if not body:
        fail("run_directed not found in the bench")
    groups = {}
    for group, names in re.findall(r'"(\w+)":\s*names\s*=\s*\'\{(.*?)\};', body.group(1), re.S):
        groups[group] = re.findall(r'"(\w+)"', names)
    if not groups:
        fail("no directed groups found in run_directed")
    return groups


def plusargs(text):
    args = {}
    for word in text.split():
        match = re.fullmatch(r"\+(\w+)=(\w+)", word)
        if not match:
            return None
        args[match.group(1)] = match.group(2)
    return args


def read_units(path):
    units = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        name, _, rest = line.strip().partition(" ")
        args = plusargs(rest)
        if not re.fullmatch(r"\w+", name) or not args or "test" not in args:
            fail("%s line %d does not read as a unit name and its plusargs: %s" % (path.name, number, line))
        units.append((name, rest.split(), args))
    return units


def check_units(units):
    steps = bench_steps()
    groups = bench_groups()
    cases = {case for names in groups.values() for case in names}
    tests = set(steps) - cases
    names = [unit[0] for unit in units]
    for name in names:
        if names.count(name) > 1:
            fail("unit %s is listed twice" % name)

    # each unit must select a step that exists
    ran_cases = set()
    ran_tasks = set()
    ran_lines = set()
    for name, words, args in units:
        test = args["test"]
        if test == "directed":
            group = args.get("group")
            case = args.get("case")
            if group not in groups or case not in groups[group]:
                fail("unit %s selects case %s of group %s, which run_directed does not hold" % (name, case, group))
            if case not in steps:
                fail("unit %s selects case %s, which has no process in the bench" % (name, case))
            ran_cases.add(case)
        elif test in tests:
            if set(args) - {"test", "seed"}:
                fail("unit %s has plusargs the bench does not read for its test" % name)
            if "seed" in args and not args["seed"].isdigit():
                fail("unit %s has seed %s" % (name, args["seed"]))
            ran_tasks |= steps[test]
            ran_lines.add(" ".join(words))
        else:
            fail("unit %s selects test %s, which the bench does not have" % (name, test))

    # every case and test of the bench must be run by some unit
    for case in sorted(cases - ran_cases):
        fail("case %s is run by no unit" % case)
    for test in sorted(tests):
        if not steps[test] <= ran_tasks:
            fail("test %s is run by no unit" % test)
    design = json.loads((ROOT / "design.json").read_text())
    for line in design["bench"]["plusargs"]:
        args = plusargs(line)
        if args is None:
            fail("design.json bench plusargs line does not parse: %s" % line)
        if args["test"] == "directed":
            continue
        if line not in ran_lines:
            fail("design.json bench run %s is not a unit" % line)
    return groups, steps


def units_command(args):
    units = read_units(args.units)
    check_units(units)
    with open(args.build / "units.txt", "w") as out:
        for name, words, _ in units:
            out.write("%s %s\n" % (name, " ".join(words)))
    print("%d units checked against the bench" % len(units))


def read_results(build, number, units):
    results = {}
    for name, _, _ in units:
        path = build / "results" / str(number) / (name + ".txt")
        if not path.exists():
            fail("no result of unit %s for mutant %d" % (name, number))
        fields = path.read_text().rstrip("\n").split("\t")
        if len(fields) != 4 or fields[0] != name or fields[1] not in ("pass", "CAUGHT"):
            fail("result of unit %s for mutant %d does not parse" % (name, number))
        results[name] = (fields[1], float(fields[2]), fields[3])
    return results


def cell(text):
    return text.replace("|", "\\|")


def read_mutants(build):
    mutants = []
    retired = []
    for line in (build / "mutants.tsv").read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 8:
            fail("mutants.tsv line does not parse: %s" % line)
        number, origin, file, state, description, expression, replacement, reason = fields
        if state == "run":
            mutants.append((int(number), origin, file, description, expression, replacement))
        elif state == "retired":
            retired.append((int(number), file, description, reason))
        else:
            fail("mutants.tsv line has state %s" % state)
    return mutants, retired


def summary_command(args):
    build = args.build
    units = read_units(build / "units.txt")
    groups, steps = check_units(units)
    mutants, retired = read_mutants(build)

    baseline = read_results(build, 0, units)
    seconds = sum(result[1] for result in baseline.values())
    rows = []
    for number, origin, file, description, expression, replacement in mutants:
        results = read_results(build, number, units)
        seconds += sum(result[1] for result in results.values())
        catchers = []
        for name, _, _ in units:
            verdict, _, reason = results[name]
            if verdict == "CAUGHT":
                catchers.append(name + (" (time-out)" if reason == "timeout" else ""))
        rows.append((number, origin, file, description, expression, replacement, catchers))

    caught = [row for row in rows if row[6]]
    survived = [row for row in rows if not row[6]]
    timeouts = [(row[0], name.split()[0]) for row in rows for name in row[6] if name.endswith("(time-out)")]
    baseline_misses = [name for name, result in baseline.items() if result[0] != "pass"]
    known_bad = next((row for row in rows if row[0] == args.known_bad), None)
    if known_bad is None:
        fail("known-bad mutant %d is not in the list" % args.known_bad)
    earlier = [row for row in rows if row[1] == "earlier"]
    new = [row for row in rows if row[1] == "new"]
    added = [row for row in rows if row[1] == "added"]

    lines = []
    add = lines.append
    add("Written by tests/hand_mutants/run.sh (run B12) from the mutant list in tests/hand_mutants/mutants.py.")
    add("")
    add("Hand mutants of the release 1.2 RTL, run B12")
    add("")
    add("Each mutant changes one expression of the RTL in rtl/. All of them are built into one copy of the")
    add("RTL, where +mutant=K selects mutant K at run time and mutant 0 is the unchanged design, so one")
    add("Verilator bench serves the whole campaign. The bench is built under the rate monitor of the extra")
    add("bench (tests/rate_monitor/), which judges the sustained rate in the units workload and throughput")
    add("and leaves the other units as the testbench runs them. Every mutant runs every unit, and a unit")
    add("catches a mutant when it does not end with BENCH PASS, prints BENCH FAIL, exits with an error or")
    add("runs past %d s. A mutant that no unit catches has survived." % args.timeout)
    add("")
    kept = [row[0] for row in earlier] + [item[0] for item in retired]
    add("Mutants %d to %d keep their numbers from the earlier campaigns on the release 1.1 RTL and are"
        % (min(kept), max(kept)))
    add("re-anchored on the current text. Mutants %d to %d are new and change the code that release 1.2" % (new[0][0], new[-1][0]))
    add("restructured: the filters' record select and floor tests, the drain's limits, the chunk")
    add("manager's table reads and hand-off words, and the partial chunk array's walked slot.")
    if len(added) == 1:
        add("Mutant %d was added after the release 1.2 campaign: %s." % (added[0][0], added[0][3]))
    elif added:
        add("Mutants %d to %d were added after the release 1.2 campaign: %s."
            % (added[0][0], added[-1][0], "; ".join("%d, %s" % (row[0], row[3]) for row in added)))
    add("")
    add("Results")
    add("")
    add("| Item | Count |")
    add("|---|---|")
    add("| Units per mutant | %d |" % len(units))
    add("| Mutants run | %d |" % len(rows))
    add("| Caught | %d |" % len(caught))
    add("| Survived | %d |" % len(survived))
    add("| Retired, logic gone | %d |" % len(retired))
    add("| Unit time-outs | %d |" % len(timeouts))
    add("| Unit run time, summed | %.0f s |" % seconds)
    add("| Wall time, build included | %s s |" % args.wall)
    add("")
    if baseline_misses:
        add("Mutant 0 failed units %s, so the results below do not count." % ", ".join(baseline_misses))
    else:
        add("Mutant 0 passed all %d units before any other mutant ran." % len(units))
    add("Known-bad mutant %d (%s) was run with it and caught by %d units." % (known_bad[0], known_bad[3], len(known_bad[6])))
    if timeouts:
        add("Time-outs, each counted as a catch: %s." % ", ".join("mutant %d on %s" % item for item in timeouts))
    else:
        add("No unit timed out.")
    add("")
    add("Survivors")
    add("")
    add("| Mutant | File | Expression | Replaced by | Change |")
    add("|---|---|---|---|---|")
    for number, _, file, description, expression, replacement, _ in survived:
        add("| %d | %s | `%s` | `%s` | %s |" % (number, file, cell(expression), cell(replacement), description))
    if not survived:
        add("| none | | | | |")
    add("")
    add("Retired mutants")
    add("")
    add("These mutants of the earlier campaign are not run, since the logic they changed is no longer in the RTL.")
    add("")
    add("| Mutant | File | Change | Reason |")
    add("|---|---|---|---|")
    for number, file, description, reason in retired:
        add("| %d | %s | %s | %s |" % (number, file, description, reason))
    add("")
    add("All mutants")
    add("")
    add("| Mutant | File | Change | Catching units | Caught by |")
    add("|---|---|---|---|---|")
    for number, _, file, description, _, _, catchers in rows:
        add("| %d | %s | %s | %d | %s |" % (number, file, description, len(catchers),
                                           " ".join(catchers) if catchers else "survived"))
    add("")
    add("Units")
    add("")
    add("| Unit | Plusargs | Mutant 0 | Seconds |")
    add("|---|---|---|---|")
    for name, words, _ in units:
        verdict, elapsed, _ = baseline[name]
        add("| %s | %s | %s | %.1f |" % (name, " ".join(words), verdict, elapsed))
    add("")
    unit_groups = {unit_args["group"] for _, _, unit_args in units if unit_args["test"] == "directed"}
    unit_tests = {unit_args["test"] for _, _, unit_args in units}
    for group in sorted(set(groups) - unit_groups):
        add("Group %s has no units of its own, since its cases %s are run in other groups."
            % (group, " and ".join(groups[group])))
    cases = {case for names in groups.values() for case in names}
    for test in sorted(set(steps) - cases - unit_tests):
        hosts = sorted(unit for unit in unit_tests if unit in steps and steps[test] <= steps[unit])
        add("Test %s has no unit of its own, since it runs inside %s." % (test, " and ".join(hosts) or "other units"))
    (HERE / "summary.txt").write_text("\n".join(lines) + "\n")
    print("%d mutants, %d caught, %d survived, %d retired" % (len(rows), len(caught), len(survived), len(retired)))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    units = commands.add_parser("units")
    units.add_argument("build", type=Path)
    units.add_argument("--units", type=Path, default=HERE / "units.txt")
    summary = commands.add_parser("summary")
    summary.add_argument("build", type=Path)
    summary.add_argument("--known-bad", type=int, required=True)
    summary.add_argument("--timeout", type=int, required=True)
    summary.add_argument("--wall", required=True)
    args = parser.parse_args()
    if args.command == "units":
        units_command(args)
    else:
        summary_command(args)


if __name__ == "__main__":
    main()
