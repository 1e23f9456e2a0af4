#!/usr/bin/env python3
# =============================================================================
# mutant_proof.py
# Equivalence proofs behind the surviving RTL mutants
# =============================================================================

import argparse
import glob
import json
import os
import shlex
import shutil
import subprocess
import sys
import time


class ProofError(Exception):
    pass


# =============================================================================
# Obligations
# =============================================================================

def read_obligations(path):
    edits = {}
    proofs = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = shlex.split(line, comments=True)
            if not words:
                continue
            if words[0] == "edit" and len(words) == 6:
                edits.setdefault(words[1], []).append((words[2], int(words[3]), words[4], words[5]))
            elif words[0] == "prove" and len(words) == 5:
                proofs.append({"name": words[1], "mutant": words[2],
                               "golden": words[3], "candidate": words[4]})
            else:
                raise ProofError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
    for proof in proofs:
        for side in ("golden", "candidate"):
            for name in edit_sets(proof[side]):
                if name not in edits:
                    raise ProofError("%s: no edits named %s" % (proof["name"], name))
    return edits, proofs


def edit_sets(design):
    return [] if design == "original" else design.split("+")


# =============================================================================
# Designs
# =============================================================================

# An edit names its line, and its text has to stand exactly once on that
# line, so that an RTL change under it stops the proof instead of moving it.
def edited_rtl(sources, design, edits, folder):
    os.makedirs(folder)
    copies = []
    for source in sources:
        copy = os.path.join(folder, os.path.basename(source))
        shutil.copyfile(source, copy)
        copies.append(copy)
    for name in edit_sets(design):
        for file_name, line_number, old, new in edits[name]:
            path = os.path.join(folder, os.path.basename(file_name))
            with open(path) as text:
                lines = text.readlines()
            if line_number > len(lines) or lines[line_number - 1].count(old) != 1:
                raise ProofError("edit %s: '%s' is not once on %s line %d"
                                 % (name, old, file_name, line_number))
            lines[line_number - 1] = lines[line_number - 1].replace(old, new)
            with open(path, "w") as text:
                text.writelines(lines)
    return copies


def run(words, log_path, timeout, folder=None):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, cwd=folder,
                                  timeout=timeout, env=dict(os.environ, TMPDIR="/tmp")).returncode
        except subprocess.TimeoutExpired:
            raise ProofError("%s timed out after %d s (%s)" % (words[0], timeout, log_path))
        except OSError as error:
            raise ProofError("cannot start %s: %s" % (words[0], error))


def write_reference(args, sources, folder):
    command = ["gatesyn", "ref", "--top", args.top]
    for lib in args.ref_lib:
        command += ["--lib", lib]
    command += ["--findings", os.path.join(folder, "findings.txt"),
                "-o", os.path.join(folder, "reference.v")] + sources
    if run(command, os.path.join(folder, "..", "reference.log"), 600) != 0:
        raise ProofError("reference not written, see %s/../reference.log" % folder)


def synthesize(args, sources, folder):
    command = ["gatesyn", os.path.join(args.tools, "synth.tcl"), args.top, folder,
               str(args.threads), args.sdc] + sources
    if run(command, folder + ".log", 1200) != 0:
        raise ProofError("synthesis failed, see %s.log" % folder)


# =============================================================================
# Proof
# =============================================================================

# As in the project's equivalence check: both clocks, clock gates as enables
# with the synthesis hints, and registers free, so that only the outputs and
# the macro pins are claimed equal. The claim is for functional mode, with
# scan_en held low as sign-off holds it, and starts after both resets held for
# their minimum length, because a mutant may differ from a power-up state that
# no reset leaves.
def job_text(args, x_in_golden):
    libs = ", ".join("'%s'" % lib for lib in args.lib)
    return "\n".join([
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/%s.v', 'in/reference.v.boxes']" % args.top,
        "verilog_design1_top: %s" % args.top,
        "verilog_design2_top: %s" % args.top,
        "liberty_files: [%s]" % libs,
        "mode: replace",
        "coarse_cells: true",
        "clock: [clk, ring_clk]",
        "control_rule: off",
        "clock_gates: as_enables",
        "constants: {scan_en: 0}",
        "reset: {rst_n: 0, ring_rst_n: 0}",
        "reset_cycles: 8",
        "settle_on: each_clock",
        "golden_x: %s" % ("dont_care" if x_in_golden else "free"),
        "hints: ['in/hints']",
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.budget,
        "report_json: report.json",
        "log_file: equiv.log",
        ""])


def prove(args, sources, edits, proof):
    folder = os.path.join(args.work, proof["name"])
    shutil.rmtree(folder, ignore_errors=True)
    inputs = os.path.join(folder, "in")

    golden = edited_rtl(sources, proof["golden"], edits, os.path.join(folder, "golden_rtl"))
    candidate = edited_rtl(sources, proof["candidate"], edits, os.path.join(folder, "candidate_rtl"))
    os.makedirs(inputs)
    write_reference(args, golden, inputs)
    synthesize(args, candidate, os.path.join(folder, "synth"))
    shutil.copyfile(os.path.join(folder, "synth", args.top + ".v"),
                    os.path.join(inputs, args.top + ".v"))
    shutil.copytree(os.path.join(folder, "synth", "hints"), os.path.join(inputs, "hints"))

    with open(os.path.join(inputs, "findings.txt")) as findings:
        x_in_golden = any(line.split(" ")[0] in ("x", "undriven", "full_case", "parallel_case")
                          for line in findings)
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write(job_text(args, x_in_golden))

    start = time.time()
    status = run(["eqcheck", "--config", "job.yaml"], os.path.join(folder, "run.log"),
                 args.budget + 300, folder)
    seconds = time.time() - start
    report_path = os.path.join(folder, "report.json")
    if not os.path.exists(report_path):
        raise ProofError("no report after exit %d, see %s/run.log" % (status, folder))
    with open(report_path) as report_file:
        report = json.load(report_file)
    verdict = report.get("verdict")
    if status != 0 or verdict != "EQUIVALENT":
        raise ProofError("%s (exit %d) after %.0f s: %s"
                         % (verdict, status, seconds, report.get("why") or "no reason given"))
    return seconds, report.get("resources", {}).get("cpu_s")


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="proofs that the listed RTL mutants change no output")
    parser.add_argument("obligations")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rtl", required=True, help="folder of the RTL sources")
    parser.add_argument("--lib", action="append", required=True, help="library of the proof")
    parser.add_argument("--ref-lib", action="append", required=True, help="library of the reference")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--budget", type=int, default=1800, help="wall seconds per proof")
    parser.add_argument("--only", default="", help="names of obligations, with commas")
    args = parser.parse_args()
    args.tools = os.path.dirname(os.path.abspath(__file__))
    args.sdc = os.path.abspath(args.sdc)

    # eqcheck refuses a path through a link
    args.work = os.path.realpath(args.work)
    os.makedirs(args.work, exist_ok=True)

    sources = sorted(os.path.abspath(path) for path in glob.glob(os.path.join(args.rtl, "*.sv")))
    try:
        if not sources:
            raise ProofError("no sources in %s" % args.rtl)
        edits, proofs = read_obligations(args.obligations)
    except (ProofError, OSError, ValueError) as error:
        print("mutant-proof: FAIL %s" % error)
        return 1
    if args.only:
        names = args.only.split(",")
        unknown = [name for name in names if name not in [proof["name"] for proof in proofs]]
        if unknown:
            print("mutant-proof: FAIL no obligation named %s" % ", ".join(unknown))
            return 1
        proofs = [proof for proof in proofs if proof["name"] in names]
    if not proofs:
        print("mutant-proof: FAIL no obligation to prove")
        return 1

    failed = 0
    print("%-26s %-7s %-12s %8s %8s" % ("obligation", "mutant", "result", "wall_s", "cpu_s"))
    for proof in proofs:
        try:
            seconds, cpu = prove(args, sources, edits, proof)
            print("%-26s %-7s %-12s %8.0f %8.0f" % (proof["name"], proof["mutant"], "EQUIVALENT",
                                                   seconds, cpu or 0))
        except (ProofError, OSError, ValueError) as error:
            failed += 1
            print("%-26s %-7s %-12s %s" % (proof["name"], proof["mutant"], "FAIL", error))
        sys.stdout.flush()

    if failed:
        print("mutant-proof: FAIL %d of %d obligations not proven" % (failed, len(proofs)))
        return 1
    print("mutant-proof: PASS %d obligations proven" % len(proofs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
