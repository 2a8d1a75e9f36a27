import argparse
import os
import re
import sys

CHECKS = [
    ("func", "ss_100C_1v60", "setup", "max"),
    ("func", "ff_n40C_1v95", "hold", "min"),
    ("shift", "ss_100C_1v60", "setup", "max"),
    ("shift", "ff_n40C_1v95", "hold", "min"),
]

NUMBER = r"-?\d+\.\d+"
ROW = re.compile(rf"^\s*(?:(\d+)\s+({NUMBER})\s+)?(?:({NUMBER})\s+)?(?:({NUMBER})\s+)?({NUMBER})\s+([v^]\s+)?([^\s\d\-,.].*)$")
HEADING = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
SKIPPED = re.compile(r"^(\s*|-+|Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description|\[(WARNING|INFO) .*)$")
LIBRARY = "sky130_fd_sc_hd__"


class ReportError(Exception):
    pass


# REPORT PARSING

def parse_row(text):
    match = ROW.match(text)
    if not match:
        return None
    numbers = [value for value in match.group(3, 4, 5) if value is not None]
    return {
        "delay": float(numbers[-2]) if len(numbers) >= 2 else None,
        "time": float(numbers[-1]),
        "edge": (match.group(6) or "").strip(),
        "text": match.group(7).strip(),
    }


def read_paths(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: report missing")
    paths = []
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            heading = HEADING.match(line)
            if heading:
                key, value = heading.groups()
                if key == "Startpoint":
                    current = {"file": path, "line": number, "rows": []}
                    paths.append(current)
                if current is None:
                    raise ReportError(f"{where}: {key} ahead of any Startpoint")
                current[key] = value.strip()
                current["last"] = key
                continue
            if SKIPPED.match(line):
                continue
            if current is None:
                raise ReportError(f"{where}: line outside any path: {line.strip()}")
            if line.startswith(" ") and line.strip().startswith("(") and current.get("last") in ("Startpoint", "Endpoint"):
                current[current["last"]] += " " + line.strip()
                continue
            slack = SLACK.match(line)
            if slack:
                current["slack"] = float(slack.group(1))
                current["state"] = slack.group(2)
                current["slack_line"] = number
                continue
            row = parse_row(line)
            if row is None:
                raise ReportError(f"{where}: line not understood: {line.strip()}")
            current["rows"].append(row)
    if not paths:
        raise ReportError(f"{path}: no path in the report")
    return paths


def instance(heading):
    return heading.split(" (")[0].strip()


def split_path(path, kind):
    where = f"{path['file']}:{path['line']}"
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type", "slack"):
        if key not in path:
            raise ReportError(f"{where}: path without {key}")
    if path["Path Type"] != kind:
        raise ReportError(f"{where}: path type {path['Path Type']}, expected {kind}")
    rows = path["rows"]
    texts = [row["text"] for row in rows]
    if "data arrival time" not in texts or "data required time" not in texts:
        raise ReportError(f"{where}: data arrival or required time missing")
    arrival_index = texts.index("data arrival time")
    required_index = texts.index("data required time")
    if required_index < arrival_index:
        raise ReportError(f"{where}: required time ahead of arrival time")

    # Launch reference and data stages
    start = instance(path["Startpoint"])
    first = None
    for index in range(arrival_index):
        if texts[index].startswith(start + "/") or texts[index] == f"{start} (in)":
            first = index
            break
    if first is None:
        raise ReportError(f"{where}: startpoint {start} not found in the data path")
    if texts[first].endswith(" (in)"):
        launch, stages = first - 1, rows[first:arrival_index]
    else:
        launch, stages = first, rows[first + 1:arrival_index]
    if launch < 0 or not stages or any(row["delay"] is None or not row["edge"] for row in stages):
        raise ReportError(f"{where}: data path of {start} not understood")

    # Capture side
    end = instance(path["Endpoint"])
    capture = [row for row in rows[arrival_index + 1:required_index]
               if row["text"].startswith(end + "/") or row["text"] in ("output external delay", "max_delay", "min_delay")]
    adjustments = [row for row in rows[arrival_index + 1:required_index]
                   if row["text"] in ("clock uncertainty", "clock reconvergence pessimism")
                   or row["text"].startswith("library ") and row["delay"] not in (None, 0.0)]
    if not capture:
        raise ReportError(f"{where}: capture reference for {end} not found")

    arrival = rows[arrival_index]["time"]
    required = rows[required_index]["time"]
    expected = required - arrival if kind == "max" else arrival - required
    if abs(expected - path["slack"]) > 0.0005:
        raise ReportError(f"{where}: slack {path['slack']} does not match required {required} and arrival {arrival}")
    return rows[launch], stages, capture[0], adjustments, arrival, required


# EXCERPT

def short(text, width):
    text = text.replace(LIBRARY, "")
    name, _, cell = text.partition(" (")
    if len(name) > width:
        keep = (width - 3) // 2
        name = name[:keep] + "..." + name[-keep:]
    return f"{name} ({cell}" if cell else name


def line(row, width, note=""):
    delay = f"{row['delay']:9.4f}" if row["delay"] is not None and not note.endswith("clock") else " " * 9
    edge = row["edge"] or " "
    text = f"{delay} {row['time']:9.4f} {edge} {short(row['text'], width)}"
    return text + (f"   [{note}]" if note else "")


def excerpt(path, kind, keep, width):
    launch, stages, capture, adjustments, arrival, required = path["parts"]
    largest = sorted(range(len(stages)), key=lambda index: -stages[index]["delay"])[:keep]
    shown = sorted(largest)
    lines = [
        f"Startpoint: {path['Startpoint']}",
        f"Endpoint:   {path['Endpoint']}",
        f"Path Group: {path['Path Group']}, type {kind}, {len(stages)} data stages,"
        f" {sum(row['delay'] for row in stages):.4f} ns",
        "    Delay      Time   Description",
        line(launch, width, "launch clock" if "/" in launch["text"] else "launch"),
    ]
    previous = -1
    for index in shown:
        gap = stages[previous + 1:index]
        if gap:
            lines.append(f"{sum(row['delay'] for row in gap):9.4f}           ... {len(gap)} stages")
        lines.append(line(stages[index], width))
        previous = index
    gap = stages[previous + 1:]
    if gap:
        lines.append(f"{sum(row['delay'] for row in gap):9.4f}           ... {len(gap)} stages")
    lines.append(f"{'':9} {arrival:9.4f}   data arrival time")
    lines.append(line(capture, width, "capture clock" if "/" in capture["text"] else "capture"))
    lines.extend(line(row, width) for row in adjustments)
    lines.append(f"{'':9} {required:9.4f}   data required time")
    lines.append(f"{'':9} {path['slack']:9.4f}   slack ({path['state']})")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off output folder of one level, holding timing/")
    parser.add_argument("--stages", type=int, default=5, help="largest data stages to show")
    parser.add_argument("--width", type=int, default=56, help="longest instance name before it is shortened")
    arguments = parser.parse_args()

    failed = 0
    for mode, corner, check, kind in CHECKS:
        report = os.path.join(arguments.folder, "timing", mode, corner, f"{check}.rpt")
        try:
            paths = read_paths(report)
            for path in paths:
                path["parts"] = split_path(path, kind)
            worst = min(paths, key=lambda path: path["slack"])
            lines = excerpt(worst, kind, arguments.stages, arguments.width)
        except ReportError as error:
            print(f"path_excerpts: {error}", file=sys.stderr)
            failed += 1
            continue
        print(f"== {mode} {check} {corner}: worst of {len(paths)} paths in {report}")
        print("\n".join(lines))
        print()
    if failed:
        print(f"path_excerpts: FAIL, {failed} of {len(CHECKS)} reports not read", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
