#!/usr/bin/env python3
"""Unmapped-address check probes"""

import argparse
import pathlib
import shutil
import subprocess
import sys

BENCH_PARTS = [
    "tb/pli_model_pkg.sv",
    "tb/pli_bench_pkg.sv",
    "tb/pli_fabric_bfm.sv",
    "tb/pli_host_bfm.sv",
    "tb/pli_ring_bfm.sv",
]
MAIN = ("rila_pli_tb", BENCH_PARTS + ["tb/rila_pli_tb.sv"])
LANES6 = ("rila_pli_lanes6_tb", BENCH_PARTS + ["tb/rila_pli_lanes6_tb.sv"])
MODEL = ("pli_model_tb", ["tb/pli_model_pkg.sv", "tb/pli_model_tb.sv"])

UNMAPPED = "+test=unmapped_error +seed=8"
REVIEW = "+test=review +seed=5"
QUERIES = "+test=queries_done +seed=6"

NODE = "rtl/pli_ring_node.sv"
REGS = "rtl/pli_ring_regs.sv"

# The ring node's answer to an address that names no register, as 1.3's patch writes it
ERROR_KEPT = "      answer = RING_ERROR;\n      answer_reply = 1'b0;\n"
ANSWER = ERROR_KEPT + "    end else if (core_reset_s) begin\n"


def node_answer(body):
    return (NODE, ANSWER, ANSWER.replace(ERROR_KEPT, body))


UNMAPPED_OWN = "own && !is_id && !is_core"

HANDSHAKE_RESET = "    end else if (core_reset_s) begin\n      take_write_q <= 1'b0;\n"
HOLD_ACCESS = "    if (start_read || start_write) begin\n      write_q <= start_write;\n"
OWN = "assign own = header && status == RING_NONE && hop == 4'd0;"
RANGE = "assign is_core = address >= REG_CONTROL && address <= REG_QUERIES_DONE;"
STALE_DECLARATION = "  logic        consume;\n"
STALE_FLOP = "  // forward or answer each word\n"
BIST_DECODE = "bist_start_q <= access && hs_write && hs_addr == REG_CONTROL && hs_wdata[0];"
CLEAR_DECODE = "drops_clear_q <= access && hs_write && hs_addr == REG_CONTROL && hs_wdata[1];"
BENCH = "tb/rila_pli_tb.sv"
LATENCY = "    else if (u_ring.last_latency != u_ring.owned_latency)\n"
PAIR = "    add_access(1'b0, REG_STATUS, READ_WORD);\n"
DATA_WORD = "      ring_in <= send_words[i];\n"
MODEL_ANSWER = "    if (ring_unmapped(address) || core_in_reset) begin\n      status = STATUS_ERROR;\n"

# name, top, [(file, text, replacement)], plusargs, text of the failing check
# An empty text expects the run to pass.
PROBES = [
    ("base_unmapped", MAIN, [], UNMAPPED, ""),
    ("base_lanes6", LANES6, [], "", ""),
    ("answers_done", MAIN, [node_answer("      answer_data = 16'h0000;\n")], UNMAPPED,
     "spread: read of address 08"),
    ("answers_done_map", MAIN, [node_answer("      answer_data = 16'h0000;\n")], UNMAPPED,
     "read of address 08 answered status 1 with data 0000, the register map gives status 3"),
    ("latency_reference", MAIN, [(BENCH, LATENCY, LATENCY.replace("u_ring.owned_latency)", "u_ring.owned_latency + 1)"))],
     UNMAPPED, "spread: read of address 08 answered after"),
    ("pair_blind", MAIN, [(BENCH, PAIR, PAIR.replace("REG_STATUS", "REG_ID"))], UNMAPPED,
     "testbench: a write of CONTROL right behind a read of STATUS"),
    ("replaces_data", MAIN, [node_answer("      answer = RING_ERROR;\n      answer_reply = !write_bit;\n")], UNMAPPED,
     "spread: read of address 08 with data word ffff answered status 3 with data 0000"),
    ("reset_done", MAIN,
     [node_answer("      answer = core_reset_s ? RING_DONE : RING_ERROR;\n"
                  "      answer_reply = core_reset_s && !write_bit;\n")],
     UNMAPPED, "core in reset:"),
    ("leave_retry", MAIN,
     [node_answer("      answer = core_reset_s && !core_in_reset ? RING_RETRY : RING_ERROR;\n"
                  "      answer_reply = 1'b0;\n")],
     UNMAPPED, "leaving a core reset:"),
    ("settle_retry", MAIN,
     [node_answer("      answer = settled_s ? RING_ERROR : RING_RETRY;\n      answer_reply = 1'b0;\n")],
     UNMAPPED, "leaving a ring reset:"),
    ("starts_read", MAIN, [node_answer(ERROR_KEPT + "      start_read = !write_bit && !busy;\n")], UNMAPPED,
     "no handshake: write of CONTROL right behind a read"),
    ("starts_write", MAIN, [node_answer(ERROR_KEPT + "      start_write = write_bit && !busy;\n")], UNMAPPED,
     "no handshake: write of CONTROL right behind a write"),
    ("busy_retry", MAIN,
     [node_answer("      answer = busy ? RING_RETRY : RING_ERROR;\n      answer_reply = 1'b0;\n")],
     UNMAPPED, "beside a read in its handshake"),
    ("abandons_access", MAIN,
     [(NODE, HANDSHAKE_RESET, HANDSHAKE_RESET.replace("(core_reset_s)", f"(core_reset_s || ({UNMAPPED_OWN}))"))],
     UNMAPPED, "beside a read, round 0: the repeated read"),
    ("drops_data", MAIN,
     [(NODE, "      if (start_write || consume) begin\n",
       f"      if (start_write || consume || ({UNMAPPED_OWN})) begin\n")],
     UNMAPPED, "beside a read, round 1: the repeated read"),
    ("takes_address", MAIN,
     [(NODE, HOLD_ACCESS, HOLD_ACCESS.replace("(start_read || start_write)",
                                              f"(start_read || start_write || ({UNMAPPED_OWN}))"))],
     UNMAPPED, "beside a read, round"),
    ("stale_reply", MAIN,
     [(NODE, STALE_DECLARATION, STALE_DECLARATION + "  logic        done_read_q;\n"),
      (NODE, STALE_FLOP, "  always_ff @(posedge ring_clk) begin\n    if (own) begin\n      done_read_q <= consume;\n"
                         "    end\n  end\n\n" + STALE_FLOP),
      node_answer("      answer = RING_ERROR;\n      answer_reply = done_read_q;\n      answer_data = data_q;\n")],
     UNMAPPED, "after a read's Done:"),
    ("write_alias", MAIN,
     [node_answer(ERROR_KEPT + "      start_write = write_bit && !busy;\n"),
      (REGS, BIST_DECODE, BIST_DECODE.replace("hs_addr == REG_CONTROL", "hs_addr[2:0] == REG_CONTROL[2:0]")),
      (REGS, CLEAR_DECODE, CLEAR_DECODE.replace("hs_addr == REG_CONTROL", "hs_addr[2:0] == REG_CONTROL[2:0]"))],
     UNMAPPED, "writes to every unmapped address changed a register: FILL_DROPS"),
    ("bist_alias", MAIN,
     [node_answer(ERROR_KEPT + "      start_write = write_bit && !busy;\n"),
      (REGS, BIST_DECODE, BIST_DECODE.replace("hs_addr == REG_CONTROL", "hs_addr[2:0] == REG_CONTROL[2:0]"))],
     UNMAPPED, "writes to every unmapped address in mbist changed a register: STATUS"),
    ("id_write_unmapped", MAIN, [(NODE, "    if (is_id) begin\n", "    if (is_id && !write_bit) begin\n")], UNMAPPED,
     "neighbours: ID write answered status 3"),
    ("queries_done_unmapped", MAIN, [(NODE, RANGE, RANGE.replace("REG_QUERIES_DONE", "REG_LANES"))], UNMAPPED,
     "neighbours: first read frame of register 07 answered status 3"),
    ("answers_other_engine", MAIN,
     [(NODE, OWN, "assign own = header && status == RING_NONE && (hop == 4'd0 || !is_id && !is_core);")],
     UNMAPPED, "frame for another engine"),
    ("answers_answered", MAIN,
     [(NODE, OWN, "assign own = header && (status == RING_NONE || !is_id && !is_core) && hop == 4'd0;")],
     UNMAPPED, "answered frame"),
    ("review_answers_done", MAIN, [node_answer("      answer_data = 16'h0000;\n")], REVIEW,
     "review: read of address 08"),
    ("queries_done_answers_done", MAIN, [node_answer("      answer_data = 16'h0000;\n")], QUERIES,
     "beside a count: read of address 08"),
    ("lanes6_answers_done", LANES6, [node_answer("      answer_data = 16'h0000;\n")], "",
     "read of unmapped address 08"),
    ("ring_out_unknown", MAIN, [("tb/pli_ring_bfm.sv", DATA_WORD, DATA_WORD.replace("send_words[i]", "16'hxxxx"))],
     REVIEW, "ring_out is unknown"),
    ("model_answers_done", MODEL,
     [("tb/pli_model_pkg.sv", MODEL_ANSWER, MODEL_ANSWER.replace("status = STATUS_ERROR;",
                                                                  "status = core_in_reset ? STATUS_ERROR : STATUS_DONE;"))],
     "", "accesses above 07 answered Error"),
]


def plant(folder, path, text, replacement):
    target = folder / path
    source = target.read_text()
    if source.count(text) != 1:
        return f"the text to replace occurs {source.count(text)} times in {path}"
    target.write_text(source.replace(text, replacement))
    return ""


def run_probe(probe, root, source, out, kit):
    name, (top, bench), changes, plusargs, expected = probe
    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    # copy the patched sources and plant the fault
    shutil.copytree(source / "rtl", folder / "rtl")
    shutil.copytree(source / "tb", folder / "tb")
    if ANSWER not in (folder / NODE).read_text():
        return f"FAIL {name}: the patched ring node does not answer an unmapped address with Error"
    for path, text, replacement in changes:
        problem = plant(folder, path, text, replacement)
        if problem:
            return f"FAIL {name}: {problem}"

    # run it through the make target, the model alone without the RTL
    files = [str(folder / path) for path in bench]
    libraries = []
    if top != MODEL[0]:
        rtl = ["rtl/pli_pkg.sv"] + sorted(str(path.relative_to(folder)) for path in (folder / "rtl").glob("*.sv")
                                          if path.name != "pli_pkg.sv")
        files = [str(folder / path) for path in rtl] + [str(path) for path in sorted((root / "models").glob("*.v"))] + files
        libraries = kit
    command = ["make", "-s", "--no-print-directory", "r13-probe-run", f"PROBE_DIR={folder}", f"PROBE_TOP={top}",
               "PROBE_FILES=" + " ".join(files), "PROBE_LIBRARIES=" + " ".join(libraries), f"PROBE_ARGS={plusargs}"]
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
        first = f", first: {fails[0]}" if fails else ""
        return f"FAIL {name}: no BENCH FAIL line with '{expected}' ({len(fails)} other failures{first})"
    return f"caught {name}: {hits[0]}"


def main():
    parser = argparse.ArgumentParser(description="Plant one fault in a copy of the patched sources for each probe and expect its check to fire.")
    parser.add_argument("--source", required=True, help="folder with the patched rtl/ and tb/")
    parser.add_argument("--out", required=True, help="folder for the probes' copies and logs")
    parser.add_argument("--kit", nargs="*", default=[], help="cell libraries for the simulator")
    parser.add_argument("--only", default="", help="comma-separated probe names")
    options = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parents[2]
    source = pathlib.Path(options.source).resolve()
    out = pathlib.Path(options.out).resolve()
    chosen = [probe for probe in PROBES if not options.only or probe[0] in options.only.split(",")]
    missed = 0
    for probe in chosen:
        print(f"probe {probe[0]}", flush=True)
        verdict = run_probe(probe, root, source, out, options.kit)
        print(f"  {verdict}", flush=True)
        missed += verdict.startswith("FAIL")
    print(f"{len(chosen) - missed} of {len(chosen)} probes as expected")
    return 1 if missed or not chosen else 0


if __name__ == "__main__":
    sys.exit(main())
