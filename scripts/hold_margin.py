#!/usr/bin/env python3
# ==============================================================================
# hold_margin.py
# Hold slack under the estimate against sign-off's
# ==============================================================================
"""Usage: hold_margin.py ESTIMATE_TABLE STA_TSV [STA_TSV ...]

ESTIMATE_TABLE is what scripts/hold_margin.tcl writes (report_checks' endpoint
format, ps); each STA_TSV is one of sign-off's timing tables (slack lines in
ns), for one corner of one mode. For the endpoints in both, it prints how far
sign-off's worst hold slack lies from the estimate's (sign-off minus
estimate), by percentile, for the endpoints whose estimate slack lies between
0 and 40 ps, where the flow's hold repair stops. The margin that the repair
needs is the negative of the low percentiles."""

import re
import sys

ROW = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def fail(message):
    print(f"HOLD MARGIN FAIL: {message}")
    sys.exit(1)


def read_estimate(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            match = ROW.match(line.strip())
            if match:
                pin, slack = match.group(1), float(match.group(4))
                slacks[pin] = min(slack, slacks.get(pin, slack))
            elif re.search(r"\((MET|VIOLATED)\)\s*$", line):
                fail(f"unparsed line in {path}: {line.strip()}")
    if not slacks:
        fail(f"no endpoint in {path}")
    return slacks


def read_signoff(paths):
    slacks = {}
    for path in paths:
        count = 0
        with open(path) as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != "min":
                    continue
                if len(fields) < 6:
                    fail(f"short slack line in {path}: {line.strip()}")
                pin, slack = fields[5], float(fields[4]) * 1000.0
                slacks[pin] = min(slack, slacks.get(pin, slack))
                count += 1
        if count == 0:
            fail(f"no hold slack line in {path}")
    return slacks


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    if len(sys.argv) < 3:
        fail("usage: hold_margin.py ESTIMATE_TABLE STA_TSV [STA_TSV ...]")
    estimate = read_estimate(sys.argv[1])
    signoff = read_signoff(sys.argv[2:])
    common = [pin for pin in estimate if pin in signoff]
    if not common:
        fail("no endpoint in both tables")
    near = [signoff[pin] - estimate[pin] for pin in common if 0.0 <= estimate[pin] <= 40.0]
    if len(near) < 100:
        fail(f"only {len(near)} endpoints with an estimate slack of 0 to 40 ps")
    print(f"endpoints: {len(estimate)} estimated, {len(signoff)} signed off, {len(common)} in both")
    print(f"estimate slack 0 to 40 ps: {len(near)} endpoints; sign-off minus estimate (ps):")
    for label, fraction in (("least", 0.0), ("0.1%", 0.001), ("1%", 0.01), ("5%", 0.05),
                            ("median", 0.5), ("95%", 0.95)):
        print(f"  {label:>7} {percentile(near, fraction):8.2f}")
    worst = sorted(common, key=lambda pin: signoff[pin] - estimate[pin])[:10]
    print("largest losses (pin, estimate, sign-off, ps):")
    for pin in worst:
        print(f"  {pin}  {estimate[pin]:.2f}  {signoff[pin]:.2f}")
    print("HOLD MARGIN PASS")


if __name__ == "__main__":
    main()
