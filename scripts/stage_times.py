#!/usr/bin/env python3
"""Wall time and peak memory of each stage of a make run, as an RST table for the run records.

Reads the make log with a time stamp (HH:MM:SS) in front of every line, and the memory samples of the run's
process tree (one line every 15 s: ISO time, avail=MB, tree=MB, then each tool process). A stage starts at the
line that make echoes for its command, and a project check ends at its PASS, OPEN or FAIL line. Its memory is
the largest sampled sum of resident memory over the run's process tree while it ran, so a peak shorter than
the sampling interval can be missed. Where no sample falls in a stage and FLOW_LOGS names the flow's log folder,
the peak that the flow's own logs give for the stage's steps stands in, marked "(flow log)".
Usage: stage_times.py MAKE_LOG TREE_LOG DATE [FLOW_LOGS]
"""
import glob
import os
import re
import sys
from datetime import datetime, timedelta

# The stages of make signoff in the order of their commands, each by a pattern of its echoed command.
MARKERS = [
    (r"do-yosys-canonicalize$", "synthesis: canonicalise"),
    (r" do-yosys$", "synthesis"),
    (r" do-1_synth$", "synthesis: database"),
    (r"synth_stats\.tcl", "synthesis: figures"),
    (r" do-floorplan$", "floorplan, macros, power grid"),
    (r" do-place$", "placement"),
    (r"place_report\.tcl", "placement report"),
    (r" do-cts$", "clock tree and its repair"),
    (r" do-grt$", "global route"),
    (r" do-5_2_route$", "detailed route"),
    (r" do-5_3_fillcell$", "fill"),
    (r" do-5_route\.sdc$", "route constraints"),
    (r"RDS_SPEF=\S*5_3_fillcell\.spef", "extraction of the detailed route"),
    (r"routed_repair\.tcl", "post-route repair and its detailed route"),
    (r"RDS_SPEF=\S*5_route\.spef", "extraction of the repaired route"),
    (r"hold_swap\.tcl", "swaps on the routed layout"),
    (r"setup_swap\.tcl", "rev B: setup swaps"),
    (r" do-finish$", "final report of the flow, fill"),
    (r" do-gds$", "GDS"),
    (r"SIGNOFF_MODE=shift RDS_SUMMARY", "final figures, both modes"),
    (r"final_picture\.tcl", "layout picture"),
    (r"write_final_netlist", "final netlist"),
    (r"eco_patch\.tcl", "rev B: patch and incremental global route"),
    (r"RDS_ECO_PREFIX=eco_hold_route", "rev B: route of the hold repair's nets and its checks"),
    (r"flow/eco_route\.(tcl|sh)", "rev B: detailed route of the changed nets and its checks"),
    (r"RDS_SPEF=\S*5_2_eco\.spef", "rev B: extraction of the route"),
    (r"flow/eco_hold\.tcl", "rev B: hold repair"),
    (r"^make --no-print-directory signoff-reva$", "rev A: stamps of its stages"),
    (r"^make --no-print-directory signoff-eco$", "rev B: stamps of its stages"),
    (r"^signoff run \S*rds_scanner_eco\.toml", "rev B: sign-off run"),
    (r"^signoff run", "sign-off run"),
]
# The flow's own log files of a stage, by the prefix of their names.
FLOW_STEPS = {
    "synthesis: canonicalise": "1_1_", "synthesis": "1_2_", "synthesis: database": "1_synth",
    "floorplan, macros, power grid": "2_", "placement": "3_", "clock tree and its repair": "4_",
    "global route": "5_1_", "detailed route": "5_2_", "fill": "5_3_",
}
CHECK = re.compile(r"^(PASS|OPEN|FAIL)  ([^\s,]+)")


def parse_make(path, day):
    stages = []
    last = None
    previous_time = None
    with open(path, errors="replace") as handle:
        for line in handle:
            # The run's own lines: "end ISO-TIME rc=N ..." when make ended, "stopped ISO-TIME ..." when it was
            # stopped by hand. Either ends the stage that was running; one that did not end with rc=0 is marked.
            stop = re.match(r"^(end|stopped) (\d{4}-\d\d-\d\dT\d\d:\d\d:\d\d)(.*)$", line.rstrip("\n"))
            if stop:
                stamp = datetime.fromisoformat(stop[2])
                if stages and len(stages[-1]) == 2:
                    failed = stop[1] == "stopped" or "rc=0 " not in stop[3] + " "
                    stages.append(["", stamp, "stopped" if failed else "ended"])
                previous_time = stamp
                last = stamp
                continue
            match = re.match(r"^(\d\d):(\d\d):(\d\d) (.*)$", line.rstrip("\n"))
            if not match:
                continue
            stamp = day.replace(hour=int(match[1]), minute=int(match[2]), second=int(match[3]))
            while previous_time and stamp < previous_time - timedelta(hours=12):
                stamp += timedelta(days=1)
            previous_time = stamp
            text = match[4]
            for pattern, name in MARKERS:
                if re.search(pattern, text):
                    # A stage whose command spans several echoed lines starts once.
                    if not (stages and len(stages[-1]) == 2 and stages[-1][0] == name):
                        stages.append([name, stamp])
                    break
            else:
                check = CHECK.match(text)
                # The sign-off run's own lines of its checks belong to the sign-off run.
                in_signoff = bool(stages) and stages[-1][0].endswith("sign-off run")
                if check and not in_signoff:
                    stages.append(["project check " + check[2] + " (" + check[1] + ")", None, stamp, last])
            last = stamp
    # A check's line marks its end: it starts where the stage before it ended.
    rows = []
    for index, stage in enumerate(stages):
        if stage[0] == "":
            continue
        following = stages[index + 1] if index + 1 < len(stages) else None
        if following is not None and following[0] == "":
            rows.append([stage[0] + (" (stopped)" if following[2] == "stopped" else ""), stage[1], following[1]])
            continue
        if len(stage) == 4:
            # Where no line marks the end of the stage before the first check, it ends at its last line, and
            # the check's time includes the rest of it.
            if rows and rows[-1][2] is None:
                rows[-1][2] = stage[3]
            start = rows[-1][2] if rows else stage[2]
            rows.append([stage[0], start, stage[2]])
        else:
            following = stages[index + 1] if index + 1 < len(stages) else None
            if following is None:
                end = last
            elif len(following) == 4:
                end = None  # closed by the first check's start below
            else:
                end = following[1]
            rows.append([stage[0], stage[1], end])
    for index, row in enumerate(rows):
        if row[2] is None:
            row[2] = rows[index + 1][1] if index + 1 < len(rows) else last
    return rows


def parse_tree(path):
    samples = []
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"^(\S+) avail=(\d+) tree=(\d+)", line)
            if match:
                samples.append((datetime.fromisoformat(match[1]), int(match[2]), int(match[3])))
    return samples


def flow_peak(folder, name):
    prefix = FLOW_STEPS.get(name)
    if not folder or not prefix:
        return None
    peaks = []
    for path in glob.glob(os.path.join(folder, prefix + "*.log")):
        with open(path, errors="replace") as handle:
            for match in re.finditer(r"Peak memory: (\d+)KB", handle.read()):
                peaks.append(int(match[1]))
    return max(peaks) / 1024 / 1024 if peaks else None


def main():
    make_log, tree_log = sys.argv[1], sys.argv[2]
    samples = parse_tree(tree_log)
    day = datetime.fromisoformat(sys.argv[3])
    folder = sys.argv[4] if len(sys.argv) > 4 else None
    day = day.replace(hour=0, minute=0, second=0, microsecond=0)
    rows = parse_make(make_log, day)
    print(".. Generated by scripts/stage_times.py from the run's make log and its memory samples.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - stage")
    print("     - start")
    print("     - wall time")
    print("     - peak memory of the run (GB)")
    print("     - least available (GB)")
    for name, start, end in rows:
        inside = [s for s in samples if start <= s[0] < end]
        wall = int((end - start).total_seconds())
        peak = "%.1f" % (max(s[2] for s in inside) / 1024) if inside else "not sampled"
        if not inside and flow_peak(folder, name) is not None:
            peak = "%.1f (flow log)" % flow_peak(folder, name)
        avail = "%.1f" % (min(s[1] for s in inside) / 1024) if inside else "not sampled"
        print("   * - " + name)
        print("     - " + start.strftime("%m-%d %H:%M:%S"))
        print("     - %d:%02d:%02d" % (wall // 3600, wall % 3600 // 60, wall % 60))
        print("     - " + peak)
        print("     - " + avail)


if __name__ == "__main__":
    main()
