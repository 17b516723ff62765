"""Design description of the patched copy for sign-off"""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the frozen design description")
    parser.add_argument("copy", help="root of the patched copy, relative to the project root")
    parser.add_argument("--runs", nargs="*", default=[], help="plusargs of the runs that the patch adds")
    parser.add_argument("--period-ns", type=float, help="the core clock's period, where it differs from the design's")
    parser.add_argument("--sdc", nargs="*", help="the flow's constraint files, where they differ from the design's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    copy = Path(args.copy)

    # Point the sources, the bench and the model at the copy
    def moved(path):
        target = copy / path
        if not target.exists():
            raise SystemExit(f"frames_design: {target} is missing from the copy")
        return str(target)

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    for run in args.runs:
        if run in design["bench"]["plusargs"]:
            raise SystemExit(f"frames_design: run {run} is already listed")
        design["bench"]["plusargs"].append(run)
    if args.period_ns is not None:
        clock = design["clocks"][0]
        if clock["port"] != "clk":
            raise SystemExit("frames_design: the first clock is not clk")
        clock["period_ns"] = args.period_ns
        clock["target_ns"] = args.period_ns
    if args.sdc:
        for path in args.sdc:
            if not Path(path).exists():
                raise SystemExit(f"frames_design: {path} is missing")
        design["flow"]["sdc"] = args.sdc
    if len(design["bench"]["plusargs"]) > 12:
        raise SystemExit("frames_design: the bench may hold twelve runs at most")
    Path(args.out).write_text(json.dumps(design, indent=1) + "\n")
    print(f"frames_design: {len(design['files'])} sources and {len(design['bench']['plusargs'])} runs in {args.out}")


if __name__ == "__main__":
    main()
