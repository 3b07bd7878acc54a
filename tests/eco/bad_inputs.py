# ----------------------------------------------------------------------------
# bad_inputs.py
# Damaged copies of the ECO's inputs and results
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def entry_span(lines, name, first=0):
    # Index of a net's first line and one past its last, in any section
    for index in range(first, len(lines)):
        if lines[index].startswith(f"    - {name} "):
            end = index + 1
            while end < len(lines) and not lines[end].startswith("    - ") and not lines[end].startswith("END "):
                end += 1
            return index, end
    sys.exit(f"bad_inputs: no net {name}")


def nets_first(lines):
    return next(index for index, line in enumerate(lines) if line.startswith("NETS "))


def add_statement(lines, name, statement, special):
    # A routing statement appended to a net: special RECT or regular NEW
    first = 0 if special else nets_first(lines)
    start, end = entry_span(lines, name, first)
    last = end - 1
    if special:
        lines.insert(start + 1, f"      {statement}\n")
    else:
        lines[last] = lines[last].rstrip().rstrip(";").rstrip() + "\n"
        lines.insert(last + 1, f"      NEW {statement} ;\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["block", "shift", "move", "drop-via", "patch", "antenna-lef", "netlist-pin"])
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--net")
    parser.add_argument("--inst")
    parser.add_argument("--pin")
    parser.add_argument("--onto")
    parser.add_argument("--statement")
    parser.add_argument("--by", type=int, default=480)
    args = parser.parse_args()

    with open(args.source) as source:
        text = source.read()

    if args.kind == "antenna-lef":
        # Every antenna ratio a hundredth of the kit's
        def scale(match):
            body = match.group(2)
            if body.strip().startswith("PWL"):
                body = re.sub(r"\(\s*([\d.]+)\s+([\d.]+)\s*\)",
                              lambda point: f"( {point.group(1)} {float(point.group(2)) / 100:g} )", body)
            else:
                body = f" {float(body) / 100:g} "
            return f"{match.group(1)}{body};"
        text, count = re.subn(r"(ANTENNA(?:CUM)?(?:DIFF)?AREARATIO)([^;]*);", scale, text)
        if not count:
            sys.exit("bad_inputs: no antenna ratio in the LEF")
        with open(args.out, "w") as out:
            out.write(text)
        return

    if args.kind == "netlist-pin":
        # One pin of an instance joined to another net
        pattern = re.compile(r"(" + re.escape(args.inst) + r"\s*\(.*?\." + args.pin + r"\()([^)]*)(\))", re.S)
        text, count = pattern.subn(lambda match: match.group(1) + args.net + match.group(3), text, count=1)
        if not count:
            sys.exit(f"bad_inputs: no pin {args.inst}/{args.pin}")
        with open(args.out, "w") as out:
            out.write(text)
        return

    lines = text.splitlines(keepends=True)
    if args.kind == "block":
        add_statement(lines, args.net, args.statement, special=True)
    elif args.kind == "patch":
        add_statement(lines, args.net, args.statement, special=False)
    elif args.kind == "shift":
        # The first coordinate of a net's routing moved along x
        start, end = entry_span(lines, args.net, nets_first(lines))
        for index in range(start, end):
            if "ROUTED" in lines[index]:
                lines[index] = re.sub(r"\( (-?\d+) ", lambda match: f"( {int(match.group(1)) + args.by} ",
                                      lines[index], count=1)
                break
        else:
            sys.exit(f"bad_inputs: {args.net} has no routing")
    elif args.kind == "move":
        # A component moved along x, or onto another one's place
        place = None
        if args.onto:
            found = [line for line in lines if line.startswith(f"    - {args.onto} ")]
            if not found:
                sys.exit(f"bad_inputs: no component {args.onto}")
            place = re.search(r"\+ (?:PLACED|FIXED) (\( -?\d+ -?\d+ \) \S+)", found[0]).group(1)
        for index, line in enumerate(lines):
            if line.startswith(f"    - {args.inst} "):
                if place:
                    lines[index] = re.sub(r"\( -?\d+ -?\d+ \) \S+", place, line, count=1)
                else:
                    lines[index] = re.sub(r"\( (-?\d+) ", lambda match: f"( {int(match.group(1)) + args.by} ",
                                          line, count=1)
                break
        else:
            sys.exit(f"bad_inputs: no component {args.inst}")
    elif args.kind == "drop-via":
        # The last via of a net's routing left out
        start, end = entry_span(lines, args.net, nets_first(lines))
        for index in range(end - 1, start, -1):
            if re.search(r"\) Via\w+", lines[index]):
                last = lines[index].rstrip().endswith(";")
                del lines[index]
                if last:
                    lines[index - 1] = lines[index - 1].rstrip() + " ;\n"
                break
        else:
            sys.exit(f"bad_inputs: {args.net} has no via")

    with open(args.out, "w") as out:
        out.writelines(lines)


if __name__ == "__main__":
    main()
