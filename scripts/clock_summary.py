#!/usr/bin/env python3
import csv
import re
import sys
from collections import defaultdict

# branches grouped by kind, lanes and entries folded together
KINDS = [
    (r"^ungated$", "ungated registers"),
    (r"^sram$", "SRAM clock pins"),
    (r"u_lane\.g_acc", "lane accumulators"),
    (r"u_lane\.u_result_gate", "lane results"),
    (r"u_lane\.u_(operand|product|term)_gate", "lane multiplier stages"),
    (r"u_pivot\.g_entry", "reciprocal table entries"),
    (r"u_lane\.g_entry", "lane register file entries"),
    (r"u_solver\.(g_queue|g_init|g_aux)", "solver queue and initial values"),
    (r"u_sequencer", "sequencer command"),
    (r"u_field_ctrl", "field controller banks"),
    (r"u_out_engine", "output engine queue"),
    (r"u_request_gate", "SRAM request registers"),
    (r"u_rdata_gate", "SRAM read data"),
    (r"u_core\.u_(builder|decision|cancel|lanes)_gate|u_tap_gate", "unit gates of release 1.x"),
]


def kind_of(branch):
    for pattern, name in KINDS:
        if re.search(pattern, branch):
            return name
    return None


def main():
    rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
    if not rows:
        sys.exit("clock_summary: no branch in the report")
    groups = defaultdict(list)
    for row in rows:
        kind = kind_of(row["branch"])
        if kind is None:
            sys.exit(f"clock_summary: branch {row['branch']} fits no kind")
        groups[(row["clock"], kind)].append(row)
    print("clock\tkind\tbranches\tsinks\tmin_ns\tmax_ns\tmean_low_ns\tmean_high_ns\tworst_skew_ns\tgate_clock_ns")
    for (clock, kind), members in sorted(groups.items()):
        timed = [row for row in members if row["sinks"] != "0"]
        sinks = sum(int(row["sinks"]) for row in members)
        gates = [float(row["gate_clock_ns"]) for row in members if row.get("gate_clock_ns")]
        gate_text = f"{min(gates):.3f}-{max(gates):.3f}" if gates else "-"
        if not timed:
            print(f"{clock}\t{kind}\t{len(members)}\t0\t-\t-\t-\t-\t-\t{gate_text}")
            continue
        low = min(float(row["min_ns"]) for row in timed)
        high = max(float(row["max_ns"]) for row in timed)
        means = [float(row["mean_ns"]) for row in timed]
        skew = max(float(row["skew_ns"]) for row in timed)
        print(f"{clock}\t{kind}\t{len(members)}\t{sinks}\t{low:.3f}\t{high:.3f}\t{min(means):.3f}\t{max(means):.3f}\t{skew:.3f}\t{gate_text}")


if __name__ == "__main__":
    main()
