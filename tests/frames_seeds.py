#!/usr/bin/env python3
"""Frame-count run at many seeds and clock periods

Builds the testbench of each revision on its RTL copy, as its design description lists them, runs
the test frames at every seed and clock period given, and passes only when every run passes. For
each revision and period it prints the runs that passed, the offsets at which FRAMES and EXCESS
step and the distance to the REGION step, and how many runs took the phase nearest a falling clk
edge because no preferred phase came. A run that passes without printing one of those lines fails,
since its sweep cannot be read.
"""

import argparse
import concurrent.futures
import json
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

RUN_SECONDS = 300
FRAMES_LINE = re.compile(r"FRAMES after the write, by offset: ([01]+)$")
EXCESS_LINE = re.compile(r"EXCESS after the write, by offset: ([01]+)$")
REGION_LINE = re.compile(r"REGION steps (\d+) offsets after FRAMES")
FALLBACK_LINE = re.compile(r"sweep phase ([0-9.]+) ns from a falling clk edge")
ERROR_LINE = re.compile(r"ERROR: (.*)$")


def seed_list(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            seeds.extend(range(int(low), int(high) + 1))
        else:
            seeds.append(int(part))
    return seeds


def build(name, design_path, cells, out, jobs):
    design = json.loads(Path(design_path).read_text())
    root = Path(design["bench"]["files"][0]).parent.parent
    models = sorted(str(path) for path in (root / "tb" / "models").glob("*.v"))
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--output-split-cfuncs", "1000", "--output-groups", str(jobs), "--Mdir", str(folder / "obj"),
               "--top-module", design["bench"]["top"], "-o", "bench",
               *design["files"], *models, *cells, *design["bench"]["files"]]
    (folder / "build.cmd").write_text(" ".join(command) + "\n")
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    program = folder / "obj" / "bench"
    if result.returncode != 0 or not program.exists():
        raise SystemExit(f"frames_seeds: the bench of {name} did not build, see {folder / 'build.log'}")
    return program


def run(program, log_path, seed, period):
    command = [str(program), "+test=frames", f"+seed={seed}", f"+period_ns={period}"]
    start = time.time()
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        code = None
    return code, time.time() - start


def judge(log_path, code):
    """Verdict of one run: (passed, reason, FRAMES step, EXCESS step, REGION distance, fallback)"""
    lines = Path(log_path).read_text(errors="replace").splitlines()
    read = [line for line in lines if line.strip() and not line.startswith("- ")]
    frames = excess = region = fallback = None
    errors = []
    for line in lines:
        if match := FRAMES_LINE.search(line):
            frames = match.group(1)
        if match := EXCESS_LINE.search(line):
            excess = match.group(1)
        if match := REGION_LINE.search(line):
            region = int(match.group(1))
        if match := FALLBACK_LINE.search(line):
            fallback = float(match.group(1))
        if match := ERROR_LINE.search(line):
            errors.append(match.group(1))
    frames_step = frames.find("1") if frames else None
    excess_step = excess.find("1") if excess else None
    if code is None:
        return False, f"time-out after {RUN_SECONDS} s", frames_step, excess_step, region, fallback
    if code != 0 or not read or read[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        reason = errors[0] if errors else (read[-1] if read else "no output")
        if len(errors) > 1:
            reason += f" ({len(errors)} errors)"
        return False, reason, frames_step, excess_step, region, fallback
    if frames_step is None or excess_step is None or region is None:
        return False, "passed, but a sweep line is missing", frames_step, excess_step, region, fallback
    return True, "", frames_step, excess_step, region, fallback


def counted(values):
    count = Counter(value for value in values if value is not None)
    return ", ".join(f"{value} ({number})" for value, number in sorted(count.items())) or "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--revision", action="append", required=True, metavar="NAME=DESIGN",
                        help="a revision's name and the design description of its RTL copy")
    parser.add_argument("--cells", nargs="*", default=[], help="the kit's cell models")
    parser.add_argument("--seeds", default="1-20")
    parser.add_argument("--periods", nargs="+", default=["10", "12.5", "15"])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    seeds = seed_list(args.seeds)
    revisions = [text.split("=", 1) for text in args.revision]

    # Build the revisions' benches side by side, sharing the jobs
    share = max(1, args.jobs // len(revisions))
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(revisions)) as pool:
        for name, design in revisions:
            print(f"frames_seeds: building the bench of {name} from {design}", flush=True)
        builds = {name: pool.submit(build, name, design, args.cells, out, share) for name, design in revisions}
        programs = {name: future.result() for name, future in builds.items()}

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, _ in revisions:
            for period in args.periods:
                for seed in seeds:
                    log_path = out / name / f"frames.seed{seed}.period{period}.log"
                    jobs[(name, period, seed)] = (log_path, pool.submit(run, programs[name], log_path, seed, period))
    results = {}
    for key, (log_path, future) in jobs.items():
        code, seconds = future.result()
        results[key] = judge(log_path, code) + (seconds,)

    lines = []
    total = passed = 0
    lines.append(f"frames_seeds: test frames, seeds {args.seeds}, periods {' '.join(args.periods)} ns")
    lines.append(f"{'revision':<11} {'period':>6}  {'passed':>6}  {'FRAMES step':<16} {'EXCESS step':<16} "
                 f"{'REGION distance':<16} {'nearest phase':>13}")
    for name, _ in revisions:
        for period in args.periods:
            rows = [results[(name, period, seed)] for seed in seeds]
            good = sum(1 for row in rows if row[0])
            total += len(rows)
            passed += good
            lines.append(f"{name:<11} {period:>6}  {good:>3}/{len(rows):<2}  {counted(row[2] for row in rows):<16} "
                         f"{counted(row[3] for row in rows):<16} {counted(row[4] for row in rows):<16} "
                         f"{sum(1 for row in rows if row[5] is not None):>13}")
    lines.append("(offsets as value (runs); nearest phase: runs in which no preferred sweep phase came)")
    for (name, period, seed), row in results.items():
        if not row[0]:
            lines.append(f"FAIL {name} period {period} seed {seed}: {row[1]}")
    lines.append(f"frames_seeds: {passed} of {total} runs passed")
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    with open(out / "runs.csv", "w") as handle:
        handle.write("revision,period_ns,seed,passed,frames_step,excess_step,region_distance,nearest_phase_ns,seconds,reason\n")
        for (name, period, seed), row in results.items():
            values = ["" if value is None else str(value) for value in row[1:7]]
            handle.write(f"{name},{period},{seed},{int(row[0])},{values[1]},{values[2]},{values[3]},{values[4]},"
                         f"{row[6]:.1f},\"{values[0]}\"\n")
    print(text, end="")
    sys.exit(0 if passed == total and total > 0 else 1)


if __name__ == "__main__":
    main()
