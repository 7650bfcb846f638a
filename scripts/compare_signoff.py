#!/usr/bin/env python3
"""Figures of several sign-off runs side by side, as an RST list-table.

    compare_signoff.py LABEL=FOLDER [LABEL=FOLDER ...] [--figures F,F,...]

Each FOLDER is a sign-off output folder holding report.json. The table has a
row for each figure (the default list below, or --figures) and a column for
each run. A figure that a run lacks stops the script with exit 1, so that a
renamed or missing figure is never printed as a blank.
"""
import argparse
import json
import os
import sys

FIGURES = [
    ("setup_slack_func_slow_1p08V_125C_ns", "setup, func, slow (ns)", 3),
    ("setup_slack_func_typ_1p20V_25C_ns", "setup, func, typical (ns)", 3),
    ("setup_slack_func_fast_1p32V_m40C_ns", "setup, func, fast (ns)", 3),
    ("setup_slack_shift_slow_1p08V_125C_ns", "setup, shift, slow (ns)", 3),
    ("setup_slack_shift_typ_1p20V_25C_ns", "setup, shift, typical (ns)", 3),
    ("setup_slack_shift_fast_1p32V_m40C_ns", "setup, shift, fast (ns)", 3),
    ("hold_slack_func_slow_1p08V_125C_ns", "hold, func, slow (ns)", 3),
    ("hold_slack_func_typ_1p20V_25C_ns", "hold, func, typical (ns)", 3),
    ("hold_slack_func_fast_1p32V_m40C_ns", "hold, func, fast (ns)", 3),
    ("hold_slack_shift_slow_1p08V_125C_ns", "hold, shift, slow (ns)", 3),
    ("hold_slack_shift_typ_1p20V_25C_ns", "hold, shift, typical (ns)", 3),
    ("hold_slack_shift_fast_1p32V_m40C_ns", "hold, shift, fast (ns)", 3),
    ("power_mw", "power on the workload (mW)", 2),
    ("clock_power_mw", "  clock tree (mW)", 2),
    ("sequential_power_mw", "  registers (mW)", 2),
    ("combinational_power_mw", "  logic (mW)", 2),
    ("macro_power_mw", "  SRAMs (mW)", 2),
    ("leakage_power_mw", "  leakage (mW)", 3),
    ("field_energy_uj", "energy of the worst field (uJ)", 3),
    ("workload_energy_nj", "energy of the workload run (nJ)", 0),
    ("synth_cells", "synthesized cells", 0),
    ("placed_cells", "placed cells", 0),
    ("cell_area_um2", "cell area (um2)", 0),
    ("utilisation_pct", "utilization (%)", 2),
    ("wire_length_um", "wire length (um)", 0),
    ("ir_drop_pct", "static IR drop, worst rail (%)", 3),
    ("ir_drop_mv", "static IR drop, worst rail (mV)", 3),
    ("clock_latency_ns", "clock insertion, clk, slow (ns)", 3),
    ("clock_skew_ns", "clock skew (ns)", 3),
    ("port_skew_ns", "port skew (ns)", 3),
    ("clock_slew_ps", "clock slew, typical (ps)", 1),
    ("bench_field_cycles", "worst field (cycles)", 0),
    ("lines_percent", "line coverage (%)", 2),
    ("branches_percent", "branch coverage (%)", 2),
    ("mutants_percent", "mutants killed (%)", 2),
]


# figures that an older run did not record, computed from its own figures
# the way the configuration's goal computes them
DERIVED = {
    "field_energy_uj": (("power_mw", "bench_field_cycles", "period_ns"),
                        lambda f: f["power_mw"] * f["bench_field_cycles"] * f["period_ns"] * 1e-6),
}


def value_text(value, digits):
    if isinstance(value, (int, float)):
        if digits == 0:
            return f"{value:,.0f}"
        return f"{value:.{digits}f}"
    return str(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER")
    parser.add_argument("--figures", help="comma-separated figure names, in place of the default list")
    args = parser.parse_args()

    runs = []
    for item in args.runs:
        if "=" not in item:
            sys.exit(f"compare_signoff: {item}: give LABEL=FOLDER")
        label, folder = item.split("=", 1)
        path = os.path.join(folder, "report.json")
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            sys.exit(f"compare_signoff: {path}: {error}")
        if "figures" not in report:
            sys.exit(f"compare_signoff: {path} has no figures")
        runs.append((label, report["figures"]))

    figures = FIGURES
    if args.figures:
        figures = [(name, name, 3) for name in args.figures.split(",")]

    lines = [".. list-table::", "   :header-rows: 1", "", "   * - figure"]
    lines += [f"     - {label}" for label, _ in runs]
    for name, title, digits in figures:
        lines.append(f"   * - {title.strip()}")
        for label, found in runs:
            if name in found:
                lines.append(f"     - {value_text(found[name], digits)}")
            elif name in DERIVED and all(need in found for need in DERIVED[name][0]):
                lines.append(f"     - {value_text(DERIVED[name][1](found), digits)} (computed)")
            else:
                sys.exit(f"compare_signoff: run {label} has no figure {name}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
