#!/usr/bin/env python3
"""Testbench check probes"""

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
]
MAIN_TOP = ("rila_pli_tb", "tb/rila_pli_tb.sv")
LANES6_TOP = ("rila_pli_lanes6_tb", "tb/rila_pli_lanes6_tb.sv")

HOST_READY = (
    "    .qcmd_valid(host_qcmd_valid),\n"
    "    .qcmd_ready(qcmd_ready),\n"
)
RING_RESET_VIEW = (
    "    .ring_rst_n(ring_rst_n),\n"
    "    .rst_n(rst_n),\n"
    "    .ring_in(model_ring_in),\n"
)
SECOND_EDGE_PROBE = (
    "    @(negedge ring_clk);\n"
    "    u_ring.frame(ring_header(1'b0, 0, NONE, REG_ID), 16'h0, 1'b1, header, data, lost, latency, 1'b1);\n"
)

ONLY_SLOT_REUSE = (
    "    review_unions();\n"
    "    review_width32();\n"
    "    review_block_edges();\n"
    "    review_long_list();\n"
    "    review_drops();\n"
    "    review_register_meets();\n"
    "    review_slot_reuse();\n"
)
HELD_QUERIES = (
    "    send_query(1, 1'b1, 8'hFF, lists, query);\n"
    "    send_query(2, 1'b0, 8'h01, lists, query);\n"
    "    wait_cycles(300);\n"
)
FOUR_INTERSECTIONS = "    progress(\"four intersections at once\");\n"

LAST_SERVED = "      last = last_breq_lane < 0 ? MAX_LANES - 1 : last_breq_lane;\n"
HOLD_WITH_EMPTY = "    u_host.ready_mode = 3;\n    send_query(3, 1'b0, 8'h00, lists, query);\n"
CLEAR_IN_STREAM = "    write_sent = cycle;\n    write_register(REG_CONTROL, 16'h0002);\n"
BIST_IN_FUNC = "    // start the BIST outside its mode while the queries run\n    write_register(REG_CONTROL, 16'h0001);\n"
RELEASE_SLOT_TWO = "    u_fabric.hold_slots[2] = 1'b0;\n"

# name, top, file, text, replacement, plusargs, text that the failing check prints
PROBES = [
    ("ring_out_unknown", MAIN_TOP, "tb/pli_ring_bfm.sv",
     "    ring_in <= data;\n", "    ring_in <= 16'hxxxx;\n",
     "+test=review +seed=5", "ring_out is unknown"),
    ("buffer_overflow", MAIN_TOP, "tb/rila_pli_tb.sv",
     HOST_READY, HOST_READY.replace(".qcmd_ready(qcmd_ready)", ".qcmd_ready(1'b1)"),
     "+test=review +seed=5", "could not have left the port buffer"),
    ("full_buffer_directed", MAIN_TOP, "tb/rila_pli_tb.sv",
     [HOST_READY, ONLY_SLOT_REUSE],
     [HOST_READY.replace(".qcmd_ready(qcmd_ready)", ".qcmd_ready(1'b1)"), "    review_slot_reuse();\n"],
     "+test=review +seed=5", "full buffer: a third command was accepted"),
    ("port_stall", MAIN_TOP, "tb/rila_pli_tb.sv",
     HOST_READY, HOST_READY.replace(".qcmd_ready(qcmd_ready)", ".qcmd_ready(1'b0)"),
     "+test=review +seed=5", "qcmd_ready low for 40 cycles"),
    ("slot_not_free", MAIN_TOP, "tb/pli_fabric_bfm.sv",
     "    answer.requested_at = cycle;\n", "    answer.requested_at = 0;\n",
     "+test=review +seed=5", "for the slot's previous query was still outstanding"),
    ("union_not_ended", MAIN_TOP, "tb/pli_host_bfm.sv",
     "      retire(query);\n", "      if (!query.union_op)\n        retire(query);\n",
     "+test=review +seed=5", "had not ended"),
    ("buffer_order", MAIN_TOP, "tb/pli_host_bfm.sv",
     "    return images.oldest_request[query.slot] > query.accepted_at;\n",
     "    return query.slot != 2 && images.oldest_request[query.slot] > query.accepted_at;\n",
     "+test=review +seed=5", "still waits for its slot"),
    ("beat_before_command", MAIN_TOP, "tb/pli_host_bfm.sv",
     "    query.accepted_at = cycle;\n", "    query.accepted_at = cycle + 100000;\n",
     "+test=review +seed=5", "its command was accepted in cycle"),
    ("beat_before_res_last", MAIN_TOP, "tb/pli_host_bfm.sv",
     "    previous_end[query.slot] = done_at[query.slot];\n",
     "    previous_end[query.slot] = cycle + 100000;\n",
     "+test=review +seed=5", "before the previous query's res_last"),
    ("error_missing", MAIN_TOP, "tb/rila_pli_tb.sv",
     RING_RESET_VIEW, RING_RESET_VIEW.replace(".rst_n(rst_n)", ".rst_n(1'b0)"),
     "+test=review +seed=5", "not Error"),
    ("error_unexpected", MAIN_TOP, "tb/rila_pli_tb.sv",
     RING_RESET_VIEW, RING_RESET_VIEW.replace(".rst_n(rst_n)", ".rst_n(1'b1)"),
     "+test=reset_sweep +seed=4", "answered Error"),
    ("ring_header_early", MAIN_TOP, "tb/rila_pli_tb.sv",
     "    repeat (RING_FIRST_EDGE - 1)\n", "    repeat (RING_FIRST_EDGE - 2)\n",
     "+test=resets +seed=3", "third ring_clk edge after ring_rst_n rose was not answered"),
    ("ring_second_edge_taken", MAIN_TOP, "tb/rila_pli_tb.sv",
     SECOND_EDGE_PROBE, "    @(negedge ring_clk);\n" + SECOND_EDGE_PROBE,
     "+test=resets +seed=3", "header sampled at the second ring_clk edge"),
    ("fill_ready_full_lane", MAIN_TOP, "tb/pli_fabric_bfm.sv",
     "        note_beat(int'(fill_lane));\n", "        last_lane = int'(fill_lane);\n",
     "+test=random +seed=1", "fill_ready low behind a beat"),
    ("result_waits_for_ready", MAIN_TOP, "tb/rila_pli_tb.sv",
     HELD_QUERIES, "    wait_cycles(300);\n",
     "+test=review +seed=5", "no result beat presented"),
    ("union_rate", MAIN_TOP, "tb/rila_pli_tb.sv",
     "    set_pacing(2, 6, 0, 100, 0, 100);\n    start_engine(1'b0);\n",
     "    set_pacing(2, 6, 0, 100, 1, 90);\n    start_engine(1'b0);\n",
     "+test=workload", "below eight a cycle"),
    ("round_rate", MAIN_TOP, "tb/rila_pli_tb.sv",
     FOUR_INTERSECTIONS, FOUR_INTERSECTIONS + "    set_pacing(2, 6, 0, 100, 1, 30);\n",
     "+test=workload", "below one every two cycles"),
    ("request_order", MAIN_TOP, "tb/rila_pli_tb.sv",
     LAST_SERVED, "      last = 0;\n",
     "+test=review +seed=5", "window requests of mask"),
    ("result_source_turns", MAIN_TOP, "tb/rila_pli_tb.sv",
     "      matching_lists(lists, 400);\n", "      matching_lists(lists, 3);\n",
     "+test=review +seed=5", "are both union beats"),
    ("result_empty_turn", MAIN_TOP, "tb/rila_pli_tb.sv",
     HOLD_WITH_EMPTY, HOLD_WITH_EMPTY.replace("ready_mode = 3", "ready_mode = 0"),
     "+test=review +seed=5", "the waiting empty-mask beat left as beat"),
    ("bist_start_in_func", MAIN_TOP, "tb/rila_pli_tb.sv",
     BIST_IN_FUNC, BIST_IN_FUNC.replace("    write_register", "    mbist_en = 1'b1;\n    write_register"),
     "+test=review +seed=5", "BIST start in func while four queries run"),
    ("drops_clear_missed", MAIN_TOP, "tb/rila_pli_tb.sv",
     CLEAR_IN_STREAM, CLEAR_IN_STREAM.replace("16'h0002", "16'h0000"),
     "+test=review +seed=5", "after the clear, more than the"),
    ("read_at_done", MAIN_TOP, "tb/rila_pli_tb.sv",
     "    at_access = value;\n", "    read_register(REG_FILL_DROPS, at_access);\n",
     "+test=review +seed=5", "counts beats taken after its access started"),
    ("stopped_slot_counted", MAIN_TOP, "tb/rila_pli_tb.sv",
     RELEASE_SLOT_TWO, RELEASE_SLOT_TWO + "    u_fabric.inject_stray(5, 3, 1'b0, 1);\n",
     "+test=review +seed=5", "after its stop were counted as drops"),
    ("lanes6_absent_lanes", LANES6_TOP, "tb/rila_pli_lanes6_tb.sv",
     "mask, lists, BUILT_LANES);", "mask, lists, MAX_LANES);",
     "", "slot 0, query 0 (slot 0, union"),
]


def run_probe(probe, root, out, make_args):
    name, (top, top_file), target, text, replacement, plusargs, expected = probe
    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    # copy the bench and plant the bad input
    files = BENCH + [top_file]
    for path in files:
        shutil.copy(root / path, folder / pathlib.Path(path).name)
    planted = folder / pathlib.Path(target).name
    source = planted.read_text()
    texts = text if isinstance(text, list) else [text]
    replacements = replacement if isinstance(replacement, list) else [replacement]
    for old, new in zip(texts, replacements):
        if source.count(old) != 1:
            return f"FAIL {name}: the text to replace occurs {source.count(old)} times in {target}"
        source = source.replace(old, new)
    planted.write_text(source)

    # run it through the bench's make target
    command = ["make", "-s", "--no-print-directory", "probe-run", f"PROBE_DIR={folder}", f"PROBE_TOP={top}",
               "PROBE_FILES=" + " ".join(str(folder / pathlib.Path(path).name) for path in files),
               f"PROBE_ARGS={plusargs}"] + make_args
    subprocess.run(command, cwd=root, check=False, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    log = folder / "run.log"
    if not log.exists():
        return f"FAIL {name}: no log"
    lines = log.read_text(errors="replace").splitlines()
    fails = [line for line in lines if line.startswith("BENCH FAIL")]
    hits = [line for line in fails if expected in line]
    if not hits:
        return f"FAIL {name}: no BENCH FAIL line with '{expected}' ({len(fails)} other failures)"
    return f"caught {name}: {hits[0]}"


def main():
    parser = argparse.ArgumentParser(description="Plant one bad input in a copy of the testbench for each probe and expect its check to fire.")
    parser.add_argument("--out", required=True, help="folder for the probes' copies and logs")
    parser.add_argument("--only", default="", help="comma-separated probe names")
    parser.add_argument("make_args", nargs="*", help="variables passed on to make, such as RTL_FILES=...")
    options = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parent.parent
    out = pathlib.Path(options.out).resolve()
    chosen = [probe for probe in PROBES if not options.only or probe[0] in options.only.split(",")]
    missed = 0
    for probe in chosen:
        print(f"probe {probe[0]}", flush=True)
        verdict = run_probe(probe, root, out, options.make_args)
        print(f"  {verdict}", flush=True)
        missed += verdict.startswith("FAIL")
    print(f"{len(chosen) - missed} of {len(chosen)} probes caught")
    return 1 if missed or not chosen else 0


if __name__ == "__main__":
    sys.exit(main())
