#!/usr/bin/env python3
"""Judge one run of a generated Murphi checker from its log and exit code.

Usage: model_result.py pass LOG RC, or model_result.py fail LOG RC MESSAGE.
A time-out, a crash or a log without a summary is never taken as either.
"""
import re
import sys

TIMEOUT_RC = 124


def main():
    mode, log_path, rc_path = sys.argv[1:4]
    expected = sys.argv[4] if mode == "fail" else None
    name = log_path.rsplit("/", 1)[-1]

    with open(rc_path) as f:
        rc = int(f.read().strip())
    with open(log_path, errors="replace") as f:
        text = f.read()

    if rc == TIMEOUT_RC:
        sys.exit(f"{name}: FAIL, time-out")
    if rc > 128 or rc < 0:
        sys.exit(f"{name}: FAIL, checker crashed (exit {rc})")

    status = re.search(r"Status:\s*\n\s*(No error found\.|(\d+) error\(s\) found\.)", text)
    states = re.search(r"^\s*(\d+) states, (\d+) rules fired in (\d+)s\.", text, re.M)
    if not status or not states:
        sys.exit(f"{name}: FAIL, no summary in the log (exit {rc})")
    summary = f"{states.group(1)} states, {states.group(2)} rules, {states.group(3)} s"

    if mode == "pass":
        if status.group(1) != "No error found." or rc != 0:
            trace = re.search(r"error trace for the error:\s*\n\s*(.*)", text)
            what = trace.group(1).strip() if trace else "unparsed error"
            sys.exit(f"{name}: FAIL, {what} ({summary})")
        print(f"{name}: PASS, no error, {summary}")
        return

    if status.group(2) is None or rc == 0:
        sys.exit(f"{name}: FAIL, broken variant passed ({summary})")
    trace = re.search(r"error trace for the error:\s*\n\s*(.*)", text)
    if not trace or expected not in trace.group(1):
        what = trace.group(1).strip() if trace else "no trace"
        sys.exit(f"{name}: FAIL, expected '{expected}', got '{what}'")
    print(f"{name}: caught as expected, {trace.group(1).strip()} ({summary})")


if __name__ == "__main__":
    main()
