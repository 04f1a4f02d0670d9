#!/usr/bin/env python3
"""Hand-off SDC copies, from the constraints as the timer read them, and their check."""
import argparse
import re
import sys

PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*)$")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\] ")
FORBIDDEN = [re.compile(pattern) for pattern in (r"(^|[\[;{])\s*source\s", r"\bat_mean_arrival\b",
             r"\bmean_clock_arrival\b", r"-reference_pin\b", r"::env", r"\bclock_tree_built\b", r"SIGNOFF_",
             r"\blane_mode\b")]


def fail(message):
    print(f"handoff sdc: FAIL {message}")
    sys.exit(1)


def read_table(path):
    table = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    fail(f"{path}: unparsed line {line.rstrip()!r}")
                table[fields[0]] = fields[1]
    except OSError as error:
        fail(str(error))
    return table


def number(table, key, path):
    if key not in table:
        fail(f"{path}: no {key}")
    try:
        return float(table[key])
    except ValueError:
        fail(f"{path}: {key} is {table[key]!r}")


def write_copy(args):
    try:
        with open(args.written) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(str(error))

    # reference arrival
    early = late = None
    if args.reference:
        table = read_table(args.reference)
        early = number(table, "reference_early", args.reference)
        late = number(table, "reference_late", args.reference)

    # A budget against the reference pin counts from that pin's clock arrival, which the timer takes late
    # in setup checks and early in hold checks, at inputs and outputs alike.
    body = []
    replaced = 0
    for line in lines:
        if line.startswith("#"):
            continue
        found = REFERENCE.search(line)
        if found:
            match = PORT_DELAY.match(line)
            if early is None or not match:
                fail(f"{args.written}: a reference pin with no arrival to replace it: {line}")
            command, value, rest = match.group(1), float(match.group(2)), REFERENCE.sub("", match.group(3))
            sign = 1.0 if command == "set_input_delay" else -1.0
            if " -max " in f" {rest} ":
                shift = sign * late
            elif " -min " in f" {rest} ":
                shift = sign * early
            else:
                fail(f"{args.written}: neither -max nor -min: {line}")
            line = f"{command} {value + shift:.6f} {rest}"
            replaced += 1
        body.append(line)
    if args.reference and not replaced:
        fail(f"{args.written}: no port budget has a reference pin")

    head = [f"# {args.title}, written by make handoff from the constraints as read for the sign-off's layout",
            f"# the reason of each exception stands in constraints/{args.title.split(',')[0]}.sdc"]
    if args.reference:
        head.append(f"# port budgets count from the clock arrival at {table['reference_pin']}: "
                    f"{early:.6f} ns early and {late:.6f} ns late")
    with open(args.out, "w") as handle:
        handle.write("\n".join(head + body) + "\n")
    check_text(args.out)
    print(f"handoff sdc: {args.out}, {replaced} port budgets with the reference written as numbers")


def check_text(path):
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            for pattern in FORBIDDEN:
                if pattern.search(line):
                    fail(f"{path}:{count}: '{pattern.pattern}' needs more than an SDC reader: {line.rstrip()}")


# The copy, timed alone, must give the project constraints' worst slacks; the lane's reference pin may be a
# neighbour of the sign-off's in the project session, a few picoseconds apart.
def compare(args):
    check_text(args.copy)
    project = read_table(args.project)
    copy = read_table(args.copied)
    keys = [f"{group}_{delay}" for delay in ("max", "min") for group in ("all", "inputs", "outputs")]
    worst = 0.0
    for key in keys:
        if key not in project or key not in copy:
            fail(f"no {key} in {args.project} or {args.copied}")
        if (project[key] == "none") != (copy[key] == "none"):
            fail(f"{key}: {project[key]} with the project constraints, {copy[key]} with the copy")
        if project[key] == "none":
            continue
        difference = abs(number(project, key, args.project) - number(copy, key, args.copied))
        worst = max(worst, difference)
        if difference > args.tolerance:
            fail(f"{args.copy}: {key} slack {copy[key]} ns, {project[key]} ns with the project constraints")
    if args.signoff_reference is not None:
        mean = (number(project, "reference_early", args.project) + number(project, "reference_late", args.project)) / 2
        if abs(mean - args.signoff_reference) > args.tolerance:
            fail(f"reference arrival {mean:.6f} ns, the sign-off resolved {args.signoff_reference:.6f} ns")
    print(f"handoff sdc: {args.copy} agrees within {worst:.6f} ns")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("written", help="constraints as read, from the project session")
    write.add_argument("out")
    write.add_argument("--title", required=True)
    write.add_argument("--reference", help="session table with the reference pin's arrivals")
    check = commands.add_parser("check")
    check.add_argument("copy")
    check.add_argument("project", help="slack table of the project session")
    check.add_argument("copied", help="slack table of the copy's session")
    check.add_argument("--tolerance", type=float, default=0.005)
    check.add_argument("--signoff-reference", type=float)
    args = parser.parse_args()
    if args.command == "write":
        write_copy(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
