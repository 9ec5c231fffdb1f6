#!/usr/bin/env python3
"""Small sign-off run folder for the power breakdown's cases"""

import argparse
import json
from pathlib import Path

# A macro view with one clock pin of 1.0 pJ an edge, written for this case alone
LIBERTY = """library (case_macro) {
  cell (case_ram) {
    pin (clk) {
      direction : input;
      clock : true;
      internal_power () {
        rise_power (energy) {
          values ("1.0, 1.0")
        }
        fall_power (energy) {
          values ("1.0, 1.0")
        }
      }
    }
  }
}
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bad", choices=["none", "dropped_row", "unparsed"], default="none")
    args = parser.parse_args()

    out = Path(args.out)
    (out / "power").mkdir(parents=True, exist_ok=True)
    (out / "activity").mkdir(parents=True, exist_ok=True)

    # Two flops, a clock buffer and the macro, clocked every cycle at 1.125 GHz
    rows = [
        ("u_head.next_id_q[0]", "SDFHx1_ASAP7_75t_L", 1.4e-6, 0.0, 1e-9),
        ("u_fill.beat_data[3]", "SDFHx1_ASAP7_75t_L", 1.4e-6, 0.0, 1e-9),
        ("clkbuf_leaf_0_clk", "BUFx12f_ASAP7_75t_L", 5e-6, 2e-5, 0.0),
        ("u_ram.u_macro", "case_ram", 2.25e-3, 0.0, 1e-4),
    ]
    total = sum(sum(row[2:]) for row in rows) * 1e3 + 4.0
    if args.bad == "dropped_row":
        rows = rows[:-2] + rows[-1:]
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, cell, internal, switching, leakage in rows:
        lines.append("\t".join([name, cell, repr(internal), repr(switching), repr(leakage),
                                repr(internal + switching + leakage)]))
    (out / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
    (out / "power" / "macro0.lib").write_text(LIBERTY)

    # Activity as toggles a second and duty
    activity = [
        ("u_head.next_id_q\\[0\\].QN", 1e7, 0.5),
        ("u_fill.beat_data\\[3\\].QN", 2e6, 0.5),
        ("u_ram.u_macro.clk", 2.25e9, 0.5),
        ("u_ram.u_macro.ce_in", 1e8, 0.1),
    ]
    text = "".join(f'set "::so::activity({name})" {{{density:g} {duty:g}}}\n' for name, density, duty in activity)
    if args.bad == "unparsed":
        text += 'set "::so::activity(u_ram.u_macro.we_in)" {1e8}\n'
    (out / "activity" / "activity.tcl").write_text(text)
    (out / "report.json").write_text(json.dumps({"figures": {"power_mw": total, "macro_power_mw": 2.35,
                                                              "workload_ns": 1000.0}}))
    print(f"make_case: {args.bad} case in {out}, {total:.4f} mW")


if __name__ == "__main__":
    main()
