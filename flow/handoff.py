#!/usr/bin/env python3
# =============================================================================
# handoff.py : hand-off views of both levels into one folder
# =============================================================================

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

LEVELS = ("solano_iqc", "iqc_channel")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
RAILS = ("VDD", "VSS")
CELL_LIBRARY = {
    "slow": "sg13g2_stdcell_slow_1p08V_125C",
    "typ": "sg13g2_stdcell_typ_1p20V_25C",
    "fast": "sg13g2_stdcell_fast_1p32V_m40C",
}
SIGNOFF_CORNER = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}

# A hand-off slack may differ from sign-off's by this much. Both time the
# same netlist and parasitics with the same settings, so what remains is the
# reference register of the port budgets (one per clock for all corners,
# against sign-off's one per corner), the rounding of the written numbers and
# the session. That is a few picoseconds, while the smallest step in the
# constraints (0.05 ns of hold uncertainty) or any change of period, budget
# or derate moves a worst slack by more than 0.02 ns.
SLACK_TOLERANCE_NS = 0.02


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_folders(pairs, signoff_root):
    folders = {level: signoff_root / level for level in LEVELS}
    for pair in pairs or []:
        level, _, folder = pair.partition("=")
        folders[level] = Path(folder)
    return folders


def layout_folders(pairs, build):
    folders = {level: build / level for level in LEVELS}
    for pair in pairs or []:
        level, _, folder = pair.partition("=")
        folders[level] = Path(folder)
    return folders


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        return None
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError:
        return None


def run_faults(level, folder, report, layout):
    """Faults where a level's sign-off run is missing or judged another layout."""
    if not (folder / "report.json").is_file():
        return [f"{level}: no sign-off run in {folder} (no report.json), and the views of {layout} "
                "are judged against that run alone"]
    if report is None:
        return [f"{level}: sign-off report {folder / 'report.json'} cannot be read"]
    design = layout / "final.def"
    if str(design) not in report.get("inputs", {}):
        return [f"{level}: sign-off run {folder} ({report.get('name', 'no name')}) did not read {design}, "
                "so its figures belong to another layout"]
    return []


# =============================================================================
# Views
# =============================================================================


def copied_views(level, layout, signoff):
    """Views taken as they stand, as (kind, source, name in the level's folder)."""
    abstract = layout / "abstract"
    listed = []

    if level == "solano_iqc":
        listed.append(("GDS", layout / "final.gds", f"{level}.gds"))
    listed.append(("LEF", abstract / f"{level}.lef", f"{level}.lef"))
    for corner in CORNERS:
        listed.append(("Liberty", abstract / f"{level}_{corner}.lib", f"{level}_{corner}.lib"))

    # The parasitics are those that sign-off extracted from this layout and
    # timed, one file a corner.
    for corner in CORNERS:
        listed.append(("SPEF", signoff / "parasitics" / f"{SIGNOFF_CORNER[corner]}.spef", f"{level}_{corner}.spef"))

    listed.append(("report", signoff / "report.json", f"reports/{level}_signoff.json"))
    for rail in RAILS:
        listed.append(("report", signoff / "ir" / f"{rail}.log", f"reports/{level}_ir_{rail}.log"))
    return listed


def written_views(level):
    """Views that the hand-off steps write from the final layout, as (kind, name)."""
    listed = [("netlist", f"{level}.v")]
    listed += [("SDC", f"{level}_{mode}.sdc") for mode in MODES]
    return listed


def collect(arguments):
    if arguments.out.exists():
        shutil.rmtree(arguments.out)
    arguments.out.mkdir(parents=True)

    folders = signoff_folders(arguments.signoff, arguments.signoff_root)
    layouts = layout_folders(arguments.layout, arguments.build)
    missing = []
    faults = []
    for level in arguments.levels:
        faults += run_faults(level, folders[level], read_report(folders[level]), layouts[level])
        for kind, source, name in copied_views(level, layouts[level], folders[level]):
            if not source.is_file() or source.stat().st_size == 0:
                missing.append(f"{level} {kind}: {source}")
                continue
            target = arguments.out / level / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)

    for line in faults:
        print(f"FAIL  {line}")
    for line in missing:
        print(f"FAIL  missing {line}")
    print(f"handoff collect: {len(missing)} views missing, {len(faults)} faults")
    return 1 if missing or faults else 0


# =============================================================================
# SDC comparison
# =============================================================================


def read_timing(path):
    """The figures of a hand-off timing result, or None."""
    if not path.is_file():
        return None
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if len(lines) != 2 or len(lines[0]) != len(lines[1]):
        return None
    try:
        row = dict(zip(lines[0], lines[1]))
        return {
            "setup": float(row["setup_ns"]),
            "hold": float(row["hold_ns"]),
            "unannotated": int(row["unannotated"]),
            "unconstrained": int(row["unconstrained"]),
        }
    except (KeyError, ValueError):
        return None


def signoff_slack(report, side, mode, corner):
    if report is None:
        return None
    figure = report.get("checks", {}).get("slack", {}).get("figures", {}).get(
        f"{side}_slack_{mode}_{SIGNOFF_CORNER[corner]}_ns")
    if not isinstance(figure, dict) or not isinstance(figure.get("value"), (int, float)):
        return None
    return float(figure["value"])


def layout_faults(level, report, build, timing_only=False):
    """Layout files and constraints that changed since sign-off read them."""
    if report is None:
        return [f"{level}: no readable sign-off report"]
    faults = []
    for path, recorded in report.get("inputs", {}).items():
        if not (path.startswith(str(build) + "/") or path.startswith("constraints/")):
            continue
        if timing_only and path.endswith(".gds"):
            continue
        if not Path(path).is_file():
            faults.append(f"{level}: sign-off read {path}, which is gone")
        elif sha256(path) != recorded:
            faults.append(f"{level}: sign-off read another {path}")
    return faults


def cell(value, digits=3):
    if value is None:
        return "-"
    text = f"{value:+.{digits}f}"
    return "+" + text[1:] if float(text) == 0 else text


def compare(arguments):
    folders = signoff_folders(arguments.signoff, arguments.signoff_root)
    layouts = layout_folders(arguments.layout, arguments.build)
    rows = []
    faults = []
    notes = []
    for level in arguments.levels:
        report = read_report(folders[level])
        unusable = run_faults(level, folders[level], report, layouts[level])
        faults += unusable
        stale = layout_faults(level, report, arguments.build, timing_only=True)
        notes.append((level, folders[level], report, stale + unusable))
        for mode in MODES:
            for corner in CORNERS:
                own = read_timing(arguments.out / "timing" / f"{level}_{mode}_{corner}.txt")
                verdict = "pass"
                reasons = ["no sign-off run of this layout"] if unusable else []
                if stale:
                    reasons.append("sign-off timed another layout")
                if own is None:
                    reasons.append("no hand-off result")
                else:
                    if own["unannotated"] != 0:
                        reasons.append(f"{own['unannotated']} unannotated drivers")
                    if own["unconstrained"] != 0:
                        reasons.append(f"{own['unconstrained']} unconstrained endpoints")
                differences = {}
                for side in ("setup", "hold"):
                    theirs = signoff_slack(report, side, mode, corner)
                    if theirs is None:
                        reasons.append(f"no sign-off {side} figure")
                    mine = None if own is None else own[side]
                    differences[side] = (mine, theirs, None if mine is None or theirs is None else mine - theirs)
                    delta = differences[side][2]
                    if delta is not None and abs(delta) > SLACK_TOLERANCE_NS:
                        reasons.append(f"{side} off by {delta:+.3f} ns")
                if reasons:
                    verdict = "FAIL"
                    faults.append(f"{level} {mode} {corner}: " + ", ".join(reasons))
                rows.append((level, mode, corner, differences, own, verdict))

    write_comparison(arguments.out / "sdc_check.rst", rows, notes)
    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"handoff SDC check: {len(rows)} mode and corner runs, {len(faults)} faults, "
          f"tolerance {SLACK_TOLERANCE_NS} ns, table in {arguments.out / 'sdc_check.rst'}")
    return 1 if faults else 0


def write_comparison(path, rows, notes):
    path.parent.mkdir(parents=True, exist_ok=True)
    header = ("Level", "Mode", "Corner", "Setup, hand-off", "Setup, sign-off", "Difference",
              "Hold, hand-off", "Hold, sign-off", "Difference", "Result")
    body = []
    for level, mode, corner, differences, own, verdict in rows:
        setup, hold = differences["setup"], differences["hold"]
        body.append((level, mode, corner, cell(setup[0]), cell(setup[1]), cell(setup[2], 4),
                     cell(hold[0]), cell(hold[1]), cell(hold[2], 4), verdict))
    widths = [max(len(str(row[index])) for row in [header] + body) for index in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)

    lines = [
        "..",
        "   Generated by flow/handoff.py from the hand-off timing runs and the",
        "   sign-off reports named below; do not edit.",
        "",
        "=========================================",
        "Hand-off constraints against sign-off",
        "=========================================",
        "",
        "Each level's netlist, SPEF and stand-alone SDC were timed in a session of",
        "their own, one mode and corner at a time, with the kit's and the macros'",
        "Liberty and nothing else. The worst setup and hold slacks (recovery,",
        "removal and port paths included) are compared with sign-off's figures",
        f"setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns. A difference of",
        f"more than {SLACK_TOLERANCE_NS} ns, a driver without parasitics or an unconstrained",
        "endpoint fails the run.",
        "",
    ]
    for level, folder, report, stale in notes:
        if report is None:
            lines.append(f"The sign-off report of {level} in {folder} is missing or could not be read.")
        else:
            state = "was read from the layout handed off" if not stale else "was read from another layout"
            lines.append(f"Sign-off figures of {level} come from {folder} (verdict "
                         f"{report.get('verdict', 'none')}), which {state}.")
        lines.append("")
    lines += [
        "The slacks in ns are listed below.",
        "",
        ".. table:: Worst slack, hand-off views against sign-off",
        "",
        rule,
        "   " + " ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(),
        rule,
    ]
    for row in body:
        lines.append("   " + " ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    path.write_text("\n".join(lines) + "\n")


# =============================================================================
# Verdict and manifest
# =============================================================================


def corner_sessions(level, layout):
    """Faults where a Liberty view's session loaded a cell library other than its own corner's alone."""
    faults = []
    for corner in CORNERS:
        log = layout / "logs" / f"abstract_{corner}.log"
        if not log.is_file():
            faults.append(f"{level} {corner}: no log {log}")
            continue
        loaded = set(re.findall(r"(sg13g2_stdcell_\w+)\.lib", log.read_text(errors="replace")))
        if loaded != {CELL_LIBRARY[corner]}:
            faults.append(f"{level} {corner}: session loaded {sorted(loaded) or 'no cell library'}")
    return faults


def work_tree():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError):
        return "unknown commit"
    return f"commit {commit}, " + ("clean work tree" if not changed else f"{len(changed)} files modified")


def stale_views(level, layout, database):
    """Abstract views written before the final layout they describe."""
    if not database.is_file():
        return [f"{level}: no final layout {database}"]
    faults = []
    for kind, source, _ in copied_views(level, layout, Path("-")):
        if kind in ("LEF", "Liberty", "GDS") and source.is_file() and source.stat().st_mtime < database.stat().st_mtime:
            faults.append(f"{level}: {source} is older than {database}")
    return faults


def finish(arguments):
    folders = signoff_folders(arguments.signoff, arguments.signoff_root)
    layouts = layout_folders(arguments.layout, arguments.build)
    databases = dict(pair.split("=", 1) for pair in arguments.database or [])
    missing = []
    faults = []
    manifest = []
    for level in arguments.levels:
        expected = [(kind, name) for kind, _, name in copied_views(level, layouts[level], folders[level])]
        expected += written_views(level)
        for kind, name in expected:
            target = arguments.out / level / name
            if not target.is_file() or target.stat().st_size == 0:
                missing.append(f"{level} {kind}: {target}")
                continue
            manifest.append((level, kind, name, sha256(target)))

        # Hand-off needs a whole sign-off run that passed on this layout
        report = read_report(folders[level])
        verdict = "none" if report is None else report.get("verdict", "none")
        print(f"{level}: sign-off verdict {verdict} in {folders[level]}")
        if verdict != "PASS":
            faults.append(f"{level}: sign-off verdict {verdict}, PASS needed")
        faults.extend(run_faults(level, folders[level], report, layouts[level]))
        faults.extend(layout_faults(level, report, arguments.build))

        if (layouts[level] / "abstract").is_dir():
            faults.extend(corner_sessions(level, layouts[level]))
        if level in databases:
            faults.extend(stale_views(level, layouts[level], Path(databases[level])))

    for name in ["sdc_check.rst", "checklist.rst"] + [f"checklist_{level}.rst" for level in arguments.levels]:
        target = arguments.out / name
        if not target.is_file():
            missing.append(f"report: {target}")
        else:
            manifest.append(("both", "report", name, sha256(target)))

    with open(arguments.out / "manifest.txt", "w") as stream:
        stream.write(f"# {work_tree()}\n")
        for level in arguments.levels:
            stream.write(f"# {level} from {layouts[level]}, sign-off run {folders[level]}\n")
        for level, kind, name, digest in manifest:
            stream.write(f"{level:12s} {kind:8s} {name:44s} {digest}\n")

    for line in missing:
        print(f"FAIL  missing {line}")
    for line in faults:
        print(f"FAIL  {line}")
    print(f"handoff: {len(manifest)} views and reports in {arguments.out}, {len(missing)} missing, {len(faults)} faults")
    return 1 if missing or faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("collect", "compare", "finish"))
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--signoff-root", type=Path, default=Path("build/signoff"))
    parser.add_argument("--signoff", action="append", metavar="LEVEL=FOLDER",
                        help="sign-off run of a level, in place of SIGNOFF_ROOT/LEVEL")
    parser.add_argument("--out", type=Path, default=Path("build/handoff"))
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    parser.add_argument("--database", action="append", metavar="LEVEL=FILE",
                        help="final layout of a level, which no view may be older than")
    parser.add_argument("--layout", action="append", metavar="LEVEL=FOLDER",
                        help="layout folder of a level, in place of BUILD/LEVEL")
    arguments = parser.parse_args()
    return {"collect": collect, "compare": compare, "finish": finish}[arguments.step](arguments)


if __name__ == "__main__":
    sys.exit(main())
