import argparse
import fnmatch
import pathlib
import re
import sys

CHECK = "flat_timing"
ROLES = ("top", "decoder", "flat")
# Every message while the parasitics or the constraints are read is a problem, except the timer's notes on missing
# parasitics among the constraints' messages, which the annotation counts judge instead.
PARASITIC_MESSAGES = ("STA-3192", "STA-3366")
# Outside test, the AND gates of the top's scan ports hold the tiles' scan_in pins at 0, which the timer notes as
# tied pins of a timing model. Only that note, naming only those pins, is expected.
TIED_SCAN_PINS = re.compile(r"STA-3793\] tied pins .*: (.*)\.$")
TILE_SCAN_PIN = re.compile(r"^g_row_decoder\\\[\d+\\\]\.u_row_decoder/scan_in\[\d+\]$")


def expected_note(line):
    found = TIED_SCAN_PINS.search(line)
    return bool(found) and all(TILE_SCAN_PIN.match(pin) for pin in found.group(1).split(", "))


class Session:
    def __init__(self, folder):
        self.name = folder.name
        self.problems = []
        self.records = []
        self.findings = {}
        status = folder / "status"
        results = folder / "results.txt"
        if not status.exists():
            self.problems.append(f"{self.name}: the session did not run")
            return
        if results.exists():
            self.records = [line.split("\t") for line in results.read_text().splitlines()]
        if status.read_text().strip() != "0" or ["complete"] not in self.records:
            self.problems.append(f"{self.name}: the session stopped with status {status.read_text().strip()}, "
                                 f"see {folder / 'log.txt'}")
            return
        self.read_messages(folder / "log.txt")
        self.read_setup_check(folder / "check_setup.txt")
        for record in self.values("box"):
            self.problems.append(f"{self.name}: {record[0]} ({record[1]}) has no timing view")

    @property
    def complete(self):
        return ["complete"] in self.records

    def read_messages(self, log):
        section = None
        messages = {}
        for line in log.read_text(errors="replace").splitlines():
            heading = re.match(r"^FLAT_TIMING (\w+) (BEGIN|END)$", line)
            if heading:
                section = heading.group(1).lower() if heading.group(2) == "BEGIN" else None
            elif section and re.search(r"warning|error", line, re.IGNORECASE) and not expected_note(line):
                if section == "parasitics" or not any(message in line for message in PARASITIC_MESSAGES):
                    messages.setdefault(section, []).append(line.strip())
        for section, lines in messages.items():
            self.problems.append(f"{self.name}: {len(lines)} messages while the {section} were read, first: {lines[0]}")

    def read_setup_check(self, report):
        kind = None
        for line in report.read_text().splitlines():
            heading = re.match(r"^Warning: There (?:is|are) \d+ (.*?)\.?$", line)
            if heading:
                kind = heading.group(1)
                self.findings[kind] = set()
            elif kind and re.match(r"^\s+\S", line):
                self.findings[kind].add(line.strip())
            elif line.strip():
                self.problems.append(f"{self.name}: check_setup line not understood: {line.strip()}")

    def values(self, key):
        return [record[1:] for record in self.records if record[0] == key]

    def slack(self, check, key="slack"):
        for record in self.values(key):
            if record[0] == check:
                return record[1:]
        return None

    def worst_boundary(self, direction, check):
        return lowest(record[3:] for record in self.values("boundary") if [record[0], record[2]] == [direction, check])

    def worst_inside(self, check):
        return lowest(record[2:] for record in self.values("inside") if record[1] == check)


def lowest(entries):
    # An entry is slack, startpoint and endpoint; a search that found no path gives an empty one.
    entries = [entry for entry in entries if entry]
    return min(entries, key=lambda entry: float(entry[0])) if entries else None


def slack_text(entry):
    return "-" if entry is None else f"{float(entry[0]):+.2f}"


def within(name, instances):
    for instance in instances:
        if name.startswith(instance + "/"):
            return instance, name[len(instance) + 1:]
    return None, name


def compare_with_levels(run, flat, top, decoder):
    problems = []
    instances = sorted({record[1] for record in flat.values("boundary")})
    inherited = {record[0] for record in flat.values("inherited")}
    for kind, items in flat.findings.items():
        extra = []
        for item in sorted(items):
            instance, name = within(item, instances)
            alone = decoder if instance else top
            if name not in alone.findings.get(kind, set()) and not (kind.startswith("unconstrained") and item in inherited):
                extra.append(item)
        if extra:
            problems.append(f"flat_{run}: {len(extra)} {kind} that neither level has alone, first {extra[0]}")
    for kind in ("unannotated", "partially_unannotated"):
        alone_top = {record[0] for record in top.values(kind)}
        alone_decoder = {record[0] for record in decoder.values(kind)}
        extra = []
        for record in flat.values(kind):
            instance, name = within(record[0], instances)
            if name not in (alone_decoder if instance else alone_top):
                extra.append(record[0])
        if extra:
            problems.append(f"flat_{run}: {len(extra)} {kind.replace('_', ' ')} drivers that neither level has "
                            f"alone, first {extra[0]}")
    return problems


def read_pending(path, failing):
    waived = {}
    problems = []
    lines = path.read_text().splitlines() if path.exists() else []
    for line in lines:
        fields = line.split(None, 1)
        if not fields or line.startswith("#"):
            continue
        key = fields[0]
        if key != CHECK and not key.startswith(CHECK + "/"):
            continue
        pattern = key[len(CHECK) + 1:] or "*"
        matched = [item for item in failing if fnmatch.fnmatchcase(item, pattern)]
        if not matched:
            problems.append(f"pending row {key} lists nothing that fails")
        for item in matched:
            waived[item] = key
    return waived, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=pathlib.Path, required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--row-decoders", type=int, required=True)
    parser.add_argument("--pending", type=pathlib.Path, required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--spef", nargs="*", default=[])
    arguments = parser.parse_args()

    problems = []
    failing = {}
    worst = {}
    table = []
    boundary_table = []
    inside_table = []

    for run in arguments.runs:
        mode, corner = run.split("_")
        sessions = {role: Session(arguments.dir / f"{role}_{run}") for role in ROLES}
        for session in sessions.values():
            problems.extend(session.problems)
        if not all(session.complete for session in sessions.values()):
            table.append(f"{mode:6} {corner:6}  not timed: a session stopped")
            continue
        flat, top, decoder = (sessions[role] for role in ("flat", "top", "decoder"))

        # INSTANCES AND PARASITICS
        for session in (flat, top):
            count = int(session.values("decoders")[0][0])
            if count != arguments.row_decoders:
                problems.append(f"{session.name}: {count} row decoders, ROW_DECODERS is {arguments.row_decoders}")
        read = flat.values("spef")
        if not read:
            problems.append(f"flat_{run}: no parasitics read")
        elif sorted(record[1] for record in read) != sorted(["top"] + [record[1] for record in flat.values("boundary")
                                                                        if record[0] == "into" and record[2] == "setup"]):
            problems.append(f"flat_{run}: parasitics read for {', '.join(record[1] for record in read)} only")
        problems.extend(compare_with_levels(run, flat, top, decoder))

        # SLACK
        # Paths from and to the top's ports are judged in the top's own session, against the top's mean arrival.
        setup, hold = (flat.slack(check) + ["-", "-", "-"] for check in ("setup", "hold"))
        port_setup, port_hold = ((top.slack(check, "ports") or ["0", "0"]) + ["-", "-", "-"] for check in ("setup", "hold"))
        for check, entry, prefix in (("setup", setup, ""), ("hold", hold, ""), ("setup", port_setup, "ports/"),
                                     ("hold", port_hold, "ports/")):
            item = f"{prefix}{check}/{mode}/{corner}"
            worst[item] = float(entry[0])
            if float(entry[0]) < 0:
                failing[item] = f"{float(entry[0]):+.2f} ps, TNS {float(entry[1]):.2f} ps, {entry[3]} -> {entry[4]}"
        table.append(f"{mode:6} {corner:6} {float(setup[0]):+9.2f} {float(setup[1]):10.2f} {float(hold[0]):+9.2f} "
                     f"{float(hold[1]):10.2f} {float(flat.values('mean_arrival')[0][0]):9.1f} "
                     f"{float(top.values('mean_arrival')[0][0]):9.1f}")
        table.append(f"{'':14} setup  {setup[3]} -> {setup[4]}")
        table.append(f"{'':14} hold   {hold[3]} -> {hold[4]}")
        table.append(f"{'':14} ports, top alone: setup {float(port_setup[0]):+.2f}, hold {float(port_hold[0]):+.2f}")

        # TILE BOUNDARY AND INSIDE THE ROW DECODER
        cells = [f"{slack_text(flat.worst_boundary(direction, check)):>8} "
                 f"{slack_text(top.worst_boundary(direction, check)):>8}"
                 for direction in ("into", "out_of") for check in ("setup", "hold")]
        boundary_table.append(f"{mode:6} {corner:6} " + "  ".join(cells))
        cells = []
        for check in ("setup", "hold"):
            joined, alone = flat.worst_inside(check), decoder.worst_inside(check)
            difference = [float(joined[0]) - float(alone[0])] if joined and alone else None
            cells.append(f"{slack_text(joined):>8} {slack_text(alone):>8} {slack_text(difference):>7}")
        inside_table.append(f"{mode:6} {corner:6} " + "  ".join(cells))

    waived, pending_problems = read_pending(arguments.pending, failing)
    problems.extend(pending_problems)
    problems.extend(f"{item}: {figure}" for item, figure in failing.items() if item not in waived)
    if not arguments.spef:
        problems.append("no parasitics given: the figures are those of netlists without wires")

    # SUMMARY
    lines = [
        f"Netlists: {' '.join(arguments.netlists)}",
        f"Parasitics: {' '.join(arguments.spef) if arguments.spef else 'none'}",
        f"Row decoders: {arguments.row_decoders}. Slack and arrival in ps.",
        "",
        "mode   corner setup WNS  setup TNS  hold WNS   hold TNS  clk mean, flat   top alone",
        *table,
        "",
        "Tile boundary, worst instance: flat, then the top alone against the row decoder's timing view",
        "mode   corner    into setup         into hold        out setup          out hold",
        *boundary_table,
        "",
        "Inside the row decoder, register to register: flat (worst instance), the row decoder alone, difference",
        "mode   corner         setup                      hold",
        *inside_table,
        "",
        *(f"pending ({key}): {item} {failing[item]}" for item, key in sorted(waived.items())),
        *(f"problem: {problem}" for problem in problems),
    ]
    if problems:
        verdict = f"{CHECK} FAIL: {len(problems)} problem{'s' if len(problems) > 1 else ''}, first: {problems[0]}"
    else:
        setup = min((value, item) for item, value in worst.items() if item.startswith("setup"))
        hold = min((value, item) for item, value in worst.items() if item.startswith("hold"))
        verdict = (f"{CHECK} PASS: worst setup {setup[0]:+.2f} ps ({setup[1]}), worst hold {hold[0]:+.2f} ps "
                   f"({hold[1]}) in {len(arguments.runs)} runs" + (f", {len(waived)} pending" if waived else ""))
    lines.append(verdict)
    (arguments.dir / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
