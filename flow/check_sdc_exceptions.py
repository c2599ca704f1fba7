#!/usr/bin/env python3
"""Fails on a written SDC whose path exceptions lost their endpoints.

A timing exception that named registers and lost them (the registers were
replaced after the SDC was read) is written back with only its -from clock,
which then covers every path of that clock. Every set_max_delay,
set_false_path and set_multicycle_path must keep a -to or -through, unless it
starts at a port.
Usage: check_sdc_exceptions.py FILE.sdc
"""
import re
import sys


def commands(text):
    joined = re.sub(r"\\\n", " ", text)
    for line in joined.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def main():
    if len(sys.argv) != 2:
        print("usage: check_sdc_exceptions.py FILE.sdc")
        return 2
    try:
        with open(sys.argv[1]) as stream:
            text = stream.read()
    except OSError as error:
        print(f"FAIL cannot read {sys.argv[1]}: {error}")
        return 2
    failures = 0
    count = 0
    for line in commands(text):
        words = line.split()
        if words[0] not in ("set_max_delay", "set_false_path", "set_multicycle_path"):
            continue
        count += 1
        if "-to" in words or "-through" in words or "get_ports" in line.split("-from", 1)[-1][:40]:
            continue
        print(f"FAIL exception without an endpoint: {line[:160]}")
        failures += 1
    print(f"{count} path exceptions, {failures} without an endpoint")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
