#!/usr/bin/env python3
"""Tables, input stamp and manifest of the hand-off package."""

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "sch_top"
CORNERS = ("ss", "tt", "ff")
SCRIPT = "scripts/handoff_manifest.py"

# the ECO reserve is recorded as the round "spares" and a metal-only fix as "metal", whose records have
# keys of their own
RESERVE = "spares"
METAL = "metal"
EVERY = ("round", RESERVE, METAL)
ROUNDS = ("round",)
RESERVE_ONLY = (RESERVE,)
LAYOUT_EDITS = (RESERVE, METAL)

ECO_COLUMNS = (
    ("period_ps", "period_ps", "period", EVERY),
    ("setup_wns_start_ps", "start_setup_ps", "ps", EVERY),
    ("setup_tns_start_ps", "start_tns_ps", "ps", EVERY),
    ("hold_wns_start_ps", "start_hold_ps", "ps", EVERY),
    ("hold_tns_start_ps", "start_hold_tns_ps", "ps", EVERY),
    ("setup_wns_ps", "setup_ps", "ps", EVERY),
    ("setup_tns_ps", "tns_ps", "ps", EVERY),
    ("hold_wns_ps", "hold_ps", "ps", EVERY),
    ("hold_tns_ps", "hold_tns_ps", "ps", EVERY),
    ("start_instances", "start_instances", "count", EVERY),
    ("end_instances", "end_instances", "count", LAYOUT_EDITS),
    ("added", "added", "count", ROUNDS),
    ("resized", "resized", "count", EVERY),
    ("removed", "removed", "count", EVERY),
    ("changed_pct", "changed_pct", "pct", ROUNDS),
    ("slvt_pct", "slvt_pct", "pct", ROUNDS),
    ("spares", "spares", "count", RESERVE_ONLY),
    ("tie_cells", "tie_cells", "count", RESERVE_ONLY),
    ("decap_cells", "decap_cells", "count", RESERVE_ONLY),
    ("moved", "moved", "count", LAYOUT_EDITS),
    ("nets_rerouted", "nets_rerouted", "count", LAYOUT_EDITS),
    ("spares_used", "gates", "count", (METAL,)),
    ("spares_left", "spares_left", "count", (METAL,)),
    ("drc_violations", "drc_violations", "count", EVERY),
    ("antenna_violations", "antenna_violations", "count", EVERY),
)


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def read(path):
    if not os.path.isfile(path):
        raise Failure("missing " + path)
    with open(path) as stream:
        return stream.read()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"cannot parse {text} in {where}") from None


def write_atomic(path, text):
    with open(path + ".new", "w") as stream:
        stream.write(text)
    os.replace(path + ".new", path)


# input stamp

def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure("git " + " ".join(arguments) + ": " + result.stderr.strip())
    return result.stdout


def command_inputs(options):
    lines = ["commit " + git("rev-parse", "HEAD").strip()]
    lines.append("work tree " + ("modified" if git("status", "--porcelain").strip() else "clean"))
    missing = []
    for path in options.files:
        if not os.path.isfile(path):
            missing.append(path)
            continue
        lines.append(f"{sha256(path)}  {path}")
    for path in missing:
        if "*" in path:
            print("FAIL no input matches " + path)
        else:
            print("FAIL missing input " + path)
    if missing:
        return 1

    text = "\n".join(lines) + "\n"
    if os.path.isfile(options.out) and read(options.out) == text:
        return 0
    write_atomic(options.out, text)
    return 0


# budget table

def sections(text):
    """Each list-table of an RST document as rows of cells, keyed by the heading above it."""
    lines = text.splitlines()
    tables = {}
    heading = None
    index = 0
    while index < len(lines):
        line = lines[index]
        following = lines[index + 1] if index + 1 < len(lines) else ""
        if line.strip() and re.fullmatch(r"([=~-])\1{2,}", following) and len(following) >= len(line.rstrip()):
            heading = line.strip()
            index += 2
            continue
        if line.strip().startswith(".. list-table::"):
            rows = []
            index += 1
            while index < len(lines) and (not lines[index].strip() or lines[index].startswith(" ")):
                cell = lines[index].strip()
                if cell.startswith("* - "):
                    rows.append([cell[4:]])
                elif cell.startswith("- ") and rows:
                    rows[-1].append(cell[2:])
                elif cell and not cell.startswith(":") and rows:
                    rows[-1][-1] += " " + cell
                index += 1
            tables.setdefault(heading, []).append([[plain(cell) for cell in row] for row in rows])
            continue
        index += 1
    return tables


def plain(cell):
    return cell.replace("``", "").strip()


def table(tables, heading, header, where):
    for rows in tables.get(heading, []):
        if rows and rows[0] == list(header):
            return rows[1:]
    raise Failure(f"no table with the columns {', '.join(header)} under {heading} in {where}")


def sdc_value(text, pattern, where):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise Failure(f"cannot find {pattern} in {where}")
    return number(match.group(1), where)


def share(text, where):
    match = re.fullmatch(r"(\d+(?:\.\d+)?)%", text)
    if not match:
        raise Failure(f"cannot parse the share {text} in {where}")
    return float(match.group(1)) / 100


def command_budgets(options):
    doc = read(options.doc)
    tables = sections(doc)
    at_revision = options.revision in ("rev880", "rev880_1.1", "rev880_1.2", "rev880_1.3", "rev880_1.4", "rev880_1.5")

    # periods from the functional and shift constraints of each level
    frozen_periods = {}
    periods = {}
    shift_periods = {}
    sdc_text = {}
    for level in options.levels:
        func = os.path.join(options.constraints, level, "func.sdc")
        text = read(func)
        sdc_text[level] = text
        frozen_periods[level] = sdc_value(text, r"^set clk_period ([\d.]+)", func)
        periods[level] = frozen_periods[level]
        if at_revision:
            revision = os.path.join(options.constraints, level, "func_880.sdc")
            periods[level] = sdc_value(read(revision), r"^set ::sch_repair_clk_period ([\d.]+)", revision)
        shift = os.path.join(options.constraints, level, "shift.sdc")
        shift_periods[level] = sdc_value(read(shift), r"^set clk_period ([\d.]+)", shift)
    if not re.search(r"create_generated_clock -name cfg_clk .*-divide_by 2", sdc_text[TOP]):
        raise Failure(f"cfg_clk is not clk divided by two in {options.constraints}/{TOP}/func.sdc")

    prose = " ".join(doc.split())
    match = re.search(r"In the shift mode every port of every level is at (\d+)% of the (\d+) ns period", prose)
    if not match:
        raise Failure("no share of the shift mode in " + options.doc)
    shift_share = float(match.group(1)) / 100
    if "the minimum delays are 0" not in prose:
        raise Failure("no minimum delay in " + options.doc)

    rows = []

    # partitions
    partition_rows = table(tables, "Derivation", ("Ports", "Delay", "Value"), options.doc)
    for level in options.levels:
        if level == TOP:
            continue
        written = {float(value) for value in re.findall(r"expr \{([\d.]+) \* \$clk_period\}", sdc_text[level])}
        stated = set()
        for ports, delay, value in partition_rows:
            match = re.fullmatch(r"(input|output) delay (\S+)", delay)
            if not match:
                raise Failure(f"cannot parse the delay {delay} in {options.doc}")
            fraction = share(match.group(2), options.doc)
            stated.add(fraction)
            if fraction not in written:
                raise Failure(f"{level}: share {match.group(2)} of {ports} is not in its functional constraints")
            frozen = number(value.removesuffix(" ps"), options.doc)
            if abs(frozen - fraction * frozen_periods[level]) > 0.06:
                raise Failure(f"{ports}: {value} is not {match.group(2)} of {frozen_periods[level]} ps in {options.doc}")
            rows.append((level, "func", ports, match.group(1), "clk", periods[level], fraction))
        if written - stated:
            extra = ", ".join(f"{value:.0%}" for value in sorted(written - stated))
            raise Failure(f"{level}: shares {extra} of its functional constraints are not in {options.doc}")
        rows.append((level, "shift", "every port", "input and output", "clk", shift_periods[level], shift_share))

    # top-level ports
    top_rows = table(tables, "Top-level ports", ("Interface", "Ports", "Clock", "Share"), options.doc)
    written = {(clock, float(value)) for clock, value in
               re.findall(r"^port_budget (clk|cfg_clk) (?:\$clk_period|\[expr \{[^}]*\}\]) ([\d.]+) ",
                          sdc_text[TOP], re.MULTILINE)}
    stated = set()
    for interface, ports, clock, text in top_rows:
        if clock not in ("clk", "cfg_clk"):
            raise Failure(f"{interface}: unknown clock {clock} in {options.doc}")
        fraction = share(text, options.doc)
        stated.add((clock, fraction))
        if (clock, fraction) not in written:
            raise Failure(f"{TOP}: share {text} of {clock} for {interface} is not in its functional constraints")
        scale = 2 if clock == "cfg_clk" else 1
        rows.append((TOP, "func", f"{interface} ({ports})", "input and output", clock, scale * periods[TOP], fraction))
        rows.append((TOP, "shift", f"{interface} ({ports})", "input and output", clock, scale * shift_periods[TOP],
                     shift_share))
    if written - stated:
        extra = ", ".join(f"{value:.0%} of {clock}" for clock, value in sorted(written - stated))
        raise Failure(f"{TOP}: shares {extra} of its functional constraints are not in {options.doc}")

    out = [f"# generated by {SCRIPT} from Port budgets (Derivation, Top-level ports) and the functional and shift "
           f"constraints, for {options.revision}",
           "# every delay counts from the mean clock arrival at the level's registers, and every minimum delay is 0",
           "level\tmode\tports\tdelay\tclock\tperiod_ps\tshare_pct\tmax_delay_ps"]
    for level, mode, ports, direction, clock, period, fraction in rows:
        out.append(f"{level}\t{mode}\t{ports}\t{direction}\t{clock}\t{period:.2f}\t{fraction * 100:.0f}\t"
                   f"{fraction * period:.1f}")
    write_atomic(options.out, "\n".join(out) + "\n")
    return 0


# ECO record

def command_eco(options):
    rounds = [entry.split(":", 1)[0] for entry in options.records]
    changes = sorted({name for name in rounds if not name.isdigit() and name not in LAYOUT_EDITS})
    records = "the record of each ECO round of the 880 MHz revision"
    records += "".join(f" and of the {change} change" for change in changes)
    if RESERVE in rounds:
        records += " and of the ECO reserve"
    if METAL in rounds:
        records += " and of the metal-only fix"
    out = [f"# generated by {SCRIPT} from {records}",
           "# slack in ps on the flow's extraction, instances without fill and taps, and - where a stage has no "
           "such figure",
           "\t".join(["round", "level"] + [column for column, _, _, _ in ECO_COLUMNS])]
    for entry in options.records:
        round_number, level, path = entry.split(":", 2)
        stage = round_number if round_number in LAYOUT_EDITS else "round"
        values = {}
        for line in read(path).splitlines():
            if not line.strip():
                continue
            fields = line.split("\t")
            if len(fields) != 2:
                raise Failure(f"cannot parse {line!r} in {path}")
            values[fields[0]] = number(fields[1], path)
        cells = [round_number, level]
        for _, key, kind, stages in ECO_COLUMNS:
            if stage not in stages:
                cells.append("-")
                continue
            if key not in values:
                raise Failure(f"no {key} in {path}")
            value = values[key]
            if kind == "count":
                if value != int(value):
                    raise Failure(f"cannot parse {key} {value} in {path}")
                cells.append(str(int(value)))
            else:
                cells.append(f"{value:.1f}" if kind == "ps" else f"{value:.2f}")
        if stage == RESERVE:
            check_reserve(level, path, values)
        elif stage == METAL:
            check_metal(level, path, values)
        else:
            check_round(level, path, values)
        out.append("\t".join(cells))
    write_atomic(options.out, "\n".join(out) + "\n")
    return 0


def check_round(level, path, values):
    changed = values["added"] + values["resized"] + values["removed"]
    share_pct = 100 * changed / values["start_instances"]
    if abs(share_pct - values["changed_pct"]) > 0.01:
        raise Failure(f"{level}: {changed:.0f} changes of {values['start_instances']:.0f} instances are "
                      f"{share_pct:.2f}%, not the {values['changed_pct']}% in {path}")
    changes = path.removesuffix(".txt") + ".changes.tsv"
    listed = {"added": 0, "resized": 0, "removed": 0}
    for line in read(changes).splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 3:
            raise Failure(f"cannot parse {line!r} in {changes}")
        kind = "added" if fields[1] == "-" else "removed" if fields[2] == "-" else "resized"
        listed[kind] += 1
    for kind, count in listed.items():
        if count != values[kind]:
            raise Failure(f"{level}: {changes} lists {count} {kind}, {path} counts {values[kind]:.0f}")


# a metal-only fix keeps every instance where and as it was
def check_metal(level, path, values):
    kept = values["start_instances"] == values["end_instances"]
    if not kept or any(values[kind] for kind in ("added", "moved", "removed", "resized")):
        raise Failure(f"{level}: {path} is no metal-only change: {values['start_instances']:.0f} and "
                      f"{values['end_instances']:.0f} instances, {values['added']:.0f} added, {values['moved']:.0f} "
                      f"moved, {values['removed']:.0f} removed, {values['resized']:.0f} resized")


# the reserve only adds its spares and tie cells, and its cell list counts them by master
def check_reserve(level, path, values):
    added = values["spares"] + values["tie_cells"]
    if values["start_instances"] + added - values["removed"] != values["end_instances"]:
        raise Failure(f"{level}: {values['start_instances']:.0f} instances, {added:.0f} spares and tie cells and "
                      f"{values['removed']:.0f} removed are not the {values['end_instances']:.0f} in {path}")
    cells = path.removesuffix(".txt") + ".cells.tsv"
    listed = 0
    for line in read(cells).splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 2 or not fields[1].isdigit():
            raise Failure(f"cannot parse {line!r} in {cells}")
        listed += int(fields[1])
    if listed != added:
        raise Failure(f"{level}: {cells} lists {listed} spares and tie cells, {path} counts {added:.0f}")


# manifest

def package_name(sources, relative_path):
    """The package file that a layout output becomes, or None for one that the package does not hold."""
    for level, source in sources.items():
        prefix = f"{source.rstrip('/')}/{level}/"
        if not relative_path.startswith(prefix):
            continue
        parts = relative_path[len(prefix):].split("/")
        if len(parts) != 2:
            continue
        folder, name = parts
        if folder == "layout" and name == "final.gds":
            return f"{level}/{level}.gds"
        if folder == "abstract" and (name == f"{level}.lef" or name in (f"{level}_{corner}.lib" for corner in CORNERS)):
            return f"{level}/{name}"
    return None


def level_values(pairs, levels, option):
    values = {}
    for pair in pairs:
        level, _, value = pair.partition("=")
        if level not in levels or not value:
            raise Failure(f"cannot parse {option} {pair}")
        values[level] = value
    return values


def command_manifest(options):
    package = options.package
    failures = []
    sources = {level: options.source for level in options.levels}
    sources.update(level_values(options.level_source, options.levels, "--level-source"))
    runs = {level: level + options.signoff_suffix for level in options.levels}
    runs.update(level_values(options.level_run, options.levels, "--level-run"))

    # completeness
    expected = []
    for level in options.levels:
        expected += [f"{level}/{level}.{suffix}" for suffix in ("gds", "lef", "v", "spef")]
        expected += [f"{level}/{level}_supplies.v"] + [f"{level}/{level}_{corner}.lib" for corner in CORNERS]
    expected += options.tables
    for name in expected:
        path = os.path.join(package, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"missing {name}")
    for level in options.levels:
        for mode in ("func", "shift"):
            if not glob.glob(os.path.join(package, level, f"{level}_{mode}*.sdc")):
                failures.append(f"missing {level}/{level}_{mode}*.sdc")
    if os.path.isdir(package):
        for entry in sorted(os.listdir(package)):
            if os.path.isdir(os.path.join(package, entry)) and entry not in options.levels:
                failures.append(f"{entry}/ is not a level of the package")

    files = []
    for folder, _, names in os.walk(package):
        for name in names:
            path = os.path.relpath(os.path.join(folder, name), package)
            if path not in ("manifest.tsv", "SHA256SUMS") and not name.endswith(".new"):
                files.append(path)
    files.sort()
    digests = {path: sha256(os.path.join(package, path)) for path in files}

    # the databases that sign-off passed
    signoff_lines = []
    for level in options.levels:
        run = runs[level]
        report_path = os.path.join(options.signoff_dir, run, "report.json")
        if not os.path.isfile(report_path):
            failures.append(f"{level}: missing {report_path}")
            continue
        try:
            with open(report_path) as stream:
                report = json.load(stream)
            verdict = report["verdict"]
            inputs = report["inputs"]
            version = report["version"]
        except (ValueError, KeyError) as error:
            failures.append(f"{level}: cannot read {report_path}: {error}")
            continue
        if verdict != "PASS":
            failures.append(f"{level}: sign-off run {run} gave {verdict}")
        for own in ("final.gds", "final.def"):
            source = f"{sources[level]}/{level}/layout/{own}"
            if source not in inputs:
                failures.append(f"{level}: sign-off run {run} did not read {source}")
            elif own == "final.def" and (not os.path.isfile(source) or sha256(source) != inputs[source]):
                failures.append(f"{level}: {source} differs from the one that sign-off run {run} judged")
        compared = 0
        for source, digest in sorted(inputs.items()):
            name = package_name(sources, source)
            if name is None:
                continue
            compared += 1
            if digests.get(name) != digest:
                failures.append(f"{level}: {name} differs from {source} as sign-off run {run} judged it")
        views = "its GDS and DEF" if compared == 1 else f"its GDS, its DEF and {compared - 1} partition views"
        signoff_lines.append(f"# signoff\t{level}\t{run}\tSIGNOFF {verdict}\tsignoff {version}\t"
                             f"{views} as judged")

    if failures:
        for failure in failures:
            print("FAIL " + failure)
        return 1

    commit, tree = None, None
    for line in read(options.inputs).splitlines()[:2]:
        if line.startswith("commit "):
            commit = line.split()[1]
        elif line.startswith("work tree "):
            tree = line.split()[2]
    if not commit or not tree:
        print("FAIL no commit in " + options.inputs)
        return 1

    lines = [f"# generated by {SCRIPT} for make handoff",
             f"# revision\t{options.revision}",
             f"# commit\t{commit}\t{tree}"]
    lines += signoff_lines
    lines.append("file\tbytes\tsha256")
    lines += [f"{path}\t{os.path.getsize(os.path.join(package, path))}\t{digests[path]}" for path in files]
    out = options.out or os.path.join(package, "manifest.tsv")
    sums = os.path.join(os.path.dirname(out), "SHA256SUMS")
    write_atomic(sums, "".join(f"{digests[path]}  {path}\n" for path in files))
    write_atomic(out, "\n".join(lines) + "\n")
    print(f"handoff: {options.revision} holds {len(files)} files, commit {commit[:7]} ({tree})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    inputs = commands.add_parser("inputs", help="sha256 of every input, rewritten only when one changes")
    inputs.add_argument("--out", required=True)
    inputs.add_argument("files", nargs="*")

    budgets = commands.add_parser("budgets", help="the port budgets as a plain table")
    budgets.add_argument("--revision", required=True, choices=("rev850", "rev880", "rev880_1.1", "rev880_1.2", "rev880_1.3",
                                                                  "rev880_1.4", "rev880_1.5", "rev850_1.5"))
    budgets.add_argument("--doc", default="doc/budgets.rst")
    budgets.add_argument("--constraints", default="constraints")
    budgets.add_argument("--levels", nargs="+", required=True)
    budgets.add_argument("--out", required=True)

    eco = commands.add_parser("eco", help="the ECO rounds as a plain table")
    eco.add_argument("--out", required=True)
    eco.add_argument("records", nargs="+", metavar="ROUND:LEVEL:RECORD")

    manifest = commands.add_parser("manifest", help="check the package and list its files")
    manifest.add_argument("--revision", required=True)
    manifest.add_argument("--package", required=True)
    manifest.add_argument("--source", required=True, help="the folder that holds each level's layout and abstract")
    manifest.add_argument("--levels", nargs="+", required=True)
    manifest.add_argument("--tables", nargs="*", default=[])
    manifest.add_argument("--inputs", required=True, help="the input stamp, which gives the commit")
    manifest.add_argument("--signoff-dir", default="build/signoff")
    manifest.add_argument("--signoff-suffix", default="")
    manifest.add_argument("--level-source", action="append", default=[], metavar="LEVEL=FOLDER",
                          help="a level's own folder, where it is not the package's")
    manifest.add_argument("--level-run", action="append", default=[], metavar="LEVEL=RUN",
                          help="the sign-off run that judged a level, where it is not the level and suffix")
    manifest.add_argument("--out", help="default: manifest.tsv in the package")

    options = parser.parse_args()
    os.chdir(ROOT)
    handlers = {"inputs": command_inputs, "budgets": command_budgets, "eco": command_eco,
                "manifest": command_manifest}
    try:
        return handlers[options.command](options)
    except Failure as failure:
        print("FAIL " + str(failure))
        return 1


if __name__ == "__main__":
    sys.exit(main())
