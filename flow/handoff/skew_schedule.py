#!/usr/bin/env python3
"""Skew schedule table from the per-corner offsets of the hand-off sessions."""

import sys


def read_rows(path):
    run, nominal, registers, groups, pins = None, None, None, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields[:1] == ["run"] and len(fields) == 2:
                run = fields[1]
            elif fields[:1] == ["nominal"] and len(fields) == 3:
                nominal, registers = float(fields[1]), int(fields[2])
            elif fields[:1] == ["group"] and len(fields) >= 4:
                groups[fields[1]] = (float(fields[2]), " ".join(fields[3:]))
            elif fields[:1] == ["pin"] and len(fields) == 4 and fields[1] in groups:
                pins[(fields[1], fields[2])] = float(fields[3])
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
    if run is None or nominal is None or not groups or not pins:
        sys.exit(f"{path}: run, nominal arrival, groups or pins missing")
    return run, nominal, registers, groups, pins


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: skew_schedule.py SS_ROWS FF_ROWS OUTPUT")
    ss = read_rows(sys.argv[1])
    ff = read_rows(sys.argv[2])
    if ss[0] != ff[0] or ss[3] != ff[3] or set(ss[4]) != set(ff[4]):
        sys.exit("the ss and ff offsets come from different runs, groups or pins")
    run, groups = ss[0], ss[3]

    lines = [
        f"# clk_core skew schedule, routed database of run {run}",
        "# Offsets in ns from the nominal arrival, the mean arrival of the",
        f"# {ss[2]} unscheduled clk_core registers with OCV on the extracted wires:",
        f"# {ss[1]:.3f} ns at ss and {ff[1]:.3f} ns at ff.",
        "",
        "# group  planned  ss_min  ss_max  ff_min  ff_max  pins  reason",
    ]
    for group, (planned, reason) in groups.items():
        ss_offsets = [value for (name, _), value in ss[4].items() if name == group]
        ff_offsets = [value for (name, _), value in ff[4].items() if name == group]
        lines.append(f"{group:8s} {planned:7.3f} {min(ss_offsets):7.3f} {max(ss_offsets):7.3f} "
                     f"{min(ff_offsets):7.3f} {max(ff_offsets):7.3f} {len(ss_offsets):5d}  {reason}")
    lines += ["", "# group  pin  planned  ss  ff"]
    for group, pin in sorted(ss[4]):
        lines.append(f"{group:8s} {pin:22s} {groups[group][0]:7.3f} {ss[4][(group, pin)]:7.3f} {ff[4][(group, pin)]:7.3f}")
    with open(sys.argv[3], "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
