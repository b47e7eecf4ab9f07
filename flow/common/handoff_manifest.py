#!/usr/bin/env python3
# -----------------------------------------------------------------
# handoff_manifest.py  Hand-off copies, sign-off match and manifest
# -----------------------------------------------------------------
import argparse
import datetime
import hashlib
import json
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
LANE_MODES = ("func", "shift", "mbist")
TOP_MODES = ("func", "lanes_off", "shift", "mbist")


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The configurations name files under build/, which the flow writes to the
# folder BUILD
def located(path, build):
    if isinstance(path, dict):
        return {key: located(value, build) for key, value in path.items()}
    if isinstance(path, str) and path.startswith("build/"):
        return f"{build}/{path[len('build/'):]}"
    return path


def git(*arguments):
    result = subprocess.run(["git", "--no-optional-locks", *arguments], capture_output=True, text=True, check=True)
    return result.stdout


# -----------------------------------------------------------------
# Contents
# -----------------------------------------------------------------
# Each entry: level, file in the hand-off, source, stamp, and whether the
# file is copied from the source or written from it by the flow's scripts.
# The lane's abstracts and both GDS come from the paths that the top's
# sign-off configuration names.
def contents(build, lane_macro, top_files):
    lane, top = f"{build}/dse_lane", f"{build}/dse_top"
    lane_macro = {key: located(value, build) for key, value in lane_macro.items()}
    top_files = {key: located(value, build) for key, value in top_files.items()}
    entries = [("dse_lane", "dse_lane.gds", lane_macro["gds"], f"{lane}/final.stamp", "copied"),
               ("dse_lane", "dse_lane.v", f"{lane}/final.odb", f"{lane}/final.stamp", "written"),
               ("dse_lane", "dse_lane_physical.v", f"{lane}/final.odb", f"{lane}/final.stamp", "written"),
               ("dse_lane", "dse_lane.lef", lane_macro["lef"], f"{lane}/views.stamp", "copied")]
    lane_libs = {"slow": lane_macro["lib"]["slow"], "typ": lane_macro["lib"]["typical"], "fast": lane_macro["lib"]["fast"]}
    for corner in CORNERS:
        entries.append(("dse_lane", f"dse_lane_{corner}.lib", lane_libs[corner], f"{lane}/views.stamp", "copied"))
    for corner in CORNERS:
        entries.append(("dse_lane", f"dse_lane_{corner}.spef", f"{lane}/dse_lane_{corner}.spef", f"{lane}/views.stamp", "copied"))
    for mode in LANE_MODES:
        entries.append(("dse_lane", f"dse_lane_{mode}.sdc", "constraints/dse_lane.sdc", f"{lane}/final.stamp", "written"))
    entries.append(("dse_lane", "dse_lane.upf", "upf/dse_lane.upf", None, "copied"))

    entries += [("dse_top", "dse_top.gds", top_files["gds"], f"{top}/final.stamp", "copied"),
                ("dse_top", "dse_top.v", f"{top}/final.odb", f"{top}/final.stamp", "written"),
                ("dse_top", "dse_top_physical.v", f"{top}/final.odb", f"{top}/final.stamp", "written"),
                ("dse_top", "dse_top.lef", f"{top}/final.odb", f"{top}/final.stamp", "written")]
    for corner in CORNERS:
        entries.append(("dse_top", f"dse_top_{corner}.lib", f"{top}/final.odb", f"{top}/final.stamp", "written"))
    for corner in CORNERS:
        entries.append(("dse_top", f"dse_top_{corner}.spef", f"{top}/final.odb", f"{top}/final.stamp", "written"))
    for mode in TOP_MODES:
        entries.append(("dse_top", f"dse_top_{mode}.sdc", "constraints/dse_top.sdc", f"{top}/final.stamp", "written"))
    entries.append(("dse_top", "dse_top.upf", "upf/dse_top.upf", None, "copied"))
    return entries


# -----------------------------------------------------------------
# Sign-off record
# -----------------------------------------------------------------
# report.json keeps the SHA-256 of every project file that the run read
def signoff_report(folder, level):
    path = Path(folder) / level / "report.json"
    if not path.is_file():
        return path, None
    return path, json.loads(path.read_text())


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule, *[line(row) for row in rows], rule]


def main():
    parser = argparse.ArgumentParser(description="Copies the hand-off's files, checks them against sign-off and writes the manifest")
    parser.add_argument("--handoff", required=True, help="the hand-off folder, with the written files already in it")
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off's output folder of both levels")
    parser.add_argument("--top-config", default="signoff/dse_top.toml")
    parser.add_argument("--lane-config", default="signoff/dse_lane.toml")
    parser.add_argument("--up-to-date", action="store_true", help="make brought every layout stage up to date first")
    arguments = parser.parse_args()

    handoff = Path(arguments.handoff)
    config = tomllib.loads(Path(arguments.top_config).read_text())
    lane_files = tomllib.loads(Path(arguments.lane_config).read_text())["files"]
    lane_macro = next(macro for macro in config["macro"] if macro["name"] == "dse_lane")
    failures = []

    # Copies and written files
    rows = {"dse_lane": [], "dse_top": []}
    hashes = {}
    for level, name, source, stamp, how in contents(arguments.build, lane_macro, config["files"]):
        target = handoff / level / name
        if how == "copied":
            if not Path(source).is_file():
                failures.append(f"{name}: no {source}")
                continue
            shutil.copyfile(source, target)
            if sha256(Path(source)) != sha256(target):
                failures.append(f"{name}: the copy differs from {source}")
        if not target.is_file() or target.stat().st_size == 0:
            failures.append(f"{name}: not written")
            continue
        hashes[name] = sha256(target)
        rows[level].append((name, hashes[name], f"{how} from {source}", stamp or "(source file)"))

    # Lane abstracts and layouts against the sign-off runs' inputs
    lane_views = [lane_macro["lef"], *lane_macro["lib"].values()]
    reports = {level: signoff_report(arguments.signoff, level) for level in ("dse_lane", "dse_top")}
    checked = []
    for level, sources in (("dse_top", [*lane_views, config["files"]["gds"], config["files"]["def"], lane_macro["gds"]]),
                           ("dse_lane", [lane_files["gds"], lane_files["def"]])):
        path, report = reports[level]
        for source in sources:
            file = Path(located(source, arguments.build))
            now = sha256(file) if file.is_file() else "missing"
            seen = (report or {}).get("inputs", {}).get(source)
            if report is None:
                verdict = f"no sign-off report {path}"
            elif seen is None:
                verdict = "not read by that run"
            elif seen == now:
                verdict = "same"
            else:
                verdict = "DIFFERS"
            if verdict == "DIFFERS":
                failures.append(f"{source}: differs from the file that the sign-off run of {level} read")
            elif source in lane_views and verdict != "same":
                failures.append(f"{source}: not confirmed by the top's sign-off record ({verdict})")
            checked.append((level, source, now, verdict))

    if failures:
        (handoff / "MANIFEST.rst").unlink(missing_ok=True)
        for failure in failures:
            print(f"FAIL handoff: {failure}")
        return 1

    # -----------------------------------------------------------------
    # Manifest
    # -----------------------------------------------------------------
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changed else f"not clean, {len(changed)} files changed or untracked"
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")

    lines = ["====================", "Geldrop-DSE hand-off", "====================", "",
             f"These files were written on {written} from this commit, with the working",
             f"tree {tree}::", "", f"  {commit}", ""]
    if changed:
        lines += ["The changed and untracked files were these::", "", *[f"  {line}" for line in changed], ""]
    if arguments.up_to_date:
        lines += ["``make handoff`` first brought ``final-top``, and so every layout stage of",
                  "both levels, up to date, so each stage's stamp below is the SHA-256 of its",
                  "inputs in that tree.", ""]
    else:
        lines += ["The layout stages were not brought up to date before these files were",
                  "written, so a stamp below may belong to an older tree.", ""]

    section = 1
    for level in ("dse_lane", "dse_top"):
        title = f"{section}. {level}"
        lines += [title, "=" * len(title), "",
                  f"The files of ``{level}/`` are listed in this table with their SHA-256, the",
                  "file they were copied or written from and the stamp of the stage that",
                  "made that file.", ""]
        lines += rst_table(("File", "SHA-256", "Made", "Stamp"), rows[level]) + [""]
        section += 1

    title = f"{section}. Build stamps"
    stamps = sorted({stamp for level in rows.values() for _, _, _, stamp in level if stamp != "(source file)"})
    stamp_rows = []
    for stamp in stamps:
        path = Path(stamp)
        content = path.read_text().strip() if path.is_file() else "missing"
        when = (datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
                if path.is_file() else "")
        stamp_rows.append((stamp, content, when))
    lines += [title, "=" * len(title), "",
              "Each stamp holds the SHA-256 of its stage's input files, tool versions and",
              "thread count. The stamps are listed in this table.", ""]
    lines += rst_table(("Stamp", "Content", "Written"), stamp_rows) + [""]
    section += 1

    title = f"{section}. Lane abstracts and sign-off"
    lines += [title, "=" * len(title), "",
              "The lane's LEF and Liberty files are copied byte for byte from the paths",
              f"that ``{arguments.top_config}`` names for the macro ``dse_lane``, which the top's",
              "layout flow and the top's sign-off read. The top's own Liberty files were",
              "written with these same files loaded as the lanes' timing. Each sign-off",
              "run records the SHA-256 of every project file that it read, and the",
              "hand-off stops when a lane abstract is missing from the top's record or",
              "differs from it, or when a layout differs from its level's record.",
              "The comparison is listed in this table.", ""]
    lines += rst_table(("Run", "File", "SHA-256 now", "Sign-off"), checked) + [""]
    for level in ("dse_lane", "dse_top"):
        path, report = reports[level]
        if report is None:
            lines += [f"No sign-off report of {level} was found at ``{path}``.", ""]
        else:
            left_out = ", ".join(report.get("not_run") or []) or "none"
            lines += [f"The sign-off run of {level} at ``{path}`` ended SIGNOFF {report.get('verdict')},",
                      f"with these checks not run: {left_out}.", ""]
    section += 1

    title = f"{section}. Notes"
    lines += [title, "=" * len(title), "",
              "* The kit has one set of extraction rules, so the slow, typical and fast",
              "  SPEF files of a level hold the same parasitics. Each was written in the",
              "  session of its corner. The top's SPEF holds the top's nets only; each",
              "  lane instance takes the lane's SPEF.",
              "* Each Liberty file was written in a session with one corner loaded, in",
              "  mode func, with the routed wires and the built clock tree, and from the",
              "  constraints without their input driver.",
              "* Each SDC file was written by the timer after it read the project's",
              "  constraints in that mode on the routed layout with the slow corner's",
              "  wires. The port budgets name, by -reference_pin, the register at the mean",
              "  clock arrival of the slow corner. Read back on the same layout, each file",
              "  gave the slack of the project's constraints.",
              "* The timing models leave out exceptions that end at a port, so",
              "  ``pwr_req``, which the constraints bound to one core period as a level,",
              "  has a plain arc from ``clk`` in them.",
              "* The logical netlists leave out the taps, fill and decaps; the physical",
              "  netlists hold every cell and its supply connections."]
    for level, level_rows in rows.items():
        by_hash = {}
        for name, digest, _, _ in level_rows:
            if name.endswith(".sdc"):
                by_hash.setdefault(digest, []).append(f"``{name}``")
        for names in by_hash.values():
            if len(names) > 1:
                lines += [f"* {' and '.join(names)} are equal, since the constraints set the same",
                          "  case analysis in those modes."]
    lines.append("")

    (handoff / "MANIFEST.rst").write_text("\n".join(lines))
    print(f"PASS handoff: {sum(len(level) for level in rows.values())} files, manifest {handoff / 'MANIFEST.rst'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
