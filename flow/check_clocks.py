import re
import sys

# CLOCK TREE TARGETS
# Register skew within 5% of the core period at every corner and mode, so
# that registers at the ports stay near their mean arrival. Clock pin slew
# within ASAP7's 60 ps at the typical corner. Each macro leads the
# registers' mean at SS by the figure that the tree stage aimed for it from
# its paths (reports/macro_lead.txt), within the tree's tolerance and the
# drift that routing adds.
CORE_PERIOD = 1176.0
SKEW_LIMIT = 0.05 * CORE_PERIOD
SLEW_LIMIT = 60.0
LEAD_TOLERANCE = 15.0

HEADER = re.compile(r"^(\w+) (\w+) (SS|TT|FF): clock latency in ps, late rising edge$")
GROUP = re.compile(r"^(\w+)\s+(free|gated|all)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)$")
MACRO = re.compile(r"^(\S+)\s+([-\d.]+) ps, lead\s+([-\d.]+) ps$")
SLEW = re.compile(r"^Worst clock pin slew ([-\d.]+) ps at (\S+)$")
MACRO_HEADER = re.compile(r"^Macro clocks against the core_clk registers' mean of [-\d.]+ ps$")
UNCLOCKED = re.compile(r"^Clock pins without an arrival (\d+)(.*)$")
COLUMNS = re.compile(r"^clock\s+group\s+pins\s+min\s+mean\s+max\s+skew$")

failures = 0


def verdict(ok, text):
    global failures
    print(("PASS " if ok else "FAIL ") + text)
    if not ok:
        failures += 1


def read_report(path):
    report = {"groups": {}, "macros": [], "slew": None, "unclocked": None}
    with open(path) as file:
        lines = [line.strip() for line in file if line.strip()]
    match = HEADER.match(lines[0]) if lines else None
    if not match:
        raise ValueError(f"{path}: no header line")
    report["mode"] = match.group(2)
    report["corner"] = match.group(3)
    for line in lines[1:]:
        if COLUMNS.match(line) or MACRO_HEADER.match(line):
            continue
        match = GROUP.match(line)
        if match:
            report["groups"][(match.group(1), match.group(2))] = {
                "pins": int(match.group(3)), "min": float(match.group(4)), "mean": float(match.group(5)),
                "max": float(match.group(6)), "skew": float(match.group(7))}
            continue
        match = MACRO.match(line)
        if match:
            report["macros"].append((match.group(1), float(match.group(2)), float(match.group(3))))
            continue
        match = UNCLOCKED.match(line)
        if match:
            report["unclocked"] = (int(match.group(1)), match.group(2).strip())
            continue
        match = SLEW.match(line)
        if match:
            report["slew"] = (float(match.group(1)), match.group(2))
            continue
        raise ValueError(f"{path}: unparsed line: {line}")
    if ("core_clk", "all") not in report["groups"] or report["slew"] is None or not report["macros"] \
            or report["unclocked"] is None:
        raise ValueError(f"{path}: core_clk summary, macro clocks, slew or arrival line missing")
    return report


def read_aims(path):
    aims = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            aims[fields[0]] = float(fields[1])
    if len(aims) != 9:
        raise ValueError(f"{path}: {len(aims)} macros, expected 9")
    return aims


def main(arguments):
    aims = None
    paths = []
    for argument in arguments:
        if argument.endswith("macro_lead.txt"):
            try:
                aims = read_aims(argument)
            except (OSError, ValueError) as error:
                verdict(False, str(error))
        else:
            paths.append(argument)
    if not paths or aims is None:
        print("FAIL no clock reports or no aimed macro leads given")
        return 1
    corners = set()
    for path in paths:
        try:
            report = read_report(path)
        except (OSError, ValueError) as error:
            verdict(False, str(error))
            continue
        mode, corner = report["mode"], report["corner"]
        corners.add(corner)
        core = report["groups"][("core_clk", "all")]
        print(f"     {mode} {corner}: core_clk insertion {core['min']:.1f} to {core['max']:.1f} ps, mean {core['mean']:.1f} ps")
        verdict(core["skew"] <= SKEW_LIMIT,
                f"{mode} {corner}: core_clk register skew {core['skew']:.1f} ps (at most {SKEW_LIMIT:.1f})")
        unclocked, names = report["unclocked"]
        verdict(unclocked == 0, f"{mode} {corner}: {unclocked} clock pins without an arrival {names}".rstrip())
        slew, pin = report["slew"]
        if corner == "TT":
            verdict(slew <= SLEW_LIMIT, f"{mode} {corner}: worst clock pin slew {slew:.1f} ps at {pin} (at most {SLEW_LIMIT:.0f})")
        else:
            print(f"     {mode} {corner}: worst clock pin slew {slew:.1f} ps at {pin}")
        if corner == "SS":
            for name, _, lead in report["macros"]:
                aim = aims.get(name)
                if aim is None:
                    verdict(False, f"{mode} {corner}: {name} has no aimed lead")
                    continue
                verdict(abs(lead - aim) <= LEAD_TOLERANCE,
                        f"{mode} {corner}: {name} leads by {lead:.1f} ps (aimed {aim:.1f}, within {LEAD_TOLERANCE:.0f})")
    verdict(corners == {"SS", "TT", "FF"}, f"reports at SS, TT and FF (found {', '.join(sorted(corners)) or 'none'})")
    print("CLOCK CHECK PASSED" if failures == 0 else f"CLOCK CHECK FAILED ({failures})")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
