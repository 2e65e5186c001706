# Partition port budget tables
import argparse
import os
import re
import sys
import textwrap

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
SIDES = ("max", "min")
BEGIN = ".. budget tables begin"
END = ".. budget tables end"
DERIVATION_WIDTH = 31

# func periods, ns
PERIODS = {"core_clk": 8.680, "ring_clk": 50.000}

# Table rows, in order: flat timing group, label, direction, percent, clock, derivation
ROWS = (
    ("window", "``win_*``", "in", 55, "core_clk",
     "about 2.6 mm of north channel from the launch registers to lane 3"),
    ("ifout", "``ifout``", "out", 65, "core_clk", "about 2.7 mm from lane 0 to the DAC registers"),
    ("lane_ctl", "``lane_ctl``", "in", 50, "core_clk", "a 3 mm broadcast in the south channel"),
    ("core_rst_n", "``core_rst_n``", "in", 50, "core_clk", "the same broadcast, recovery"),
    ("ring_rst_n", "``ring_rst_n``", "in", 50, "ring_clk", "the same on ``ring_clk``"),
    ("xchg_in0", "exchange in, slot 0", "in", 21, "core_clk", "A + C = 1.85"),
    ("xchg_in1", "exchange in, slot 1", "in", 48, "core_clk", "A + F + 2C = 4.20"),
    ("xchg_in2", "exchange in, slot 2", "in", 75, "core_clk", "A + 2F + 3C = 6.55"),
    ("xchg_out0", "exchange out, slot 0", "out", 80, "core_clk", "T - A = 6.98"),
    ("xchg_out1", "exchange out, slot 1", "out", 53, "core_clk", "T - (A + F + C) = 4.63"),
    ("xchg_out2", "exchange out, slot 2", "out", 26, "core_clk", "T - (A + 2F + 2C) = 2.28"),
    ("ring_in", "``ring_in_*``", "in", 40, "ring_clk", "40% of the 50 ns ring period"),
    ("ring_out", "``ring_out_*``", "out", 40, "ring_clk", "the same"),
    ("scan_in", "``scan_in``", "in", 40, "core_clk", "the top's scan pins take 20% and its wires the rest"),
    ("scan_out", "``scan_out``", "out", 40, "core_clk", "the top's scan pins take 25% and its wires the rest"),
)
GROUPS = [row[0] for row in ROWS]
LABELS = {row[0]: row[1] for row in ROWS}

# Line formats of flat timing
NUMBER = r"(-?\d+\.\d{3})"
FIGURE_LINE = re.compile(
    r"budget (\S+) +(u_lane\d+) (max|min) budget +" + NUMBER + r" ns flat +" + NUMBER + r" ns margin +"
    + NUMBER + r" ns at ([^\s,]+)(, estimate, no top parasitics)?( BROKEN)?")
KINDS = ("tied by the top", "unloaded in the top", "other clocks or max_delay only", "no timed endpoint",
         "unclocked capture", "no path")
KIND = "(?:" + "|".join(re.escape(kind) for kind in KINDS) + ")"
OTHER_LINE = re.compile(
    r"budget (\S+) +(u_lane\d+) (max|min) budget +" + NUMBER + r" ns (" + KIND + r"(?:, " + KIND
    + r")*)(?:, none expected in (?:func|shift))?")
HEADER_LINE = re.compile(r"flat: (\w+) at (\w+), ")
VERDICT_LINE = re.compile(r"FLAT TIMING (?:PASS|FAIL|TRIAL)\b.*")


class InputError(Exception):
    pass


def report(text):
    print(f"budget tables: {text}", file=sys.stderr)


def read_log(path):
    """Mode, corner and the budget entries of one flat timing log, keyed by group, lane and side"""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read the log {path}: {error.strerror}")

    # name the mode and corner from the header and the verdict
    headers = [match.groups() for match in (HEADER_LINE.match(line) for line in lines) if match]
    if len(headers) != 1 or headers[0][0] not in MODES or headers[0][1] not in CORNERS:
        raise InputError(f"{path} has no single 'flat: MODE at CORNER' header, so it is no flat timing log")
    mode, corner = headers[0]
    verdicts = [line for line in lines if VERDICT_LINE.fullmatch(line)]
    if verdicts != [f"FLAT TIMING PASS ({mode} {corner})"]:
        found = verdicts[-1] if verdicts else "no verdict line"
        raise InputError(f"{path} holds no pass of flat timing in {mode} at {corner} ({found})")

    # parse every budget line
    entries = {}
    errors = []
    for number, line in enumerate(lines, 1):
        if not line.startswith("budget"):
            continue
        figure = FIGURE_LINE.fullmatch(line)
        other = OTHER_LINE.fullmatch(line)
        if figure:
            group, lane, side, budget, flat, margin, port, note, broken = figure.groups()
            if note:
                errors.append(f"{path}:{number}: an estimate without top parasitics: {line}")
                continue
            entry = {"budget": float(budget), "figure": float(flat), "margin": float(margin), "port": port}
            expected = float(budget) - float(flat) if side == "max" else float(flat) - float(budget)
            if abs(expected - entry["margin"]) > 0.0015 or bool(broken) != (entry["margin"] < 0):
                errors.append(f"{path}:{number}: figures that do not add up: {line}")
                continue
        elif other:
            group, lane, side, budget, kinds = other.groups()
            entry = {"budget": float(budget), "figure": None, "kinds": kinds.split(", ")}
        else:
            errors.append(f"{path}:{number}: unparsed budget line: {line}")
            continue
        if group not in GROUPS:
            errors.append(f"{path}:{number}: group {group} has no row in the tables")
            continue
        if lane not in LANES:
            errors.append(f"{path}:{number}: lane {lane} has no column in the tables")
            continue
        if (group, lane, side) in entries:
            errors.append(f"{path}:{number}: a second line for {group} {lane} {side}")
            continue
        entries[group, lane, side] = entry

    # require every group, lane and side
    for group in GROUPS:
        absent = [f"{lane} {side}" for lane in LANES for side in SIDES if (group, lane, side) not in entries]
        if len(absent) == len(LANES) * len(SIDES):
            errors.append(f"{path}: group {group} is missing")
        elif absent:
            errors.append(f"{path}: group {group} is missing at {', '.join(absent)}")
    if errors:
        raise InputError("\n".join(errors))
    report(f"read {path}, {mode} at {corner}, {len(entries)} budget lines")
    return mode, corner, entries


def read_run(paths):
    """The four logs of one run, keyed by mode and corner"""
    if len(paths) == 1:
        if not os.path.isdir(paths[0]):
            raise InputError(f"{paths[0]} is no folder of flat timing logs")
        paths = [os.path.join(paths[0], f"signoff_flat_{mode}_{corner}.log") for mode in MODES for corner in CORNERS]
    if len(paths) != len(MODES) * len(CORNERS):
        raise InputError(f"give one folder or the four flat timing logs of a run, not {len(paths)} paths")
    logs = {}
    errors = []
    for path in paths:
        try:
            mode, corner, entries = read_log(path)
        except InputError as error:
            errors.append(str(error))
            continue
        if (mode, corner) in logs:
            errors.append(f"{path} repeats {mode} at {corner}")
        logs[mode, corner] = entries
    if errors:
        raise InputError("\n".join(errors))

    # compare the budgets of both corners in each mode
    for mode in MODES:
        slow, fast = logs[mode, "slow"], logs[mode, "fast"]
        for key in slow:
            if slow[key]["budget"] != fast[key]["budget"]:
                errors.append(f"{mode} budgets {' '.join(key)} at {slow[key]['budget']:.3f} ns at the slow corner"
                              f" but at {fast[key]['budget']:.3f} ns at the fast corner")

    # hold the func budgets to the fractions of the tables
    func = logs["func", "slow"]
    for group, label, direction, percent, clock, derivation in ROWS:
        expected = round(percent / 100 * PERIODS[clock], 3)
        for lane in LANES:
            budget = func[group, lane, "max"]["budget"]
            if abs(budget - expected) > 0.0005:
                errors.append(f"func budgets {group} {lane} max at {budget:.3f} ns, but the tables give"
                              f" {percent}% of {clock}, {expected:.3f} ns")
            budget = func[group, lane, "min"]["budget"]
            if budget != 0:
                errors.append(f"func budgets {group} {lane} min at {budget:.3f} ns, but the hold table takes 0")
    if errors:
        raise InputError("\n".join(errors))
    return logs


def least(logs, mode, side, groups):
    """Least margin over both corners and the given groups, as (margin, corner, group, lane, port)"""
    found = None
    for corner in CORNERS:
        for group in groups:
            for lane in LANES:
                entry = logs[mode, corner][group, lane, side]
                if entry["figure"] is None:
                    continue
                candidate = (entry["margin"], CORNERS.index(corner), GROUPS.index(group), LANES.index(lane))
                if found is None or candidate < found[0]:
                    found = (candidate, corner, group, lane, entry["port"])
    if found is None:
        raise InputError(f"{mode} has no {side} figure in {', '.join(groups)}")
    return (found[0][0],) + found[1:]


def lane_name(lane):
    return "lane " + lane[len("u_lane"):]


def cell(entry, group, lane, where):
    if entry["figure"] is not None:
        return f"{entry['figure']:.3f}"
    if "tied by the top" in entry["kinds"]:
        return "tied"
    raise InputError(f"{where} has no figure for {group} at {lane} ({', '.join(entry['kinds'])})")


def table(header, rows):
    """A simple RST table, each row a list of cells and each cell a list of lines"""
    widths = [max([len(title)] + [len(text) for row in rows for text in row[column]])
              for column, title in enumerate(header)]
    border = " ".join("=" * width for width in widths)

    def format_line(texts):
        return " ".join(text.ljust(width) for text, width in zip(texts, widths)).rstrip()

    lines = [border, format_line(header), border]
    for row in rows:
        for index in range(max(len(texts) for texts in row)):
            lines.append(format_line([texts[index] if index < len(texts) else "" for texts in row]))
    lines.append(border)
    return lines


def tables(logs, run):
    lane_header = [lane_name(lane).capitalize() for lane in LANES]

    # build the setup rows from func at the slow corner
    setup_rows = []
    setup_moved = []
    for group, label, direction, percent, clock, derivation in ROWS:
        entries = [logs["func", "slow"][group, lane, "max"] for lane in LANES]
        figures = [cell(entry, group, lane, "func slow max") for entry, lane in zip(entries, LANES)]
        margin, corner, _, lane, port = least(logs, "func", "max", [group])
        if corner != "slow":
            setup_moved.append((group, port))
        setup_rows.append([[label], [f"{direction} {percent}%, {entries[0]['budget']:.3f}"],
                           textwrap.wrap(derivation, DERIVATION_WIDTH)]
                          + [[figure] for figure in figures] + [[f"{margin:.3f}, {lane_name(lane)}"]])

    # build the hold rows from func at the fast corner
    hold_rows = []
    hold_moved = []
    for group in GROUPS:
        figures = [cell(logs["func", "fast"][group, lane, "min"], group, lane, "func fast min") for lane in LANES]
        margin, corner, _, lane, port = least(logs, "func", "min", [group])
        if corner != "fast":
            hold_moved.append((group, port))
        hold_rows.append([[LABELS[group]]] + [[figure] for figure in figures]
                         + [[f"{margin:.3f}, {lane_name(lane)}"]])

    # check that every margin holds
    for mode in MODES:
        for side in SIDES:
            margin, corner, group, lane, port = least(logs, mode, side, GROUPS)
            if margin < 0:
                raise InputError(f"{mode} at {corner} breaks the {side} budget of {group} at {lane} ({port})")

    lines = wrap(f"``flow/scripts/budget_tables.py`` generated these tables from the flat timing logs of {run}.")
    lines += [""]
    lines += [".. table:: Setup figures (ns), func mode at the slow corner", ""]
    lines += ["   " + line for line in table(
        ["Port group", "Budget (ns)", "Derivation"] + lane_header + ["Margin (ns)"], setup_rows)]
    lines += ["", ".. table:: Hold figures (ns), func mode at the fast corner", ""]
    lines += ["   " + line for line in table(["Port group"] + lane_header + ["Margin (ns)"], hold_rows)]

    # name the margins that lie at the other corner
    sentences = []
    for moved, side, corner in ((setup_moved, "setup", "fast"), (hold_moved, "hold", "slow")):
        if not moved:
            continue
        groups = join([LABELS[group] for group, port in moved])
        ports = ", ".join(f"``{port}``" for group, port in moved)
        if len(moved) == 1:
            sentences.append(f"{groups} has its least {side} figure at the {corner} corner ({ports}),"
                             f" and its margin is given from there.")
        else:
            sentences.append(f"{groups} have their least {side} figures at the {corner} corner ({ports}),"
                             f" and their margins are given from there.")

    # give the least margins of shift mode
    setup = least(logs, "shift", "max", GROUPS)
    hold = least(logs, "shift", "min", GROUPS)
    sentences.append(f"In shift mode the least setup margin is {setup[0]:.3f} ns ({LABELS[setup[2]]},"
                     f" {lane_name(setup[3])}), and the least hold margin is {hold[0]:.3f} ns"
                     f" ({LABELS[hold[2]]}, {lane_name(hold[3])}).")
    sentences.append("Every budget held in both modes at both corners.")
    lines += [""] + wrap(" ".join(sentences))
    return lines


def wrap(text):
    return textwrap.wrap(text, 100, break_long_words=False, break_on_hyphens=False)


def join(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def write(document, block):
    """Replace the text between the markers of the document with the block"""
    try:
        with open(document) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {document}: {error.strerror}")
    begins = [index for index, line in enumerate(lines) if line.rstrip() == BEGIN]
    ends = [index for index, line in enumerate(lines) if line.rstrip() == END]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        raise InputError(f"{document} needs exactly one '{BEGIN}' line and one '{END}' line after it")
    updated = lines[:begins[0] + 1] + [""] + block + [""] + lines[ends[0]:]
    if updated == lines:
        report(f"{document} is already up to date")
        return
    with open(document, "w") as handle:
        handle.write("\n".join(updated) + "\n")
    report(f"wrote the tables into {document}")


def main():
    parser = argparse.ArgumentParser(description="Write the partition port budget tables of the bus plan"
                                                 " from the flat timing logs of one run.")
    parser.add_argument("logs", nargs="+", help="the run's folder of logs, or its four flat timing logs")
    parser.add_argument("--run", required=True, help='the run that made the logs, e.g. "run Q, clean checkout'
                                                     ' of commit ff5dbb1"')
    parser.add_argument("--write", metavar="DOCUMENT", help="rewrite the text between the markers of this document")
    arguments = parser.parse_args()
    try:
        block = tables(read_run(arguments.logs), arguments.run)
        if arguments.write:
            write(arguments.write, block)
        else:
            print("\n".join(block))
    except InputError as error:
        for line in str(error).splitlines():
            report(f"ERROR {line}")
        report("no tables written")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
