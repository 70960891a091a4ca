#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing_excerpts.py
# Worst sign-off paths of each mode as reStructuredText
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import textwrap
from pathlib import Path

CHECKS = (("setup", "SS", "setup.rpt"), ("hold", "FF", "hold.rpt"))
COLUMNS = ("Fanout", "Cap", "Slew", "Delay", "Time")
MACRO_CELL = re.compile(r"^fakeram")
CLOCK_GATE_CELL = re.compile(r"^ICG")
LARGEST_STAGES = 4

# Report times are in ns and capacitances in fF.
PS_PER_UNIT = 1000.0

PLAIN_ROWS = {
    "clock source latency", "clock network delay (propagated)", "clock network delay (ideal)",
    "input external delay", "output external delay", "data arrival time", "data required time",
    "clock uncertainty", "clock reconvergence pessimism", "max_delay", "min_delay",
    "library setup time", "library hold time", "library recovery time", "library removal time",
    "clock gating setup time", "clock gating hold time",
}


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Report parser
# ----------------------------------------------------------------------------

class Row:
    def __init__(self, values, edge, text):
        self.values = values
        self.edge = edge
        self.text = text
        self.pin = None
        self.cell = None
        self.kind = text
        match = re.fullmatch(r"clock (\S+) \((rise|fall) edge\)", text)
        if match:
            self.kind = "clock edge"
            self.clock = match.group(1)
        elif text in PLAIN_ROWS:
            pass
        elif re.fullmatch(r"slack \((MET|VIOLATED)\)", text):
            self.kind = "slack"
        elif match := re.fullmatch(r"(\S+) \((in|out)\)", text):
            self.kind = "port"
            self.pin = match.group(1)
        elif match := re.fullmatch(r"(\S+/\S+) \((\S+)\)", text):
            self.kind = "pin"
            self.pin = match.group(1)
            self.cell = match.group(2)
        else:
            raise ValueError(text)

    @property
    def delay(self):
        return self.values.get("Delay")

    @property
    def time(self):
        return self.values.get("Time")

    @property
    def drives(self):
        return "Fanout" in self.values


class TimingPath:
    def __init__(self):
        self.startpoint = None
        self.endpoint = None
        self.start_note = ""
        self.end_note = ""
        self.group = None
        self.kind = None
        self.launch = []
        self.capture = []
        self.slack = None


def column_ends(header):
    ends = {}
    for name in COLUMNS:
        match = re.search(rf"\b{name}\b", header)
        if match:
            ends[match.end()] = name
    description = header.find("Description")
    if not ends or description < 0:
        raise ValueError(header)
    return ends, description


def parse_row(line, ends, description):
    if len(line) <= description or line[description - 1] != " " or line[description] == " ":
        raise ValueError(line)
    edge = line[description - 2] if line[description - 2] in "^v" else None
    values = {}
    for match in re.finditer(r"-?\d+(?:\.\d+)?", line[:description - 2]):
        name = ends.get(match.end())
        if name is None:
            raise ValueError(line)
        values[name] = float(match.group())
    if "Time" not in values:
        raise ValueError(line)
    return Row(values, edge, line[description:].strip())


def parse_report(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    paths = []
    current = None
    section = None
    ends = description = None
    pending = None

    for number, line in enumerate(lines, 1):
        try:
            stripped = line.strip()
            if line.startswith("Startpoint: "):
                if current is not None:
                    raise ValueError("path without slack")
                current = TimingPath()
                pending = "start"
                current.startpoint, current.start_note = split_point(line[len("Startpoint: "):])
                section = None
            elif current is None:
                if stripped:
                    raise ValueError(line)
            elif line.startswith("Endpoint: "):
                pending = "end"
                current.endpoint, current.end_note = split_point(line[len("Endpoint: "):])
            elif pending and re.fullmatch(r"\s+\(.*\)", line):
                if pending == "start":
                    current.start_note = stripped[1:-1]
                else:
                    current.end_note = stripped[1:-1]
            elif line.startswith("Path Group: "):
                current.group = line[len("Path Group: "):].strip()
                pending = None
            elif line.startswith("Path Type: "):
                current.kind = line[len("Path Type: "):].strip()
            elif line.startswith("Fanout") or (line.lstrip().startswith(COLUMNS) and "Description" in line):
                ends, description = column_ends(line)
                section = "launch"
            elif not stripped or set(stripped) == {"-"}:
                pass
            elif section is None:
                raise ValueError(line)
            else:
                row = parse_row(line, ends, description)
                if section == "launch":
                    current.launch.append(row)
                    if row.kind == "data arrival time":
                        section = "capture"
                elif section == "capture":
                    current.capture.append(row)
                    if row.kind == "data required time":
                        section = "summary"
                elif row.kind == "slack":
                    current.slack = row.time
                    check_path(current)
                    paths.append(current)
                    current = None
                    section = None
                elif row.kind not in ("data required time", "data arrival time"):
                    raise ValueError(line)
        except ValueError:
            raise ReportError(f"{path}:{number}: unparsed line: {line.strip()}")

    if current is not None:
        raise ReportError(f"{path}: the last path ends before its slack")
    if not paths:
        raise ReportError(f"{path}: no path found")
    return paths


def split_point(text):
    match = re.fullmatch(r"(\S+)(?:\s+\((.*)\))?\s*", text)
    if not match:
        raise ValueError(text)
    return match.group(1), match.group(2) or ""


def check_path(path):
    if not (path.startpoint and path.endpoint and path.group and path.kind in ("max", "min")):
        raise ValueError("path header incomplete")
    if not path.launch or path.launch[-1].kind != "data arrival time":
        raise ValueError("no data arrival time")
    if not path.capture or path.capture[-1].kind != "data required time":
        raise ValueError("no data required time")


# ----------------------------------------------------------------------------
# Path analysis
# ----------------------------------------------------------------------------

def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def clock_latency(rows, end_index):
    """Latency from the clock edge to the last clock pin before end_index."""
    edge = next((row for row in rows[:end_index] if row.kind == "clock edge"), None)
    pins = [row for row in rows[:end_index] if row.kind in ("pin", "port")]
    if edge is None or not pins:
        return None, edge
    return pins[-1].time - edge.time, edge


def analyse(path):
    facts = {}
    launch = path.launch
    if path.start_note.startswith("input port") or path.start_note == "":
        start = next((index for index, row in enumerate(launch) if row.kind == "input external delay"), None)
        if start is None:
            raise ReportError(f"path from {path.startpoint} has no input external delay")
        facts["input_budget"] = launch[start].delay
        data_begin = launch[start].time
        data_rows = launch[start + 1:-1]
    else:
        start = next((index for index, row in enumerate(launch)
                      if row.kind == "pin" and instance_of(row.pin) == path.startpoint), None)
        if start is None:
            raise ReportError(f"path from {path.startpoint} never reaches it")
        data_begin = launch[start].time
        data_rows = launch[start + 1:-1]
        start += 1
    facts["launch_latency"], launch_edge = clock_latency(launch, start)
    facts["launch_gates"] = gates(launch[:start])
    facts["launch_clock"] = launch_edge.clock if launch_edge else None

    capture = path.capture
    checks = [index for index, row in enumerate(capture) if row.kind not in ("pin", "port", "clock edge",
                                                                             "clock source latency")]
    first_check = checks[0] if checks else len(capture)
    facts["capture_latency"], capture_edge = clock_latency(capture, first_check)
    facts["capture_gates"] = gates(capture[:first_check])
    facts["capture_clock"] = capture_edge.clock if capture_edge else None
    facts["capture_edge"] = capture_edge.time if capture_edge else None
    for row in capture[first_check:]:
        facts.setdefault(row.kind, row.delay)

    facts["arrival"] = launch[-1].time
    facts["data_delay"] = launch[-1].time - data_begin
    stages = [row for row in data_rows if row.kind in ("pin", "port") and row.delay is not None]
    facts["cells"] = sum(1 for row in stages if row.drives and row.cell)
    facts["largest"] = sorted(stages, key=lambda row: row.delay, reverse=True)[:LARGEST_STAGES]
    facts["input_pins"] = any(row.kind == "pin" and not row.drives and index + 1 < len(data_rows)
                              for index, row in enumerate(data_rows))
    facts["macros"] = sorted({instance_of(row.pin) for row in launch + capture
                              if row.kind == "pin" and MACRO_CELL.match(row.cell)})
    endpoint_rows = [row for row in data_rows if row.kind == "pin" and instance_of(row.pin) == path.endpoint]
    facts["gating_check"] = any(CLOCK_GATE_CELL.match(row.cell) for row in endpoint_rows)
    if facts["launch_latency"] is not None and facts["capture_latency"] is not None:
        facts["skew"] = facts["capture_latency"] - facts["launch_latency"]
    return facts


def gates(rows):
    return sorted({instance_of(row.pin) for row in rows if row.kind == "pin" and CLOCK_GATE_CELL.match(row.cell)})


# ----------------------------------------------------------------------------
# Excerpt
# ----------------------------------------------------------------------------

def ps(value, sign=False, unit=" ps"):
    if value is None:
        return "-"
    return f"{value * PS_PER_UNIT:{'+' if sign else ''}.1f}{unit}"


def literal(name):
    return f"``{name}``"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def describe_point(name, note):
    clock = re.search(r"clocked by (\S+)\)?$", note)
    kind = "port" if "port" in note else "register" if "flip-flop" in note or "latch" in note else "pin"
    text = f"{literal(name)}, {kind}"
    if clock:
        text += f" on {clock.group(1).rstrip(')')}"
    return text


def gate_text(facts):
    launch, capture = facts["launch_gates"], facts["capture_gates"]
    parts = []
    if launch and launch == capture:
        parts.append(f"{', '.join(literal(gate) for gate in launch)} on both clock paths")
    else:
        if launch:
            parts.append(f"{', '.join(literal(gate) for gate in launch)} on the launch clock")
        if capture:
            parts.append(f"{', '.join(literal(gate) for gate in capture)} on the capture clock")
    if facts["gating_check"]:
        parts.append("the endpoint is a clock gate's enable")
    return "; ".join(parts) or "none"


def excerpt(path, mode, check, corner, facts):
    lines = [f".. rubric:: {mode}, {check} at {corner}", ""]
    check_time = facts.get(f"library {check} time", facts.get(f"clock gating {check} time"))
    uncertainty = facts.get("clock uncertainty")
    cells = facts["cells"]
    edge = "-"
    if facts["capture_edge"] is not None:
        edge = f"{ps(facts['capture_edge'])} on {facts['capture_clock']}"
    budget = []
    if "input_budget" in facts:
        budget.append(f"input delay {ps(facts['input_budget'])}")
    if "output external delay" in facts:
        budget.append(f"output delay {ps(abs(facts['output external delay']))}")
    if "max_delay" in facts or "min_delay" in facts:
        budget.append(f"path delay bound {ps(facts.get('max_delay', facts.get('min_delay')))}")
    rows = [
        ("Slack", f"{ps(path.slack, True)} in group {path.group}"),
        ("Startpoint", describe_point(path.startpoint, path.start_note)),
        ("Endpoint", describe_point(path.endpoint, path.end_note)),
        ("Capture edge", edge),
        ("Data path", f"{ps(facts['data_delay'])} in {cells} cell{'' if cells == 1 else 's'}"),
        ("Launch clock latency", ps(facts["launch_latency"])),
        ("Capture clock latency", ps(facts["capture_latency"])),
        ("Skew, capture less launch", ps(facts.get("skew"), True)),
        ("Reconvergence pessimism", ps(facts.get("clock reconvergence pessimism"), True)),
        ("Uncertainty", ps(None if uncertainty is None else abs(uncertainty))),
        (f"{check.capitalize()} time", ps(None if check_time is None else abs(check_time))),
        ("Port budget", ", ".join(budget) or "none"),
        ("Macro", ", ".join(literal(macro) for macro in facts["macros"]) or "none"),
        ("Clock gates", gate_text(facts)),
    ]
    lines += table(("Fact", "Value"), rows)
    lines.append("")

    stage_word = "Cell" if facts["input_pins"] else "Stage"
    stage_rows = [(literal(row.pin), row.cell or "port", ps(row.delay, unit=""),
                   f"{int(row.values['Fanout'])}" if "Fanout" in row.values else "-",
                   f"{row.values['Cap']:.1f}" if "Cap" in row.values else "-") for row in facts["largest"]]
    lines.append("The largest stages of the data path, in ps and fF:")
    lines.append("")
    lines += table(("Pin", "Cell", stage_word, "Fanout", "Load"), stage_rows)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Excerpt the worst paths of the sign-off timing reports")
    parser.add_argument("reports", type=Path, help="timing folder of a sign-off run, MODE/CORNER/ below it")
    parser.add_argument("--modes", nargs="+", default=["func", "iso", "shift"])
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    summary = []
    sections = []
    try:
        for check, corner, report in CHECKS:
            for mode in arguments.modes:
                folder = arguments.reports / mode / corner
                if not folder.is_dir():
                    raise ReportError(f"{folder}: no reports of mode {mode} at {corner}")
                paths = parse_report(folder / report)
                kind = "max" if check == "setup" else "min"
                if any(path.kind != kind for path in paths):
                    raise ReportError(f"{folder / report}: holds paths other than {kind} paths")
                worst = min(paths, key=lambda path: path.slack)
                groups = {}
                for path in paths:
                    groups[path.group] = min(groups.get(path.group, path.slack), path.slack)
                facts = analyse(worst)
                summary.append((mode, check, corner, ps(worst.slack, True, ""), worst.group,
                                ", ".join(f"{group} {ps(slack, True, '')}" for group, slack in
                                          sorted(groups.items(), key=lambda item: item[1]))))
                sections += excerpt(worst, mode, check, corner, facts)
    except ReportError as error:
        print(f"timing_excerpts: {error}", file=sys.stderr)
        return 1

    lines = textwrap.wrap(
        "The worst setup path of each mode at SS and the worst hold path at FF are taken from the "
        f"sign-off timing reports in ``{arguments.reports}``, as listed below. Times are in ps. A group's "
        "WNS is the least slack among the paths that the report lists for it.", 88)
    lines.append("")
    lines += table(("Mode", "Check", "Corner", "Slack", "Group", "WNS of each group"), summary)
    lines.append("")
    lines += textwrap.wrap(
        "A stage delay counts the wire into a cell together with the cell, as the reports give "
        "them, unless the column is headed Cell. Latencies run from the clock edge to the clock "
        "pin of the register, or of the reference pin of a port budget.", 88)
    lines.append("")
    lines += sections
    arguments.output.write_text("\n".join(lines).rstrip() + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
