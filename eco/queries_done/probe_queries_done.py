#!/usr/bin/env python3
"""QUERIES_DONE check probes"""

import argparse
import pathlib
import shutil
import subprocess
import sys

BENCH = [
    "tb/pli_model_pkg.sv",
    "tb/pli_bench_pkg.sv",
    "tb/pli_fabric_bfm.sv",
    "tb/pli_host_bfm.sv",
    "tb/pli_ring_bfm.sv",
    "tb/rila_pli_tb.sv",
]

# The ring node's core range in 1.0 and in the patch
RANGE_OLD = "assign is_core = address >= REG_CONTROL && address <= REG_LANES;"
RANGE_NEW = "assign is_core = address >= REG_CONTROL && address <= REG_QUERIES_DONE;"

QUERY_DONE_PORT = ".query_done(res_valid & res_ready & res_last),"
COUNTER_RESET = (
    "    if (!rst_n) begin\n"
    "      queries_done_q <= 16'h0000;\n"
    "    end else if (query_done) begin\n"
)
COUNTER_STEP = "    end else if (query_done) begin\n      queries_done_q <= queries_done_q + 16'h0001;\n"
READ_ITEM = "      REG_QUERIES_DONE: read_data = queries_done_q;\n"
REGS_PORT = "  input  logic        query_done,\n"
DECLARATION = "  logic [15:0] queries_done_q;\n"

DIRECTED = "+test=queries_done +seed=6"
WRAP = "+test=queries_wrap +seed=7"

# name, [(file, text, replacement)], plusargs, text of the failing check
# An empty text expects the run to pass.
PROBES = [
    ("base_directed", [], DIRECTED, ""),
    ("base_wrap", [], WRAP, ""),
    ("ring_node_range", [("rtl/pli_ring_node.sv", RANGE_NEW, RANGE_OLD)], DIRECTED,
     "first read frame of QUERIES_DONE answered status 1"),
    ("counts_every_beat",
     [("rtl/rila_pli.sv", QUERY_DONE_PORT, ".query_done(res_valid & res_ready),")],
     DIRECTED, "QUERIES_DONE reads"),
    ("counts_offered_beat",
     [("rtl/rila_pli.sv", QUERY_DONE_PORT, ".query_done(res_valid & res_last),")],
     DIRECTED, "QUERIES_DONE reads"),
    ("reset_missed",
     [("rtl/pli_ring_regs.sv", COUNTER_RESET, "    if (query_done) begin\n"),
      ("rtl/pli_ring_regs.sv", DECLARATION, "  logic [15:0] queries_done_q = 16'h0000;\n")],
     DIRECTED, "after rst_n alone"),
    ("ring_reset_clears",
     [("rtl/pli_ring_regs.sv", REGS_PORT, REGS_PORT + "  input  logic        ring_clear,\n"),
      ("rtl/pli_ring_regs.sv", COUNTER_RESET, COUNTER_RESET.replace("if (!rst_n)", "if (!rst_n || ring_clear)")),
      ("rtl/rila_pli.sv", QUERY_DONE_PORT, QUERY_DONE_PORT + "\n    .ring_clear(!ring_rst_n),")],
     DIRECTED, "after ring_rst_n alone"),
    ("reads_new_count",
     [("rtl/pli_ring_regs.sv", READ_ITEM,
       "      REG_QUERIES_DONE: read_data = queries_done_q + 16'(query_done);\n")],
     DIRECTED, "read sweep: QUERIES_DONE reads"),
    ("address_08_alias",
     [("rtl/pli_ring_node.sv", RANGE_NEW, "assign is_core = address >= REG_CONTROL && address <= 8'h08;"),
      ("rtl/pli_ring_regs.sv", READ_ITEM, READ_ITEM + "      8'h08:          read_data = queries_done_q;\n")],
     DIRECTED, "unused address 08 beside a count"),
    ("write_clears",
     [("rtl/pli_ring_regs.sv", COUNTER_RESET,
       COUNTER_RESET.replace("if (!rst_n)", "if (!rst_n || (access && hs_write && hs_addr == REG_QUERIES_DONE))"))],
     DIRECTED, "after two writes"),
    ("saturates",
     [("rtl/pli_ring_regs.sv", COUNTER_STEP,
       COUNTER_STEP.replace("else if (query_done)", "else if (query_done && queries_done_q != 16'hFFFF)"))],
     WRAP, "accepted res_last beats, expected 0000"),
]


def plant(folder, path, text, replacement):
    target = folder / path
    source = target.read_text()
    if source.count(text) != 1:
        return f"the text to replace occurs {source.count(text)} times in {path}"
    target.write_text(source.replace(text, replacement))
    return ""


def run_probe(probe, root, source, out):
    name, changes, plusargs, expected = probe
    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    # copy the patched sources and plant the fault
    shutil.copytree(source / "rtl", folder / "rtl")
    shutil.copytree(source / "tb", folder / "tb")
    if RANGE_NEW not in (folder / "rtl/pli_ring_node.sv").read_text():
        return f"FAIL {name}: the patched ring node does not end its core range at QUERIES_DONE"
    for path, text, replacement in changes:
        problem = plant(folder, path, text, replacement)
        if problem:
            return f"FAIL {name}: {problem}"

    # run it through the make target
    rtl = ["rtl/pli_pkg.sv"] + sorted(str(path.relative_to(folder)) for path in (folder / "rtl").glob("*.sv")
                                      if path.name != "pli_pkg.sv")
    files = [str(folder / path) for path in rtl + BENCH]
    command = ["make", "-s", "--no-print-directory", "eco-probe-run", f"PROBE_DIR={folder}",
               "PROBE_FILES=" + " ".join(files), f"PROBE_ARGS={plusargs}"]
    subprocess.run(command, cwd=root, check=False, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    log = folder / "run.log"
    if not log.exists():
        return f"FAIL {name}: no log"
    lines = log.read_text(errors="replace").splitlines()
    fails = [line for line in lines if line.startswith("BENCH FAIL")]
    if not expected:
        passed = not fails and "BENCH PASS" in lines
        if not passed:
            return f"FAIL {name}: the unfaulted base did not pass ({fails[0] if fails else 'no verdict'})"
        return f"passed {name}: as patched, no fault"
    hits = [line for line in fails if expected in line]
    if not hits:
        return f"FAIL {name}: no BENCH FAIL line with '{expected}' ({len(fails)} other failures)"
    return f"caught {name}: {hits[0]}"


def main():
    parser = argparse.ArgumentParser(description="Plant one fault in a copy of the patched RTL for each probe and expect its check to fire.")
    parser.add_argument("--source", required=True, help="folder with the patched rtl/ and tb/")
    parser.add_argument("--out", required=True, help="folder for the probes' copies and logs")
    parser.add_argument("--only", default="", help="comma-separated probe names")
    options = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parents[2]
    source = pathlib.Path(options.source).resolve()
    out = pathlib.Path(options.out).resolve()
    chosen = [probe for probe in PROBES if not options.only or probe[0] in options.only.split(",")]
    missed = 0
    for probe in chosen:
        print(f"probe {probe[0]}", flush=True)
        verdict = run_probe(probe, root, source, out)
        print(f"  {verdict}", flush=True)
        missed += verdict.startswith("FAIL")
    print(f"{len(chosen) - missed} of {len(chosen)} probes as expected")
    return 1 if missed or not chosen else 0


if __name__ == "__main__":
    sys.exit(main())
