"""Samples a detailed route's resident memory, iteration by iteration.

Usage: route_memory.py LOG OUTPUT [--pattern TEXT] [--interval S] [--limit-gb G]

Waits for an openroad process whose command line contains TEXT (default
detail_route.tcl), then every interval reads its resident set (VmRSS) and the
machine's available memory, and the router's last iteration line in LOG. When the
process ends it writes OUTPUT: for each iteration the peak resident set and the least
available memory seen during it, and the whole run's peak (VmHWM at the last sample).
With --limit-gb, it stops the process when less than that much memory stays available,
so that a thread count that would exhaust the machine ends before the kernel steps in.
Exits 1 when no such process was found, or when it was stopped at the limit.
"""
import argparse
import os
import signal
import sys
import time

def find_process(pattern):
    for pid in os.listdir("/proc"):
        if not pid.isdigit():
            continue
        try:
            with open(f"/proc/{pid}/comm") as handle:
                name = handle.read().strip()
            with open(f"/proc/{pid}/cmdline", "rb") as handle:
                command = handle.read().replace(b"\0", b" ").decode(errors="replace")
        except OSError:
            continue
        # The router itself, not the shell that make starts it from.
        if name.startswith("openroad") and pattern in command:
            return int(pid)
    return None


def status_kb(pid, key):
    try:
        with open(f"/proc/{pid}/status") as handle:
            for line in handle:
                if line.startswith(key + ":"):
                    return int(line.split()[1])
    except OSError:
        return None
    return None


def available_kb():
    with open("/proc/meminfo") as handle:
        for line in handle:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1])
    raise RuntimeError("no MemAvailable in /proc/meminfo")


def last_iteration(log):
    try:
        with open(log, errors="replace") as handle:
            lines = [line.split("Start ", 1)[1].strip() for line in handle if "DRT-" in line and "Start " in line]
    except OSError:
        return "before the router's first step"
    return lines[-1] if lines else "before the router's first step"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log")
    parser.add_argument("output")
    parser.add_argument("--pattern", default="detail_route.tcl")
    parser.add_argument("--interval", type=float, default=5.0)
    parser.add_argument("--wait", type=float, default=600.0, help="seconds to wait for the process")
    parser.add_argument("--limit-gb", type=float, default=None)
    args = parser.parse_args()

    started = time.monotonic()
    pid = None
    while pid is None and time.monotonic() - started < args.wait:
        pid = find_process(args.pattern)
        if pid is None:
            time.sleep(1)
    if pid is None:
        print(f"FAIL route memory: no openroad process running {args.pattern} within {args.wait:g} s")
        sys.exit(1)

    total_kb = None
    with open("/proc/meminfo") as handle:
        total_kb = int(handle.readline().split()[1])
    stages = {}
    order = []
    peak_hwm = 0
    stopped = False
    while True:
        rss = status_kb(pid, "VmRSS")
        hwm = status_kb(pid, "VmHWM")
        if rss is None:
            break
        peak_hwm = max(peak_hwm, hwm or 0)
        stage = last_iteration(args.log)
        if stage not in stages:
            stages[stage] = [0, None]
            order.append(stage)
        free = available_kb()
        stages[stage][0] = max(stages[stage][0], rss)
        stages[stage][1] = free if stages[stage][1] is None else min(stages[stage][1], free)
        if args.limit_gb is not None and free < args.limit_gb * 1024 * 1024:
            os.kill(pid, signal.SIGTERM)
            stopped = True
            order.append(f"stopped: {free / 1048576:.1f} GB available, below {args.limit_gb:g} GB")
            stages[order[-1]] = [rss, free]
            break
        time.sleep(args.interval)

    gb = 1048576.0
    with open(args.output, "w") as handle:
        handle.write(f"# Written by scripts/route_memory.py: resident memory of process {pid} ({args.pattern}),\n")
        handle.write(f"# sampled every {args.interval:g} s; machine memory {total_kb / gb:.1f} GB.\n")
        handle.write("# stage | peak resident GB | least available GB\n")
        for stage in order:
            rss, free = stages[stage]
            handle.write(f"{stage} | {rss / gb:.2f} | {free / gb:.2f}\n")
        handle.write(f"peak resident (VmHWM) | {peak_hwm / gb:.2f} |\n")
    print(open(args.output).read(), end="")
    sys.exit(1 if stopped else 0)


if __name__ == "__main__":
    main()
