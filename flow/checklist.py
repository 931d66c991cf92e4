#!/usr/bin/env python3
# =============================================================================
# checklist.py : hand-off checklist of each level and both together
# =============================================================================

import argparse
import datetime
import json
import re
import subprocess
import sys
import textwrap
from pathlib import Path

from handoff import layout_faults, run_faults

LEVELS = ("solano_iqc", "iqc_channel")
RAILS = ("VDD", "VSS")
TOP = "solano_iqc"

# The specification's supply budget: 2% per rail at 1.25 times the
# workload's peak, so 1.6% at the peak, for both levels' drops together.
RAIL_LIMIT_PCT = 2.0
PEAK_FACTOR = 1.25

FINAL_DATABASE = {
    "iqc_channel": "build/iqc_channel/9_finish.odb",
    "solano_iqc": "build/solano_iqc/6_finish.odb",
}

# Figures of the frozen check that a metal-only revision must hold at zero
FROZEN_CELL_FIGURES = ("cells_added", "cells_removed", "cells_moved", "cells_resized")


class Line:
    def __init__(self, item, figure, limit, result, run):
        self.item, self.figure, self.limit, self.result, self.run = item, figure, limit, result, run


def passed(ok):
    return "pass" if ok else "FAIL"


def pairs(values, default_root, names):
    folders = {name: default_root / name for name in names}
    for value in values or []:
        name, _, folder = value.partition("=")
        folders[name] = Path(folder)
    return folders


def run_name(path):
    if not path.exists():
        return f"{path} (missing)"
    stamp = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return f"{path}, {stamp:%Y-%m-%d %H:%M}"


def read_report(folder):
    path = folder / "report.json"
    try:
        return json.loads(path.read_text())
    except (OSError, json.JSONDecodeError):
        return None


def check_of(report, name):
    if report is None:
        return None
    check = report.get("checks", {}).get(name)
    return check if isinstance(check, dict) and "status" in check else None


def item_text(check, name):
    for item in check.get("items", []):
        if item.get("name") == name:
            return item.get("status"), item.get("text", "")
    return None, None


def failing_items(check, limit=3):
    bad = [item for item in check.get("items", []) if item.get("status") != "pass"]
    quoted = []
    for item in bad[:limit]:
        text = item.get("text", "")
        count = re.match(r"(\d+) of ", text)
        quoted.append(f"{item['name']} {count.group(1)}" if count else f"{item['name']}: {textwrap.shorten(text, 70)}")
    if len(bad) > limit:
        quoted.append(f"and {len(bad) - limit} more")
    return ", ".join(quoted)


# =============================================================================
# Sign-off figures
# =============================================================================


def layout_state(level, report, folder, layout):
    """Whether a sign-off run read this layout, and its files and constraints as they stand."""
    unusable = run_faults(level, folder, report, layout)
    if unusable:
        return unusable[0].split(": ", 1)[1], False
    changed = [fault.split(": ", 1)[1] for fault in layout_faults(level, report, Path("build"))]
    if not changed:
        return f"{layout} and constraints as read", True
    text = "; ".join(changed[:2])
    if len(changed) > 2:
        text += f" and {len(changed) - 2} more"
    return text, False


def verdict_lines(level, report, run, folder, layout):
    verdict = f"no report.json in {folder}" if report is None else report.get("verdict", "none")
    state, ok = layout_state(level, report, folder, layout)
    return [Line("sign-off verdict", verdict, "PASS", passed(verdict == "PASS"), run),
            Line("sign-off run of this layout", state, "unchanged since", passed(ok), run)]


def frozen_lines(level, report, run):
    """A revision's metal-only change, from the frozen check against its base."""
    check = check_of(report, "frozen")
    if check is None:
        reason = "no sign-off report" if report is None else f"no frozen check in the run of {report.get('name')}"
        return [Line("metal-only change against the base", reason, "frozen check passes", "FAIL", run)]
    figures = check.get("figures", {})
    values = {name: figures.get(name, {}).get("value") for name in FROZEN_CELL_FIGURES + ("nets_rerouted",)}
    unread = [name for name, value in values.items() if not isinstance(value, (int, float))]
    if unread:
        return [Line("metal-only change against the base", f"frozen check {check['status']} in the run of "
                     f"{report.get('name')}, no figure {', '.join(unread)}", "frozen check passes", "FAIL", run)]
    lines = [Line("metal-only change against the base", f"{check['status']}, {failing_items(check) or 'every item kept'}",
                  "frozen check passes", passed(check["status"] == "pass"), run)]
    cells = sum(values[name] for name in FROZEN_CELL_FIGURES)
    lines.append(Line("cells added, removed, moved or resized", f"{cells:g}", "0", passed(cells == 0), run))
    lines.append(Line("nets rerouted", f"{values['nets_rerouted']:g}", "reported only", "n/a", run))
    return lines


def antenna_line(level, report, run):
    check = check_of(report, "antenna")
    if check is None:
        return Line("antennas", "no antenna check in the report", "0 nets", "FAIL", run)
    status, text = item_text(check, "nets")
    found = re.match(r"(\d+) nets break", text or "")
    if not found:
        return Line("antennas", f"unparsed: {text}", "0 nets", "FAIL", run)
    count = int(found.group(1))
    return Line("antennas", f"{count} nets break a rule", "0 nets",
                passed(check["status"] == "pass" and count == 0), run)


def drc_line(level, report, run):
    check = check_of(report, "drc")
    if check is None:
        return Line("DRC, filled GDS", "no DRC check in the report", "clean, no open item", "FAIL", run)
    figure = check.get("figures", {}).get("drc_violations", {}).get("value")
    status, deck = item_text(check, "deck")
    if figure is None or deck is None:
        return Line("DRC, filled GDS", "unparsed report", "clean, no open item", "FAIL", run)
    words = f"{figure} items"
    if check["status"] != "pass":
        words += f", {check['status']}: {failing_items(check)}"
    return Line("DRC, filled GDS", words, "clean, no open item", passed(check["status"] == "pass" and figure == 0), run)


def lvs_line(level, report, run):
    check = check_of(report, "lvs")
    if check is None:
        return Line("LVS, filled GDS", "no LVS check in the report", "clean", "FAIL", run)
    status, text = item_text(check, f"top/{level}")
    if text is None:
        return Line("LVS, filled GDS", "no comparison item in the report", "clean", "FAIL", run)
    words = f"{text}"
    if check["status"] != "pass":
        words += f"; {check['status']}: {failing_items(check)}"
    return Line("LVS, filled GDS", words, "clean", passed(check["status"] == "pass"), run)


def density_lines(level, signoff, run):
    log = signoff / "drc" / "density.log"
    if not log.is_file():
        return [Line("fill density", f"no density report {log}", "every layer in its range", "FAIL", run)]
    text = log.read_text(errors="replace")
    lines = []
    for layer, value, bounds in re.findall(r"(\w+)\s+Density % =\s*([\d.]+)%\s*\[([^\]]*)\]", text):
        low = re.search(r"Min = ([\d.]+)%", bounds)
        high = re.search(r"Max = ([\d.]+)%", bounds)
        ok = (low is None or float(value) >= float(low.group(1))) and (high is None or float(value) <= float(high.group(1)))
        limit = " to ".join(part for part in (low and f"{low.group(1)}%", high and f"{high.group(1)}%") if part)
        if low is None:
            limit = f"at most {high.group(1)}%"
        elif high is None:
            limit = f"at least {low.group(1)}%"
        lines.append(Line(f"fill density, {layer}", f"{value}%", limit, passed(ok), run))
    if not lines:
        return [Line("fill density", f"unparsed report {log}", "every layer in its range", "FAIL", run)]

    markers = signoff / "drc" / "density.lyrdb"
    if not markers.is_file():
        lines.append(Line("fill density, rule markers", f"no marker file {markers}", "0", "FAIL", run))
    else:
        count = markers.read_text(errors="replace").count("<item>")
        lines.append(Line("fill density, rule markers", str(count), "0", passed(count == 0), run))
    return lines


IR_ITEM = re.compile(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV")


def ir_figures(report):
    """Drop in % and its limit per rail, or the reason there is none."""
    figures = {}
    check = check_of(report, "ir")
    for rail in RAILS:
        if check is None:
            figures[rail] = (None, None, "no IR check in the report")
            continue
        status, text = item_text(check, f"drop/{rail}")
        found = IR_ITEM.match(text or "")
        if status is None:
            figures[rail] = (None, None, f"no drop/{rail} item")
        elif not found:
            figures[rail] = (None, None, f"{status}: {text}")
        else:
            figures[rail] = (float(found.group(1)), float(found.group(2)), status)
    return figures


def ir_lines(level, figures, run):
    lines = []
    for rail in RAILS:
        value, limit, status = figures[rail]
        if value is None:
            lines.append(Line(f"static IR drop, {rail}", status, "level's limit", "FAIL", run))
        else:
            lines.append(Line(f"static IR drop, {rail}", f"{value:.3f}%", f"at most {limit}%",
                              passed(status == "pass" and value <= limit), run))
    return lines


# =============================================================================
# Project checks
# =============================================================================


def check_log(checks, name, layout, database):
    """The log of a project check on a layout, and a fault if it is missing, older than or not of that layout."""
    log = checks / f"{name}_{layout.name}.log"
    if not log.is_file():
        return log, None, f"no log {log}"
    text = log.read_text(errors="replace")
    read = re.search(r"^read (\S+\.odb)", text, re.M)
    if read and Path(read.group(1)) != database:
        return log, text, f"{log} read {read.group(1)}, not {database}"
    if database.is_file() and database.stat().st_mtime > log.stat().st_mtime:
        return log, text, f"{log} is older than {database}"
    return log, text, None


def decap_lines(level, checks, layout, database):
    log, text, fault = check_log(checks, "decap", layout, database)
    run = run_name(log)
    if fault:
        return [Line("decap share of free row area", fault, "at least 50%", "FAIL", run)]
    found = re.search(r"^(pass|FAIL)\s+decap_share\s+([\d.]+)% of the free row area \(at least ([\d.]+)%\)", text, re.M)
    if not found:
        return [Line("decap share of free row area", f"unparsed log {log}", "at least 50%", "FAIL", run)]
    return [Line("decap share of free row area", f"{found.group(2)}%", f"at least {found.group(3)}%",
                 passed(found.group(1) == "pass"), run)]


def spare_lines(level, checks, layout, database):
    log, text, fault = check_log(checks, "spares", layout, database)
    run = run_name(log)
    if fault:
        return [Line("spare cells", fault, "about 1%, reach 150 um", "FAIL", run)]
    lines = []
    clusters = re.search(r"^(pass|FAIL)\s+spare_clusters\s+(\d+) clusters", text, re.M)
    if clusters:
        lines.append(Line("spare cells, clusters", f"{clusters.group(2)} clusters", "gates, a scan flop and a tie each",
                          passed(clusters.group(1) == "pass"), run))
    else:
        lines.append(Line("spare cells, clusters", f"unparsed log {log}", "gates, a scan flop and a tie each", "FAIL", run))
    share = re.search(r"^(pass|FAIL)\s+spare_share\s+(\d+) (?:free )?spare cells of (\d+) instances, ([\d.]+)% "
                      r"\(at least ([\d.]+)%\)", text, re.M)
    if share:
        lines.append(Line("spare cells, share of instances", f"{share.group(4)}% ({share.group(2)} of {share.group(3)})",
                          f"at least {share.group(5)}%", passed(share.group(1) == "pass"), run))
    else:
        lines.append(Line("spare cells, share of instances", f"unparsed log {log}", "about 1%", "FAIL", run))

    reach = re.search(r"^(pass|FAIL)\s+spare_reach\s+farthest core point \(([^)]*)\) um is ([\d.]+) um from a cluster "
                      r"\(at most ([\d.]+) um\)", text, re.M)
    if reach:
        lines.append(Line("spare cells, farthest core point", f"{reach.group(3)} um at ({reach.group(2)})",
                          f"at most {reach.group(4)} um", passed(reach.group(1) == "pass"), run))
    elif level == TOP and re.search(r"^spare_reach not judged", text, re.M):
        lines.append(Line("spare cells, farthest core point", "not measured", "binds the partition's core only",
                          "n/a", run))
    else:
        lines.append(Line("spare cells, farthest core point", f"unparsed log {log}", "at most 150 um", "FAIL", run))
    return lines


# =============================================================================
# Reports
# =============================================================================


def work_tree():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return f"commit {commit[:7]}, " + ("work tree clean" if not changed else f"work tree modified ({len(changed)} files)")


def escaped(text):
    text = re.sub(r"([*`|\\])", r"\\\1", str(text))
    return re.sub(r"_(?=\s|$)", r"\\_", text)


def table(title, rows, header):
    rows = [[escaped(text) for text in row] for row in rows]
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule,
             "   " + " ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("   " + " ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, 74) + [""]


def heading(text, mark="="):
    return [mark * len(text), text, mark * len(text)]


def generated_note():
    return ["..", "   Generated by flow/checklist.py from the sign-off reports and the",
            "   project's check logs named in each line; do not edit.", ""]


def write_level(path, level, lines, tree):
    failed = sum(line.result == "FAIL" for line in lines)
    text = generated_note() + heading(f"Hand-off checklist, {level}") + [""]
    text += paragraph(f"The checklist was written at {tree}. Each line names the sign-off report or the "
                      "project check's log that gave its figure, with the time that file was written. A figure "
                      f"that is missing or cannot be read is a failed line. {failed} of {len(lines)} lines fail.")
    text += ["The lines are listed below.", ""]
    text += table(f"Checklist of {level}", [(line.item, line.figure, line.limit, line.result, line.run) for line in lines],
                  ("Item", "Figure", "Limit", "Result", "Run"))
    path.write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff-root", type=Path, default=Path("build/signoff"))
    parser.add_argument("--signoff", action="append", metavar="LEVEL=FOLDER",
                        help="sign-off run of a level, in place of SIGNOFF_ROOT/LEVEL")
    parser.add_argument("--ir", action="append", metavar="LEVEL=FOLDER",
                        help="sign-off run that holds a level's IR check, if not the level's run")
    parser.add_argument("--layout", action="append", metavar="LEVEL=FOLDER",
                        help="layout folder of a level, in place of build/LEVEL; names its check logs")
    parser.add_argument("--database", action="append", metavar="LEVEL=FILE",
                        help="final layout of a level, which its check logs must have read")
    parser.add_argument("--frozen", action="append", default=[], metavar="LEVEL",
                        help="level whose layout is a revision, judged by its run's frozen check")
    parser.add_argument("--checks", type=Path, default=Path("build/checks"))
    parser.add_argument("--out", type=Path, default=Path("build/handoff"))
    arguments = parser.parse_args()

    signoff = pairs(arguments.signoff, arguments.signoff_root, LEVELS)
    layouts = pairs(arguments.layout, Path("build"), LEVELS)
    databases = {level: Path(FINAL_DATABASE[level]) for level in LEVELS}
    databases.update(pairs(arguments.database, Path("build"), []))
    ir_runs = dict(signoff)
    ir_runs.update(pairs(arguments.ir, arguments.signoff_root, []))
    tree = work_tree()
    arguments.out.mkdir(parents=True, exist_ok=True)

    by_level = {}
    drops = {}
    for level in LEVELS:
        report = read_report(signoff[level])
        run = run_name(signoff[level] / "report.json")
        lines = verdict_lines(level, report, run, signoff[level], layouts[level])
        if level in arguments.frozen:
            lines += frozen_lines(level, report, run)
        lines.append(antenna_line(level, report, run))
        # The top's GDS holds the partitions merged, so its density report
        # covers them. A partition's own report is read where its run has one.
        density_log = signoff[level] / "drc" / "density.log"
        if level == TOP or density_log.is_file():
            lines += density_lines(level, signoff[level], run_name(density_log))
        else:
            lines.append(Line("fill density", "no density report of its own", "judged on the merged GDS of solano_iqc",
                              "n/a", run))
        lines += [drc_line(level, report, run), lvs_line(level, report, run)]
        lines += decap_lines(level, arguments.checks, layouts[level], databases[level])
        lines += spare_lines(level, arguments.checks, layouts[level], databases[level])

        ir_report = read_report(ir_runs[level])
        ir_run = run_name(ir_runs[level] / "report.json")
        if ir_runs[level] != signoff[level]:
            state, ok = layout_state(level, ir_report, ir_runs[level], layouts[level])
            lines.append(Line("IR run of this layout", state, "unchanged since", passed(ok), ir_run))
        drops[level] = ir_figures(ir_report)
        lines += ir_lines(level, drops[level], ir_run)
        by_level[level] = lines

    # Both levels' drops add on each rail
    sums = []
    for rail in RAILS:
        values = [drops[level][rail][0] for level in LEVELS]
        if None in values:
            absent = ", ".join(level for level in LEVELS if drops[level][rail][0] is None)
            sums.append(Line(f"static IR drop, {rail}, both levels at the peak", f"no figure of {absent}",
                             f"at most {RAIL_LIMIT_PCT / PEAK_FACTOR:.1f}%", "FAIL", "both levels"))
            sums.append(Line(f"static IR drop, {rail}, both levels at {PEAK_FACTOR} times the peak", f"no figure of {absent}",
                             f"at most {RAIL_LIMIT_PCT:.1f}%", "FAIL", "both levels"))
            continue
        total = sum(values)
        sums.append(Line(f"static IR drop, {rail}, both levels at the peak", f"{total:.3f}%",
                         f"at most {RAIL_LIMIT_PCT / PEAK_FACTOR:.1f}%", passed(total <= RAIL_LIMIT_PCT / PEAK_FACTOR),
                         "both levels"))
        sums.append(Line(f"static IR drop, {rail}, both levels at {PEAK_FACTOR} times the peak",
                         f"{total * PEAK_FACTOR:.3f}%", f"at most {RAIL_LIMIT_PCT:.1f}%",
                         passed(total * PEAK_FACTOR <= RAIL_LIMIT_PCT), "both levels"))
    by_level[TOP] += sums

    for level in LEVELS:
        write_level(arguments.out / f"checklist_{level}.rst", level, by_level[level], tree)

    # Summary
    rows = []
    for level in LEVELS:
        lines = by_level[level]
        rows.append((level, sum(line.result == "pass" for line in lines), sum(line.result == "FAIL" for line in lines),
                     sum(line.result == "n/a" for line in lines), run_name(signoff[level] / "report.json")))
    failed = [(level, line) for level in LEVELS for line in by_level[level] if line.result == "FAIL"]
    text = generated_note() + heading("Hand-off checklist") + [""]
    text += paragraph(f"The checklists of both levels were written at {tree}. The static IR drop is sign-off's "
                      "at the workload's power, which the specification takes as the peak. The drops of the two "
                      f"levels add, and their sum is held to {RAIL_LIMIT_PCT / PEAK_FACTOR:.1f}% at the peak and "
                      f"{RAIL_LIMIT_PCT:.1f}% at {PEAK_FACTOR} times the peak on each rail.")
    text += ["The count of lines per level is given below.", ""]
    text += table("Checklist lines per level", rows, ("Level", "Pass", "Fail", "n/a", "Sign-off run"))
    text += ["", "The drops of both levels together are listed below.", ""]
    text += table("Static IR drop of both levels", [(line.item, line.figure, line.limit, line.result) for line in sums],
                  ("Item", "Figure", "Limit", "Result"))
    if failed:
        text += ["", "The failed lines of both levels are listed below.", ""]
        text += table("Failed lines", [(level, line.item, line.figure) for level, line in failed],
                      ("Level", "Item", "Figure"))
    (arguments.out / "checklist.rst").write_text("\n".join(text) + "\n")

    for level, line in failed:
        print(f"FAIL  {level:12s} {line.item}: {line.figure}")
    print(f"checklist: {sum(len(lines) for lines in by_level.values())} lines, {len(failed)} failed, in {arguments.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
