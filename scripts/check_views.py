#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views read back against the block
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TCL = ROOT / "scripts" / "check_views.tcl"
CORNERS = ["SS", "FF", "TT"]
PARTS = ["layout", "gds", "flat", "netlist", "shift", "model"]


# ---------------------------------------------------------------- tool sessions
def run_session(part, corner, views, data, logs, timeout, drivers):
    name = f"check_views_{part}" + (f"_{corner}" if corner else "") + ("_drivers" if drivers else "")
    log = logs / f"{name}.log"
    env = dict(os.environ, MRT_CHECK_PART=part, MRT_CHECK_CORNER=corner, MRT_CHECK_DRIVERS=str(int(drivers)),
               MRT_CHECK_VIEWS=str(views), MRT_CHECK_DATA=str(data))
    command = ["openroad", "-no_init", "-no_splash", "-exit", str(TCL)]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=ROOT)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if re.match(r"(model \S+ (input|output) |pins |macros facing|worst slack|supply |abstract:|obstructed|mrt\S* +\d+ instances|Found \d+)", line):
            print(f"  {line}")
    if status == 0 and f"PASS: check_views {part}" in text:
        return []
    failures = [line for line in text.splitlines() if line.startswith("FAIL: ")]
    if not failures:
        failures = [f"FAIL: check_views {part}: status {status}, no verdict in {log}"]
    return failures


# ---------------------------------------------------------------- GDS
# KLayout reads the stream as the NIC's merge would, and the top cell must
# hold every instance of the block.
def check_gds(views, data):
    problems = []
    figures_path = data / "block.tcl"
    if not figures_path.is_file():
        return [f"{figures_path} is missing, run the layout part first"]
    figures = figures_path.read_text()
    instances = int(re.search(r"instances (\d+)", figures).group(1))
    width, height = (float(value) for value in re.search(r"die \{(\S+) (\S+)\}", figures).groups())
    gds = views / "mrt.gds"
    if not gds.is_file():
        return [f"{gds} is missing"]
    try:
        import klayout.db as kdb
    except ImportError:
        return ["the klayout module is missing; run with $PYTHON_EXE"]
    layout = kdb.Layout()
    layout.read(str(gds))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["mrt"]:
        return [f"top cells are {tops}, not mrt alone"]
    top = layout.top_cell()
    placed = 0
    empty = set()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if re.search(r"_ASAP7_75t_|^fakeram7_", cell.name):
            placed += instance.size()
            if cell.bbox().empty():
                empty.add(cell.name)
    box = top.dbbox()
    print(f"  mrt.gds: {placed} instances, {instances} in the block; "
          f"extent {box.width():.3f} x {box.height():.3f} um, die {width:.3f} x {height:.3f} um")
    if empty:
        print(f"  mrt.gds: cells without layout: {' '.join(sorted(empty))}")
    if placed != instances:
        problems.append(f"mrt.gds has {placed} instances, the block {instances}")
    if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
        problems.append(f"mrt.gds reaches outside the die: {box}")
    if box.width() < 0.99 * width or box.height() < 0.99 * height:
        problems.append(f"mrt.gds covers {box.width():.3f} x {box.height():.3f} um of the die")
    return [f"FAIL: check_views gds: {text}" for text in problems]


# ---------------------------------------------------------------- damaged copies
# A copy of the views with one fault put in, which the check must report.
def damage(kind, views, workdir):
    if workdir.exists():
        shutil.rmtree(workdir)
    workdir.mkdir(parents=True)
    for path in views.iterdir():
        target = workdir / path.name
        if path.suffix in (".lef", ".lib", ".sdc"):
            shutil.copy(path, target)
        else:
            target.symlink_to(path.resolve())
    if kind == "lef":
        # Supply pins one layer down, as a grid without M9 straps would give
        lef = workdir / "mrt.lef"
        text = lef.read_text()
        text, count = re.subn(r"(PIN VSS\n(?:.*\n)*?\s*LAYER )M9", r"\1M8", text)
        if count == 0:
            sys.exit("error: no VSS pin to damage in the abstract")
        lef.write_text(text)
    else:
        # Every setup and hold arc 25 ps late
        for lib in workdir.glob("mrt_*.lib"):
            text = lib.read_text()
            text, count = re.subn(r'(_constraint\(scalar\) \{\s*values\(")(-?[0-9.]+)',
                                  lambda match: f"{match.group(1)}{float(match.group(2)) + 25.0:.5f}", text)
            if count == 0:
                sys.exit(f"error: no check arc to damage in {lib}")
            lib.write_text(text)
    return workdir


# ---------------------------------------------------------------- run
def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and compare them with the block.")
    parser.add_argument("--views", default="build/mrt/views")
    parser.add_argument("--parts", nargs="+", choices=PARTS, default=PARTS)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    parser.add_argument("--corrupt", choices=["lef", "lib"])
    parser.add_argument("--drivers", action="store_true", help="compare port timing with the SDC's driving cells")
    parser.add_argument("--workdir", default="build/mrt/views_bad")
    parser.add_argument("--timeout", type=int, default=int(os.environ.get("MRT_TIMEOUT", "3600")))
    args = parser.parse_args()

    build = Path(os.environ.get("MRT_BUILD_DIR", "build/mrt"))
    views = Path(args.views).resolve()
    data = (build / "views_check").resolve()
    logs = (build / "logs").resolve()
    data.mkdir(parents=True, exist_ok=True)
    logs.mkdir(parents=True, exist_ok=True)
    if args.corrupt:
        views = damage(args.corrupt, views, Path(args.workdir).resolve())
        data = views
        logs = views / "logs"
        logs.mkdir()
        for name in ["block.tcl"] + [f"flat_{corner}{suffix}.tcl" for corner in CORNERS for suffix in ("", "_drivers")]:
            source = build.resolve() / "views_check" / name
            if source.is_file():
                shutil.copy(source, data / name)

    failures = []
    failed = []
    for part in PARTS:
        if part not in args.parts:
            continue
        print(f"check_views: {part}")
        found = len(failures)
        if part == "gds":
            failures += check_gds(views, data)
        elif part in ("flat", "model"):
            for corner in args.corners:
                failures += run_session(part, corner, views, data, logs, args.timeout, args.drivers)
        else:
            failures += run_session(part, "", views, data, logs, args.timeout, False)
        if len(failures) > found:
            failed.append(part)

    for line in failures:
        print(line)
    if failures:
        print(f"FAIL: check_views: {' '.join(failed)} of {views}")
        return 1
    print(f"PASS: check_views: {' '.join(args.parts)} of {views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
