#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# release_queue.py   One release queue with its time and memory
# ---------------------------------------------------------------------------
"""Runs one queue of make signoff, or one step of it, with its time and memory.

The command's output goes to the log, or to this script's own output with
--log -. Every few seconds the resident memory of the command's whole
process tree is summed, and the figures file then gets the exit status, the
wall time, the peak of that sum and the machine's peak memory in use. With
--steps, one line with the name, start, end, wall time, peak and status is
appended to that table, so that a queue's steps can be timed inside it. The
name "auto" takes the first .toml argument's stem. The exit status is the
command's.

    release_queue.py --name queue_a --log A.log --figures A.txt -- COMMAND ...
    release_queue.py --name auto --log - --steps A.steps -- signoff run X.toml ...
"""

import argparse
import datetime
import fcntl
import os
import shlex
import signal
import subprocess
import time

PAGE = os.sysconf("SC_PAGE_SIZE")
GIB = 1 << 30


def processes():
    """Parent and resident bytes of every process."""
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        table[int(entry)] = (int(fields[1]), int(fields[21]) * PAGE)
    return table


def tree_resident(root):
    """Resident bytes summed over root and all its descendants."""
    table = processes()
    children = {}
    for pid, (parent, _) in table.items():
        children.setdefault(parent, []).append(pid)
    total, stack = 0, [root]
    while stack:
        pid = stack.pop()
        total += table.get(pid, (0, 0))[1]
        stack.extend(children.get(pid, []))
    return total


def machine_in_use():
    with open("/proc/meminfo") as meminfo:
        info = {line.split(":")[0]: int(line.split()[1]) for line in meminfo}
    return (info["MemTotal"] - info["MemAvailable"]) * 1024


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True, help="log file, or - for this script's own output")
    parser.add_argument("--figures", help="figures file")
    parser.add_argument("--steps", help="table that gets one line for this run")
    parser.add_argument("--interval", type=float, default=5.0, help="seconds between samples")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")
    if not args.figures and not args.steps:
        parser.error("give --figures, --steps or both")
    name = args.name
    if name == "auto":
        configs = [word for word in command if word.endswith(".toml")]
        if not configs:
            parser.error("--name auto needs a .toml argument")
        name = os.path.splitext(os.path.basename(configs[0]))[0]

    for path in (args.log, args.figures, args.steps):
        if path and path != "-":
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)

    # A shell without job control starts its background jobs with SIGINT
    # ignored, and the queue would inherit that. A handler of our own is
    # reset to the default in the command, so Ctrl-C stops the queue again,
    # and the sampler lives on to record the run that was cut short.
    signal.signal(signal.SIGINT, lambda *_: None)

    start = time.time()
    peak = peak_at = machine = 0
    log = None if args.log == "-" else open(args.log, "w")
    try:
        queue = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT if log else None)
        print(f"{name}: started, log {args.log}", flush=True)
        while True:
            resident = tree_resident(queue.pid)
            if resident > peak:
                peak, peak_at = resident, time.time() - start
            machine = max(machine, machine_in_use())
            try:
                status = queue.wait(timeout=args.interval)
                break
            except subprocess.TimeoutExpired:
                pass
    finally:
        if log:
            log.close()
    end = time.time()
    wall = end - start
    if status < 0:
        status = 128 - status

    # Shared pages count once in every process that maps them, so the sum
    # is an upper bound of the queue's own memory.
    figures = [
        f"queue    {name}",
        f"command  {shlex.join(command)}",
        f"status   {status}",
        f"wall     {wall:.0f} s ({wall / 60:.1f} min)",
        f"peak     {peak / GIB:.1f} GiB at {peak_at / 60:.1f} min, resident sum of the queue's processes "
        f"sampled every {args.interval:g} s",
        f"machine  {machine / GIB:.1f} GiB, peak in use on the machine while the queue ran",
    ]
    if args.figures:
        with open(args.figures, "w") as out:
            out.write("\n".join(figures) + "\n")

    # Steps of two queues may end together: the table is locked per line.
    if args.steps:
        stamp = lambda moment: datetime.datetime.fromtimestamp(moment).strftime("%Y-%m-%d %H:%M:%S")
        line = f"{name}\t{stamp(start)}\t{stamp(end)}\t{wall:.0f}\t{peak / GIB:.1f}\t{status}\n"
        with open(args.steps, "a") as table:
            fcntl.flock(table, fcntl.LOCK_EX)
            table.write(line)
    print(f"{name}: status {status}, {wall / 60:.1f} min, peak {peak / GIB:.1f} GiB", flush=True)

    # A queue killed by a signal kills the sampler with it, since the
    # calling shell and make stop only on a child that died of the signal.
    if queue.returncode < 0:
        signal.signal(-queue.returncode, signal.SIG_DFL)
        os.kill(os.getpid(), -queue.returncode)
    return status


if __name__ == "__main__":
    raise SystemExit(main())
