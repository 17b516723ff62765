#!/usr/bin/env python3
# Run the parts of a check and count their results

import argparse
import re
import subprocess
import sys
import threading
import time

CLOSING = re.compile(r"^(?:[^:]+: )?(\d+) passed, (\d+) failed$")


def run_part(label, command, timeout, hide, log, lock, results):
    start = time.time()
    passed = failed = 0
    closing = None
    process = subprocess.Popen(["bash", "-o", "pipefail", "-c", command], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, errors="replace", start_new_session=True)

    # End the whole process group once the time is up
    timer = threading.Timer(timeout, lambda: subprocess.run(["kill", "--", f"-{process.pid}"], check=False))
    timer.start()
    for line in process.stdout:
        line = line.rstrip("\n")
        with lock:
            log.write(f"{label}: {line}\n")
            log.flush()
            if not (hide and hide.search(line)):
                print(f"{label}: {line}", flush=True)
        if line.startswith("PASS "):
            passed += 1
        elif line.startswith("FAIL "):
            failed += 1
        match = CLOSING.match(line)
        if match:
            closing = (int(match.group(1)), int(match.group(2)))
    code = process.wait()
    timer.cancel()
    seconds = time.time() - start

    # A part that stops early, crashes or miscounts fails even when it printed no FAIL line
    problems = []
    if seconds >= timeout:
        problems.append(f"timed out after {timeout:.0f} s")
    elif code != 0 and failed == 0:
        problems.append(f"exited with {code}")
    if passed + failed and closing is None:
        problems.append("printed no closing line")
    elif closing and closing != (passed, failed):
        problems.append(f"closing line says {closing[0]} passed, {closing[1]} failed, lines say {passed} and {failed}")
    with lock:
        for problem in problems:
            print(f"FAIL {label}: {problem}", flush=True)
            log.write(f"FAIL {label}: {problem}\n")
        print(f"{label}: done in {seconds:.0f} s, {passed} passed, {failed} failed", flush=True)
    results[label] = (passed, failed + len(problems), seconds)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for each part")
    parser.add_argument("--jobs", type=int, default=1, help="parts run at once")
    parser.add_argument("--expect", type=int, default=1, help="fewest results for a pass")
    parser.add_argument("--stop", action="store_true", help="skip the later parts once one fails")
    parser.add_argument("--hide", help="lines that go to the log only")
    parser.add_argument("parts", nargs="+", help="LABEL=COMMAND")
    arguments = parser.parse_args()

    parts = []
    for part in arguments.parts:
        label, separator, command = part.partition("=")
        if not separator or not command.strip():
            print(f"FAIL setup: part {part!r} is not LABEL=COMMAND")
            print(f"{arguments.name}: 0 passed, 1 failed")
            return 1
        parts.append((label.strip(), command))

    hide = re.compile(arguments.hide) if arguments.hide else None
    lock = threading.Lock()
    results = {}
    start = time.time()
    with open(arguments.log, "w") as log:
        pending = list(parts)
        running = []
        while pending or running:
            while pending and len(running) < arguments.jobs:
                label, command = pending.pop(0)
                print(f"{label}: started", flush=True)
                thread = threading.Thread(target=run_part,
                                          args=(label, command, arguments.timeout, hide, log, lock, results))
                thread.start()
                running.append(thread)
            running[0].join()
            running.pop(0)
            if arguments.stop and any(failed for _, failed, _ in results.values()):
                for label, _ in pending:
                    print(f"FAIL {label}: not run, an earlier part failed")
                    results[label] = (0, 1, 0.0)
                pending = []

    passed = sum(entry[0] for entry in results.values())
    failed = sum(entry[1] for entry in results.values())
    if passed + failed < arguments.expect:
        print(f"FAIL {arguments.name}: {passed + failed} results, expected at least {arguments.expect}")
        failed += 1
    print(f"{arguments.name}: {time.time() - start:.0f} s")
    print(f"{arguments.name}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
