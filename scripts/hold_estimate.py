"""Compare the endpoint slacks of two scripts/hold_estimate.tcl files.

Usage: python3 scripts/hold_estimate.py ESTIMATE.txt EXTRACTED.txt

For the endpoints timed in both files, prints the distribution of the hold slack change
(extracted minus estimate) and of the setup slack change, in ps, for all endpoints and for
those whose estimated hold slack is below 30 ps, where a repair margin decides. A negative
change means the estimate was optimistic. Fails if the files share no endpoint or a line
cannot be read.
"""
import sys


def read(path):
    slacks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 4 or fields[0] != "endpoint":
                sys.exit(f"FAIL {path}:{number}: unreadable line {line.rstrip()!r}")
            values = [None if value == "-" else float(value) for value in fields[2:]]
            slacks[fields[1]] = values
    return slacks


def quantiles(values):
    values = sorted(values)
    pick = lambda q: values[min(len(values) - 1, int(q * (len(values) - 1)))]
    return (f"n {len(values)}, min {values[0]:.1f}, 1% {pick(0.01):.1f}, 5% {pick(0.05):.1f}, "
            f"median {pick(0.5):.1f}, 95% {pick(0.95):.1f}, max {values[-1]:.1f}")


if len(sys.argv) != 3:
    sys.exit(__doc__)
estimate, extracted = read(sys.argv[1]), read(sys.argv[2])
common = sorted(set(estimate) & set(extracted))
if not common:
    sys.exit("FAIL the files share no endpoint")
print(f"endpoints: {len(estimate)} estimated, {len(extracted)} extracted, {len(common)} in both")
for side, index in (("setup", 0), ("hold", 1)):
    changes = [extracted[pin][index] - estimate[pin][index] for pin in common
               if estimate[pin][index] is not None and extracted[pin][index] is not None]
    if not changes:
        sys.exit(f"FAIL no endpoint has a {side} slack in both files")
    print(f"{side} change, all: {quantiles(changes)}")
    near = [extracted[pin][index] - estimate[pin][index] for pin in common
            if estimate[pin][1] is not None and estimate[pin][1] < 30
            and estimate[pin][index] is not None and extracted[pin][index] is not None]
    if near:
        print(f"{side} change, estimated hold below 30 ps: {quantiles(near)}")
