#!/usr/bin/env python3
"""Apply the late kit update to a copy of the installed ASAP7 kit: the cell ban and the wire capacitance rise."""

import argparse
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

# Smallest drives of the four-input AOI and OAI cells and of XOR2 and XNOR2, banned in every Vt
BANNED_CELLS = [
    "AOI22xp33", "AOI211xp5", "AOI31xp33", "A2O1A1Ixp33",
    "OAI22xp33", "OAI211xp5", "OAI31xp33", "O2A1O1Ixp33",
    "XOR2xp5", "XNOR2xp5",
]
VT_SUFFIXES = ["R", "L", "SL"]

# Capacitance factor by routing layer, M1 to M7
CAPACITANCE_SCALE = {1: 1.12, 2: 1.12, 3: 1.12, 4: 1.06, 5: 1.06, 6: 1.06, 7: 1.06}

# Liberty files that the flow and sign-off read, as the kit names them
LIBERTY_GROUPS = [
    ("AO", "211120", ".lib.gz"),
    ("INVBUF", "220122", ".lib.gz"),
    ("OA", "211120", ".lib.gz"),
    ("SEQ", "220123", ".lib"),
    ("SIMPLE", "211120", ".lib.gz"),
]
LIBERTY_VTS = ["LVT", "RVT", "SLVT"]
LIBERTY_CORNERS = ["SS", "TT", "FF"]

# Tables of the extraction rules that hold capacitance. RESOVER tables hold resistance only.
CAPACITANCE_TABLES = ("OVER", "UNDER", "OVERUNDER", "DIAGUNDER")
REQUIRED_TABLES = ("OVER", "UNDER", "DIAGUNDER")


class KitError(Exception):
    pass


def master_names(bases):
    return [f"{base}_ASAP7_75t_{vt}" for base in bases for vt in VT_SUFFIXES]


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def write_text(path, text):
    if path.suffix == ".gz":
        # A fixed time stamp makes each copy the same, byte for byte, from run to run.
        with open(path, "wb") as raw:
            with gzip.GzipFile(filename="", mode="wb", fileobj=raw, compresslevel=6, mtime=0) as handle:
                handle.write(text.encode())
    else:
        path.write_text(text)


def liberty_files(platform):
    files = []
    for corner in LIBERTY_CORNERS:
        for vt in LIBERTY_VTS:
            for group, date, suffix in LIBERTY_GROUPS:
                path = platform / "lib" / "NLDM" / f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}{suffix}"
                if not path.is_file():
                    raise KitError(f"Liberty file not found: {path}")
                files.append((corner, path))
    return files


# Cell ban
# Each banned cell gets the dont_use attribute in every corner's copy. The cells stay in the library, so that
# the frozen database still reads and its banned instances can be timed until they are replaced.
def ban_cells(platform, out_dir, masters, log):
    cell_header = re.compile(r"^(\s*)cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{\s*$")
    found = {(master, corner): [] for master in masters for corner in LIBERTY_CORNERS}
    lib_out = out_dir / "lib"
    lib_out.mkdir(parents=True)
    for corner, source in liberty_files(platform):
        with open_text(source) as handle:
            lines = handle.read().split("\n")
        edited = []
        current = None
        for line in lines:
            match = cell_header.match(line)
            if match:
                current = match.group(2) if match.group(2) in masters else None
                edited.append(line)
                if current:
                    found[(current, corner)].append(source.name)
                    edited.append(f"{match.group(1)}  dont_use : true ;")
                    log(f"ban  {current:26s} {source.name:45s} dont_use false -> true")
                continue
            if current and re.match(r"^\s*dont_use\s*:", line):
                raise KitError(f"{current} in {source.name} already has a dont_use attribute")
            edited.append(line)
        write_text(lib_out / source.name, "\n".join(edited))
    missing = [f"{master} ({corner})" for (master, corner), files in found.items() if not files]
    if missing:
        raise KitError("banned cell not found in the Liberty files: " + ", ".join(missing))
    doubled = [f"{master} ({corner})" for (master, corner), files in found.items() if len(files) > 1]
    if doubled:
        raise KitError("banned cell found in more than one Liberty file of a corner: " + ", ".join(doubled))
    (out_dir / "banned_cells.txt").write_text("\n".join(masters) + "\n")


def scaled(value, factor):
    return f"{float(value) * factor:g}"


# Extraction rules
# Each data row of a capacitance table reads: distance, coupling capacitance to the neighbour on the same
# layer, fringe capacitance (to the planes above and below, or to the diagonal neighbour in DIAGUNDER), and
# resistance. The table belongs to the layer of the wire it describes, so both capacitance columns of every
# table of Metal 1 to 7 are scaled by that layer's factor. Distance and resistance stay.
def scale_rules(source, target, log):
    header = re.compile(r"^Metal (\d+) (RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b(.*)$")
    lines = source.read_text().split("\n")
    edited = []
    layer = kind = table = None
    rows = {}
    tables = {number: set() for number in CAPACITANCE_SCALE}
    for line in lines:
        match = header.match(line)
        if match:
            layer = int(match.group(1))
            kind = match.group(2)
            if kind == "OVER" and "UNDER" in match.group(3):
                kind = "OVERUNDER"
            table = line.strip()
            edited.append(line)
            continue
        if line.startswith("END DIST") or line.startswith("DIST count") or line.startswith("WIDTH Table"):
            edited.append(line)
            continue
        fields = line.split()
        numeric = len(fields) == 4 and all(re.fullmatch(r"[-+0-9.eE]+", field) for field in fields)
        if not numeric or layer not in CAPACITANCE_SCALE or kind not in CAPACITANCE_TABLES:
            edited.append(line)
            continue
        factor = CAPACITANCE_SCALE[layer]
        new_fields = [fields[0], scaled(fields[1], factor), scaled(fields[2], factor), fields[3]]
        if table not in rows:
            rows[table] = [0, f"{fields[1]} {fields[2]} -> {new_fields[1]} {new_fields[2]}"]
        rows[table][0] += 1
        tables[layer].add(kind)
        edited.append(" ".join(new_fields))
    for table, (count, first) in rows.items():
        layer = int(table.split()[1])
        log(f"rcx  M{layer} {table:28s} {count:3d} rows x{CAPACITANCE_SCALE[layer]:.2f}, first row coupling fringe {first}")
    for layer, kinds in tables.items():
        absent = [kind for kind in REQUIRED_TABLES if kind not in kinds]
        if absent:
            raise KitError(f"{source.name}: no {', '.join(absent)} capacitance table with data for Metal {layer}")
    target.write_text("\n".join(edited))


# Layer RC of the estimates
# Only the per-layer values change. The set_wire_rc lines are one value for wires on any layer, left as the kit
# has them, because the stages that estimate from them (placement) are not run again after the update.
def scale_layer_rc(source, target, log):
    layer_line = re.compile(r"^(set_layer_rc\s+-layer\s+M(\d+)\s+.*-capacitance\s+)(\S+)(.*)$")
    edited = []
    seen = set()
    for line in source.read_text().split("\n"):
        match = layer_line.match(line)
        if match and int(match.group(2)) in CAPACITANCE_SCALE:
            layer = int(match.group(2))
            old = match.group(3)
            new = f"{float(old) * CAPACITANCE_SCALE[layer]:.5E}"
            log(f"rc   M{layer} {source.name} capacitance {old} -> {new}")
            seen.add(layer)
            line = f"{match.group(1)}{new}{match.group(4)}"
        edited.append(line)
    missing = sorted(set(CAPACITANCE_SCALE) - seen)
    if missing:
        raise KitError(f"{source.name}: no set_layer_rc capacitance for " + ", ".join(f"M{layer}" for layer in missing))
    target.write_text("\n".join(edited))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder that receives the updated copy; it is replaced")
    parser.add_argument("--platform", help="installed ASAP7 platform; default $FLOW_HOME/platforms/asap7")
    parser.add_argument("--ban", action="append", default=[],
                        help="another cell to ban in every Vt, named without the Vt suffix")
    args = parser.parse_args()

    if args.platform:
        platform = Path(args.platform)
    elif os.environ.get("FLOW_HOME"):
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    else:
        print("kit update: FAIL, FLOW_HOME is not set and no --platform was given")
        return 1
    out_dir = Path(args.out)
    work_dir = out_dir.with_name(out_dir.name + ".partial")
    report = []

    def log(text):
        print(text)
        report.append(text)

    try:
        if work_dir.exists():
            shutil.rmtree(work_dir)
        work_dir.mkdir(parents=True)
        masters = master_names(BANNED_CELLS + args.ban)
        ban_cells(platform, work_dir, masters, log)
        for name, edit in (("rcx_patterns.rules", scale_rules), ("setRC.tcl", scale_layer_rc)):
            source = platform / name
            if not source.is_file():
                raise KitError(f"kit file not found: {source}")
            edit(source, work_dir / name, log)
    except (KitError, OSError) as error:
        shutil.rmtree(work_dir, ignore_errors=True)
        print(f"kit update: FAIL, {error}")
        return 1

    summary = (f"kit update: PASS, {len(masters)} cells banned in {len(LIBERTY_CORNERS)} corners, "
               f"capacitance x1.12 on M1-M3 and x1.06 on M4-M7 in rcx_patterns.rules and setRC.tcl")
    report.append(summary)
    (work_dir / "kit_update.txt").write_text("\n".join(report) + "\n")
    if out_dir.exists():
        shutil.rmtree(out_dir)
    work_dir.rename(out_dir)
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
