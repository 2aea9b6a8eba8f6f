import argparse
import re
import sys
import textwrap

INTERNAL_QUERIES = ("get_pins", "get_cells", "get_nets", "get_lib_cells", "all_registers")


def read_clocks(path):
    clocks = {}
    place = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock":
                clocks[fields[1]] = {"pin": fields[2], "late": float(fields[3]), "early": float(fields[4])}
            elif fields[0] in ("corner", "mode"):
                place[fields[0]] = fields[1]
    if not clocks or len(place) != 2:
        sys.exit(f"views_sdc: {path} names no corner, mode or clock reference")
    return f"{place['corner']} in {place['mode']}", clocks


def balance(text):
    depth = 0
    for character in text:
        if character in "{[":
            depth += 1
        elif character in "}]":
            depth -= 1
    return depth


def statements(text):
    """Split Tcl text into (comment lines, command) pairs, joining lines until braces and brackets close."""
    result = []
    comments = []
    command = []
    for line in text.splitlines():
        if not command:
            stripped = line.strip()
            if not stripped:
                result.append((comments, None))
                comments = []
                continue
            if stripped.startswith("#"):
                comments.append(stripped)
                continue
        command.append(line)
        if balance("\n".join(command)) == 0:
            result.append((comments, "\n".join(command).strip()))
            comments = []
            command = []
    if command:
        sys.exit("views_sdc: unbalanced braces at the end of the SDC")
    if comments:
        result.append((comments, None))
    return result


def braced(text, start):
    """The contents of the braced word starting at text[start], and the index after it."""
    if text[start] != "{":
        raise ValueError(f"expected a braced word at: {text[start:start + 40]!r}")
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    raise ValueError("unclosed brace")


def branch_taken(command):
    """The body that sign-off's reading of an if statement runs: the tree is built and the mode is sign-off's."""
    position = len("if")
    while command[position].isspace():
        position += 1
    condition, position = braced(command, position)
    while command[position].isspace():
        position += 1
    body, position = braced(command, position)
    rest = command[position:].strip()
    if rest and not rest.startswith("else"):
        raise ValueError(f"cannot read the if statement: {command[:60]!r}")
    if "clock_tree_built" in condition or "SIGNOFF_MODE" in condition:
        return textwrap.dedent(body).strip("\n")
    raise ValueError(f"no rule for the condition {condition!r}")


class Writer:
    def __init__(self, late, early, ports_only):
        self.late = late
        self.early = early
        self.ports_only = ports_only
        self.references = {}
        self.internal = set()
        self.lines = []

    def delay(self, command):
        match = re.match(r"(set_(input|output)_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(-?[\d.]+)\s+(.*)$", command,
                         re.S)
        if not match:
            raise ValueError(f"cannot read the delay: {command[:80]!r}")
        name, direction, variable, side, budget, objects = match.groups()
        clock = self.references[variable]
        arrival = (self.late if side == "max" else self.early)[clock]
        value = float(budget) + arrival if direction == "input" else float(budget) - arrival
        return f"{name} -clock {clock} -{side} {value:.2f} {objects}"

    def add(self, comments, command):
        if command is None:
            self.lines.extend(comments)
            self.lines.append("")
            return
        words = command.split()
        if words[0] == "source":
            if "sdc.tcl" not in words[-1] or not words[-1].startswith("/"):
                raise ValueError(f"cannot stand alone with {command!r}")
            return
        assignment = re.match(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$", command)
        if assignment:
            self.references[assignment.group(1)] = assignment.group(2)
            return
        if "mean_clock_arrival" in command or "at_mean_arrival" in command:
            raise ValueError(f"no rule for {command!r}")
        if words[0] == "if":
            for inner_comments, inner in statements(branch_taken(command)):
                self.add(comments + inner_comments, inner)
                comments = []
            return
        if self.ports_only:
            variable = re.match(r"set\s+(\w+)\s+\[(\w+)", command)
            if variable and variable.group(2) in INTERNAL_QUERIES:
                self.internal.add(variable.group(1))
                return
            if any(query in command for query in INTERNAL_QUERIES) or \
                    any(f"${name}" in command for name in self.internal):
                return
        if re.match(r"set_(input|output)_delay\s+\{\*\}\$", command):
            command = self.delay(command)
        if "$" in command and "{*}" in command:
            raise ValueError(f"a delay still counts from a variable: {command!r}")
        self.lines.extend(comments)
        self.lines.append(command)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("--max-timing", required=True, help="timing table whose late arrivals go into -max delays")
    parser.add_argument("--min-timing", required=True, help="timing table whose early arrivals go into -min delays")
    parser.add_argument("--ports-only", action="store_true", help="leave out every constraint on inner objects")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    max_corner, max_clocks = read_clocks(arguments.max_timing)
    min_corner, min_clocks = read_clocks(arguments.min_timing)
    late = {clock: values["late"] for clock, values in max_clocks.items()}
    early = {clock: values["early"] for clock, values in min_clocks.items()}
    writer = Writer(late, early, arguments.ports_only)
    with open(arguments.sdc) as source:
        text = source.read()
    try:
        for comments, command in statements(text):
            writer.add(comments, command)
    except (ValueError, KeyError) as error:
        sys.exit(f"views_sdc: {arguments.sdc}: {error}")

    header = [f"# Written by flow/views_sdc.py from {arguments.sdc}. Port delays count from the clock at the block's pin"]
    header.append("# and include the insertion delay to the register that the budgets count from:")
    for clock in sorted(late):
        header.append(f"# {clock} {late[clock]:.2f} ps (late at {max_corner}) in -max delays and {early[clock]:.2f} ps"
                      f" (early at {min_corner}) in -min delays.")
    body = "\n".join(writer.lines)
    body = re.sub(r"\n{3,}", "\n\n", body).strip()
    with open(arguments.out, "w") as out:
        out.write("\n".join(header) + "\n\n" + body + "\n")


if __name__ == "__main__":
    main()
