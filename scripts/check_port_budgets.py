#!/usr/bin/env python3
"""Check the port budgets of an SDC written from a routed database."""

import argparse
import fnmatch
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+(.*)$")
CLOCK = re.compile(r"^create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)")
PORTS = re.compile(r"\[get_ports\s+\{([^}]*)\}\]")
CLOCK_OPTION = re.compile(r"-clock\s+\[get_clocks\s+\{([^}]*)\}\]")


def read_sdc(path):
    periods = {}
    delays = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            clock = CLOCK.match(line)
            if clock:
                periods[clock.group(1)] = float(clock.group(2))
                continue
            delay = DELAY.match(line)
            if not delay or " -max" not in delay.group(3):
                continue
            direction, value, rest = delay.groups()
            clock_name = CLOCK_OPTION.search(rest)
            ports = PORTS.search(rest)
            if not clock_name or not ports:
                raise ValueError(f"unparsed line: {line}")
            for port in ports.group(1).split():
                delays[(direction, port)] = (float(value), clock_name.group(1))
    return periods, delays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--budget", action="append", required=True,
                        help="DIRECTION:PATTERN[,PATTERN...]:PERCENT, the least -max as a share of the period")
    args = parser.parse_args()

    try:
        periods, delays = read_sdc(args.sdc)
    except (OSError, ValueError) as error:
        print(f"FAIL port budgets: {error}")
        return 1

    failed = False
    for budget in args.budget:
        direction, patterns, percent = budget.split(":")
        patterns = patterns.split(",")
        percent = float(percent)
        ports = [port for (kind, port) in delays if kind == direction
                 and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]
        if not ports:
            print(f"FAIL port budgets {budget}: no {direction} port with a -max delay matches")
            failed = True
            continue
        short = []
        least = None
        for port in sorted(ports):
            value, clock = delays[(direction, port)]
            if clock not in periods:
                short.append(f"{port} (clock {clock} not created)")
                continue
            share = 100.0 * value / periods[clock]
            least = share if least is None else min(least, share)
            if share < percent - 1e-6:
                short.append(f"{port} ({share:.2f}%)")
        if short:
            print(f"FAIL port budgets {budget}: {len(short)} of {len(ports)} ports below {percent:g}%: "
                  + ", ".join(short[:5]))
            failed = True
        else:
            print(f"PASS port budgets {budget}: {len(ports)} {direction} ports, least {least:.2f}% of the period")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
