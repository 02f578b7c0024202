#!/usr/bin/env python3
# ============================================================================
# memory_sample.py
# Resident and swapped memory of a run, by group
# ============================================================================
"""Samples a process tree every 10 seconds, or summarizes the samples.

    memory_sample.py watch PID RUN_DIR LOG.tsv   until PID ends
    memory_sample.py peaks LOG.tsv               peak per group, in GB
"""

import os
import sys
import time

INTERVAL_S = 10


def status(pid):
    fields = {}
    try:
        with open(f"/proc/{pid}/status") as handle:
            for line in handle:
                key, _, value = line.partition(":")
                fields[key] = value.strip()
        with open(f"/proc/{pid}/cmdline", "rb") as handle:
            command = handle.read().replace(b"\0", b" ").decode(errors="replace").strip()
        cwd = os.readlink(f"/proc/{pid}/cwd")
    except OSError:
        return None
    kilobytes = lambda key: int(fields.get(key, "0 kB").split()[0])
    return {
        "ppid": int(fields.get("PPid", "0")),
        "rss": kilobytes("VmRSS"),
        "swap": kilobytes("VmSwap"),
        "command": command,
        "cwd": cwd,
    }


def tree(root):
    processes = {}
    for name in os.listdir("/proc"):
        if name.isdigit():
            entry = status(int(name))
            if entry:
                processes[int(name)] = entry
    members = {root}
    grown = True
    while grown:
        grown = False
        for pid, entry in processes.items():
            if pid not in members and entry["ppid"] in members:
                members.add(pid)
                grown = True
    return {pid: processes[pid] for pid in members if pid in processes}


# A tool's group is the first folder of the run that its command line or
# working folder names, or else the group folder written last.
def group_of(entry, run_dir, groups):
    for text in (entry["command"], entry["cwd"]):
        for word in text.replace("=", " ").split():
            if run_dir in word:
                tail = word.split(run_dir, 1)[1].strip("/").split("/")[0]
                if tail in groups:
                    return tail
    return None


def latest_group(run_dir):
    latest, latest_time = "start", 0.0
    for name in os.listdir(run_dir):
        path = os.path.join(run_dir, name)
        if os.path.isdir(path):
            stamp = max([os.path.getmtime(os.path.join(path, item)) for item in os.listdir(path)]
                        + [os.path.getmtime(path)])
            if stamp > latest_time:
                latest, latest_time = name, stamp
    return latest


def watch(root, run_dir, log_path):
    run_dir = os.path.realpath(run_dir)
    with open(log_path, "w") as log:
        log.write("time\tpid\tgroup\trss_kb\tswap_kb\tcommand\n")
        while os.path.exists(f"/proc/{root}"):
            now = time.strftime("%H:%M:%S")
            groups = set(os.listdir(run_dir)) if os.path.isdir(run_dir) else set()
            current = latest_group(run_dir) if groups else "start"
            for pid, entry in sorted(tree(root).items()):
                group = group_of(entry, run_dir, groups) or current
                log.write(f"{now}\t{pid}\t{group}\t{entry['rss']}\t{entry['swap']}\t"
                          f"{entry['cwd']} {' '.join(entry['command'].split())[:160]}\n")
            with open("/proc/meminfo") as handle:
                meminfo = dict(line.split(":", 1) for line in handle)
            free = {key: int(meminfo[key].split()[0]) for key in ("MemAvailable", "SwapTotal", "SwapFree")}
            log.write(f"{now}\t0\tmachine\t{free['MemAvailable']}\t{free['SwapTotal'] - free['SwapFree']}\t"
                      "available memory, swap in use\n")
            log.flush()
            time.sleep(INTERVAL_S)


def peaks(log_path):
    samples = {}
    least = None
    with open(log_path) as log:
        next(log)
        for line in log:
            fields = line.rstrip("\n").split("\t", 5)
            if len(fields) != 6:
                sys.exit(f"memory_sample: unreadable line in {log_path}: {line.strip()[:80]}")
            now, pid, group, rss, swap, command = fields
            if group == "machine":
                if least is None or int(rss) < least[0]:
                    least = (int(rss), now)
                continue
            # The run's own process is shown apart from the tools of its groups.
            if "signoff.cli" in command:
                group = "sign-off process"
            total = samples.setdefault(now, {})
            resident, swapped = total.get(group, (0, 0))
            total[group] = (resident + int(rss), swapped + int(swap))
    if not samples:
        sys.exit("memory_sample: no samples in " + log_path)
    whole = {}
    group_peak = {}
    for now, groups in samples.items():
        whole[now] = (sum(value[0] for value in groups.values()), sum(value[1] for value in groups.values()))
        for group, (resident, swapped) in groups.items():
            best = group_peak.get(group, (0, 0, 0))
            if resident + swapped > best[0] + best[1]:
                group_peak[group] = (resident, swapped, now)
    gigabytes = lambda kb: kb / 1048576.0
    print(f"{'group':<18} {'resident GB':>12} {'swapped GB':>11}  at")
    for group, (resident, swapped, now) in sorted(group_peak.items(), key=lambda item: item[1][2]):
        print(f"{group:<18} {gigabytes(resident):12.1f} {gigabytes(swapped):11.1f}  {now}")
    now = max(whole, key=lambda key: sum(whole[key]))
    print(f"{'whole run':<18} {gigabytes(whole[now][0]):12.1f} {gigabytes(whole[now][1]):11.1f}  {now}")
    if least is None:
        sys.exit("memory_sample: no machine lines in " + log_path)
    print(f"{'least available':<18} {gigabytes(least[0]):12.1f} {'':>11}  {least[1]}")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "watch":
        watch(int(sys.argv[2]), sys.argv[3], sys.argv[4])
    elif len(sys.argv) == 3 and sys.argv[1] == "peaks":
        peaks(sys.argv[2])
    else:
        sys.exit(__doc__)
