import argparse
import json
import sys

# the figures of sign-off reports side by side, as a table for a run record

parser = argparse.ArgumentParser()
parser.add_argument("--report", nargs=2, action="append", required=True, metavar=("NAME", "REPORT"),
                    help="a column's name and its report.json, in column order")
arguments = parser.parse_args()

names = [name for name, _ in arguments.report]
reports = [json.load(open(path)) for _, path in arguments.report]
rows = []
for kind in ("setup", "hold"):
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            rows.append(("%s slack, %s, %s (ps)" % (kind, mode, corner), "%s_slack_%s_%s_ns" % (kind, mode, corner), 1000.0, "%+.1f"))
rows += [
    ("clock skew (ps)", "clock_skew_ns", 1000.0, "%.1f"),
    ("clock latency (ps)", "clock_latency_ns", 1000.0, "%.1f"),
    ("power at the workload (mW)", "power_mw", 1.0, "%.2f"),
    ("leakage (mW)", "leakage_power_mw", 1.0, "%.3f"),
    ("static IR drop (%)", "ir_drop_pct", 1.0, "%.2f"),
    ("placed cells", "placed_cells", 1.0, "%d"),
    ("logic cells", "logic_cells", 1.0, "%d"),
    ("registers", "registers", 1.0, "%d"),
    ("standard-cell area (um2)", "cell_area_um2", 1.0, "%.1f"),
    ("utilization (%)", "utilisation_pct", 1.0, "%.2f"),
    ("wire length (um)", "wire_length_um", 1.0, "%.0f"),
    ("vias", "vias", 1.0, "%d"),
]
missing = [key for _, key, _, _ in rows for report in reports if key not in report["figures"]]
if missing:
    sys.exit("compare_reports: figures missing from a report: %s" % " ".join(sorted(set(missing))))

print(".. list-table::")
print("   :header-rows: 1")
print()
print("   * - figure")
for name in names:
    print("     - %s" % name)
for label, key, scale, form in rows:
    print("   * - %s" % label)
    for report in reports:
        value = report["figures"][key] * scale
        print("     - %s" % (form % (round(value) if form == "%d" else value)))
